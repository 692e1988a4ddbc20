=================================
Cardwell-RAIM integration notes
=================================

1. Block
========

Cardwell-RAIM is the RAIM data path of the memory controller, hardened in
ASAP7 for a 1.0 GHz core clock at SS (0.63 V, 100 C). The block
(``raim_top``) joins four memory ports of five channels each to the host,
and the processor chip places two copies of it. Each copy contains four
copies of the hardened port partition ``raim_port``, in a row along its
south edge, and twelve SRAMs behind its north edge. The die is 652.320 x
163.080 um (releases 1.2 and 1.3) and is routed on M1 to M7, with its supply on M7.
The link PHYs abut the south edge, the host connects on the north edge, and
the register and scan pins are on the west edge. The east edge has no pins.
Each copy has its own pins for every clock, reset and interface. Function,
pins and registers are defined in the Cardwell-RAIM interface
specification, and the timing targets in the Cardwell-RAIM specification.

2. Pins
=======

2.1 Block
---------

The signal pins of ``raim_top`` are listed below by edge and layer, as
placed in release 1.2. Positions are measured from the south-west corner
of the die, and p runs from 0 to 3. Pins on the north and south edges are on
the vertical layers M3 and M5, and pins on the west edge on M4.

=====  ==================================  ========================  ======  ======  ======  =====
Edge   Pins                                Position (um)             M3      M4      M5      Total
=====  ==================================  ========================  ======  ======  ======  =====
North  ``host_cmd_*``, ``host_wr_*``,      x = 260.5 to 391.8        89      0       99      188
       ``rst_core_n``
North  ``clk_core``                        x = 326.2                 0       0       1       1
North  ``host_rdp_*``                      x = 121.4 + 136.512p to   265     0       299     564
                                           187.1 + 136.512p
South  ``memp_*``, ``rst_memp_n``          x = 55.7 + 136.512p to    924     0       1,064   1,988
                                           187.1 + 136.512p
South  ``clk_mem_fast``,                   x = 324.4 and 327.9       0       0       2       2
       ``clk_mem_slow``
West   ``reg_*``                           y = 81.5 to 163.1         0       75      0       75
West   ``clk_scan``                        y = 81.5                  0       1       0       1
West   ``scan_*``                          y = 0 to 81.5             0       82      0       82
=====  ==================================  ========================  ======  ======  ======  =====

The block has 2,901 signal pins. Each port has 497 pins on the south edge
(231 on M3 and 266 on M5), and each of them lies directly below the
partition pin that it feeds, on the same layer. The read-return pins of port
p lie above its read-return SRAMs. The supply pins ``VDD`` and ``VSS`` are
M7 straps over the whole height of the die, 0.544 um wide, with one strap of
each net every 10.8 um.

2.2 Partition
-------------

The partition is 131.328 x 66.960 um and has 855 signal pins on M3 and M5,
placed by its pin plan as listed below. Its supply pins are M6 straps.

=====  ================================================  ==================================  =====
Edge   Pins                                              Position                            Count
=====  ================================================  ==================================  =====
South  ``mem_rx_*``, ``mem_tx_*`` and ``mem_wack_ok``    channel c in the c-th fifth of the  499
       bits of channel c, ``mem_cmd_*``,                 width, the rest in the middle
       ``mem_wack_valid``, ``mem_rate``,                 fifth, the clocks 1.728 um either
       ``rst_mem_n``, ``clk_mem_fast``,                  side of the centre
       ``clk_mem_slow``
North  ``req_*`` and ``wr_*`` in the west third,         between 22.0 um from the west edge  356
       ``cfg_*``, ``rate_*``, ``mark*``,                 and 14.0 um from the east edge,
       ``crc_event``, ``link_*``, ``flush_busy``,        clear of the SRAMs above it,
       ``scan_*``, ``clk_scan`` and ``rst_core_n`` in    ``clk_core`` at x = 69.66 um
       the middle third, ``rd_*``, ``line_*`` and
       ``wack_*`` in the east third
=====  ================================================  ==================================  =====

The signals between the top and a partition are defined in the
Cardwell-RAIM port partition signals.

3. Port budgets
===============

The port budgets of the block's constraints are listed below for each mode,
in ps. Input and output delays count from the mean arrival of the named
clock at the registers behind the pins, and their minimum is 0. A maximum
path delay ignores clock latency and has no hold check. Every input is
driven by a ``BUFx4_ASAP7_75t_R``, and every pin carries 10 fF.

============  ============================  =================  =================  =================
Group         Pins                          ``fast``           ``slow``           ``shift``
============  ============================  =================  =================  =================
Host inputs   ``host_cmd_*`` and            input 550 on       input 550 on       input 4,000 on
              ``host_wr_*`` inputs          ``clk_core``       ``clk_core``       ``clk_scan``
Host outputs  ``host_cmd_ready``,           output 500 on      output 500 on      output 4,000 on
              ``host_wr_ready``,            ``clk_core``       ``clk_core``       ``clk_scan``
              ``host_rdp_*``
Link inputs   ``memp_rx_*``,                input 500 on       input 667 on       held at 0
              ``memp_cmd_ready``,           ``clk_mem_fast``   ``clk_mem_slow``
              ``memp_wack_*``
Link outputs  ``memp_tx_*``,                output 500 on      output 667 on      output 4,000 on
              ``memp_cmd_valid``,           ``clk_mem_fast``   ``clk_mem_slow``   ``clk_scan``
              ``memp_cmd_write``,
              ``memp_cmd_addr``,
              ``memp_rate``
Register      ``reg_*``                     path delay 1,000   path delay 1,000   path delay 1,000
Resets        ``rst_*``                     path delay 1,000   path delay 1,000   held at 1
Scan inputs   ``scan_in``                   path delay 1,000   path delay 1,000   input 4,000 on
                                                                                  ``clk_scan``
Scan outputs  ``scan_out``                  held low           held low           output 4,000 on
                                                                                  ``clk_scan``
Scan control  ``scan_mode``, ``scan_en``    held at 0          held at 0          held at 1
============  ============================  =================  =================  =================

The link budgets are 40% of the port period, and every budget in ``shift``
is 40% of the scan period. Setup uncertainty is 3% of each period (30 ps
core, 37.5 ps fast, 50 ps slow and 300 ps scan, and 300 ps for every clock
in ``shift``), and hold uncertainty is 10 ps. On-chip variation is 5% on
cells and wires and 10% on the SRAMs. Setup is checked at SS, and hold at
SS and FF.

The PHY of each port must also keep the link rules of the Cardwell-RAIM
interface specification, section 5.4. The alignment buffers as built
(``ALIGN_DEPTH`` 4) absorb no skew between channels, so the PHY must deliver
the five beats of a codeword in the same port cycle (the Cardwell-RAIM
specification, section 5.2). The PHY runs its link at the rate shown on
``memp_rate`` and takes its clock from the same source as the block.

4. Clocks
=========

The clock pins are listed below.

==================  =========  ============  =================================
Pin                 Frequency  Source        Must run
==================  =========  ============  =================================
``clk_core``        1.0 GHz    chip PLL      while the block is in use and
                                             while ``rst_core_n`` is low
``clk_mem_fast``    800 MHz    PHY PLL       while any port is in use or in
                                             link reset, with a 50% duty cycle
``clk_mem_slow``    600 MHz    PHY PLL       while any port is in link
                                             reset, uses the slow rate or
                                             switches to or from it
``clk_scan``        100 MHz    tester        while ``scan_mode`` is high
==================  =========  ============  =================================

The memory clocks are asynchronous to ``clk_core`` and to each other. Each
partition selects its port clock (``clk_port``) from them with a
glitch-free mux, whose enable flops run on their falling edges. The
shortest port-clock phase is one phase of the fast clock, 625 ps, less the
duty-cycle distortion listed below.

The measured insertion delay and skew are listed below, from the flat check
of release 1.4.3 (commit 1842d69) at SS on extracted
wires. Insertion runs from the block's clock pin to the registers, and skew
is the spread over all registers of one clock in one mode. The port clock
comes from ``clk_mem_fast`` in ``fast`` and from ``clk_mem_slow`` in
``slow``, and the mux enable flops take both memory clocks directly. The
partition's own share of each delay is given in the Cardwell-RAIM
specification, section 3.4.1.

============  =====  ===============  ============================  ============  =========
Clock         Mode   Target (ps)      Insertion (ps)                Skew (ps)     Run
============  =====  ===============  ============================  ============  =========
``clk_core``  fast   595 +/- 29.75,   578.0 to 595.9 (partition     50.0          rel. 1.4.3
                     skew 100         means), 602.8 (top's own
                                      registers)
``clk_core``  slow   595 +/- 29.75,   the same as in ``fast``       50.0          rel. 1.4.3
                     skew 100
``clk_port``  fast   714 +/- 35.7,    702.7 to 708.6 (partition     17.2 in each  rel. 1.4.3
                     skew 100         means)                        partition
``clk_port``  slow   714 +/- 35.7,    705.5 to 712.5 (partition     17.2 in each  rel. 1.4.3
                     skew 100         means)                        partition
``clk_scan``  shift  skew 100         859.2 to 913.2 (mean 876.8)   54.0          rel. 1.4.3
Mux enables   fast,  none             not measured                  not measured
              slow
============  =====  ===============  ============================  ============  =========

The duty-cycle distortion of each clock is listed below, from
``make report-clock-duty`` on the same layout. It is the falling minus the
rising arrival from the block's clock pin, each arrival midway between its
early and late value, so a positive figure lengthens the high phase and
shortens the low phase by that much. The range is over the partitions and
the top's own registers, and the shortest phase is half the period less the
largest distortion. The port clock's figures at the mux outputs are those
that requirement 9 bounds.

============================  =====  ======  =====================  ==============
Clock, point                  Mode   Corner  Distortion (ps)        Shortest phase
============================  =====  ======  =====================  ==============
``clk_core``, registers       fast,  SS      +3.1 to +45.1          454.9 ps
                              slow   TT      +8.6 to +28.4          471.6 ps
                                     FF      +5.8 to +24.6          475.4 ps
Port clock, mux outputs       fast   SS      -2.2 to -1.6           622.8 ps
                                     TT      +1.6 to +2.7           622.3 ps
                                     FF      +2.6 to +3.7           621.3 ps
Port clock, registers         fast   SS      +36.0 to +42.8         582.2 ps
                                     TT      +15.4 to +19.4         605.6 ps
                                     FF      +7.4 to +10.0          615.0 ps
Port clock, mux outputs       slow   SS      +1.1 to +2.2           831.3 ps
                                     TT      +4.0 to +5.2           828.3 ps
                                     FF      +4.4 to +5.8           827.7 ps
Port clock, registers         slow   SS      +39.2 to +46.6         786.9 ps
                                     TT      +17.8 to +21.8         811.7 ps
                                     FF      +9.2 to +12.2          821.3 ps
``clk_scan``, registers       shift  SS      +53.4 to +115.1        4,884.9 ps
                                     TT      +36.4 to +50.3         4,949.7 ps
                                     FF      +19.1 to +31.6         4,968.4 ps
============================  =====  ======  =====================  ==============

The memory clocks reach the port-clock muxes through inverter pairs and
NAND2 pairs, which keep their duty cycle to within the figures above. The
long routes to the two outer partitions are repeated by inverter pairs too,
so that no wire between two stages is longer than 75 um. The
trees behind the muxes and the core and scan clock paths are built of
buffers, which pass a rising edge faster than a falling one, so the
registers see a longer high phase. The clock pins should be driven with a
50% duty cycle. The distortion of the driving cell that the specification
assumes at each pin (BUFx4) is included.

The measured latencies in core cycles are listed below. The read latency
runs from the pop out of the alignment buffers to the write of the
read-return SRAM, and the line drain covers one line on its host
read-return channel, first and last beat included.

=============================  =====  ==============  ==============  ===================================
Figure                         Limit  ``fast``        ``slow``        Run
=============================  =====  ==============  ==============  ===================================
Pop to read-return SRAM write  14     9, in all       9, in all       read-latency checks on the RTL,
                                      13,184          11,360          release 1.4.3 (commit 1842d69)
                                      codewords       codewords
Line drain                     16     16              not measured    so-port-17 and so-top-15, workload
=============================  =====  ==============  ==============  ===================================

The read latency is fixed by the pipeline (``DECODER_LATENCY`` + 3), and the
slow run, with every port switched to the slow clock before traffic,
gives the same count. Neither figure applies in ``shift``.

5. Resets and rate switch
=========================

5.1 Resets
----------

Every reset is active low and can be asserted at any time. Each clock
domain releases its reset through its own synchronizer, so the resets are
independent and can be released in any order. The clock of a domain must
run while its reset is low, because the flops reset on a clock edge. The
specifications set no minimum reset width, and the reset checks use pulses
of 40 ns. ``scan_mode`` must stay low in functional operation, because it
bypasses every reset synchronizer.

The effect of each reset alone is listed below. The Cardwell-RAIM interface
specification, section 8, gives the full rules.

==================  =================================  =================================================
Reset               During reset                       After release
==================  =================================  =================================================
``rst_core_n``      ``host_cmd_ready``,                Each port drops the answers to the commands that
                    ``host_wr_ready``, every           it sent before the reset. ``host_cmd_ready``
                    ``host_rdp_valid`` and             rises when every port out of link reset has
                    ``reg_ack`` stay low. Pending      dropped them, after up to about 208 port cycles
                    writes are lost, reads in flight   (the far end's 192 cycles and one line of 16
                    are never returned, and the        beats, about 260 ns fast and 347 ns slow), an
                    registers return to their reset    estimate. Each port keeps its rate.
                    values.
``rst_memp_n``      Port p drops every receive beat    Port p stays quiet for 256 port cycles, then
                    and acknowledge and sends          sends its unanswered commands again in their
                    nothing. Host commands to it are   original order, the first within 288 port
                    still taken up to the capacity     cycles, or later when it is a write and host
                    of its tables.                     data is written into the port's write-merge
                                                       buffer while it reads its line. It runs at the
                                                       fast rate. The other ports are not affected.
==================  =================================  =================================================

The power-up sequence is listed below.

====  ========================================================================
Step  Action
====  ========================================================================
1     Hold every reset low, keep ``scan_mode`` and ``scan_en`` low, and start
      ``clk_core`` and both memory clocks. A port's clock starts on the fast
      clock by 25 ns, once both memory clocks have run and its link reset
      and the core reset have been low for 16 core cycles (interface
      specification, section 8.3).
2     Once the clocks are stable, and no earlier than 25 ns after step 1,
      release the resets in any order.
3     Wait for ``host_cmd_ready``. Every port starts at the fast rate.
4     Switch the ports that run slow (section 5.2), then program the other
      registers.
====  ========================================================================

A link reset returns its port to the fast rate and leaves ``RATE``
unchanged, so software reads ``RATE_STATUS`` before it relies on the rate
of a port that has been through a link reset.

5.2 Rate switch
---------------

A rate switch of port p is programmed as listed below. Traffic may continue
on every port.

====  ========================================================================
Step  Action
====  ========================================================================
1     Read ``RATE_STATUS`` and check that bit p+4 (switch busy) is 0.
2     Write ``RATE`` with bit p at the new rate (0 fast, 1 slow) and the
      other bits unchanged.
3     Poll ``RATE_STATUS`` until bit p+4 is 0 and bit p shows the new rate.
====  ========================================================================

During the switch the block stops sending to port p, waits until every
command sent is answered, holds CRC marking, drives ``memp_rate``, switches
the port clock and resumes. Host commands to port p are taken and wait. The
host command channel is shared, so once port p's tables are full
``host_cmd_ready`` falls and commands to the other ports wait as well. The
Cardwell-RAIM interface specification does not define a second change of
bit p while its switch is busy, so software must finish step 3 first. Both
memory clocks must run during a switch. A link reset of port p during the
switch ends it at the fast rate, so bit p then never shows the new rate, and
software writes ``RATE`` again once the link is back.

The rate-switch simulation gave the results below. Port 1 was switched
eight times under traffic on all four ports.

=================  ===============================  ===================================
Figure             Result                           Run
=================  ===============================  ===================================
Shortest phase     625 ps, and no data error in     RTL and routed netlists in zero
                   1,629 lines                      delay, commit 337e9de
Phase with delays  623 to 627 ps at SS and 622 to   routed netlists with SDF delays
                   628 ps at FF on every fast-      at SS and FF, commit 337e9de
                   clock cycle, switch or not; no
                   data, register or link error
Switch time        34 to 229 ns from the ``RATE``   RTL at commit d811954, seeds 1 to 8
                   write to the status read that
                   shows it done, polling included
=================  ===============================  ===================================

6. Scan
=======

The block has 40 scan chains, listed below with the flop counts of
release 1.4.3 (commit 1842d69). Every partition has
the same chains, and p runs from 0 to 3. Chain k runs from ``scan_in[k]``
to ``scan_out[k]``, and all scan pins are on M4 on the west edge.

============  ============  =====================================  ======================================
Chains        Instance      Clock tree                             Flops per chain
============  ============  =====================================  ======================================
8p to 8p+2    ``u_portp``   port clock (``u_port_clock_mux``)      1,074, 1,075 and 1,073
8p+3 to 8p+7  ``u_portp``   partition core clock                   1,147, 1,147, 1,148, 1,147 and 1,146
                            (``u_core_clock_mux``)
32 to 39      top           top core clock (``u_core_clock_mux``)  1,096, then 1,100 each
============  ============  =====================================  ======================================

The chains hold 44,624 flops, 8,957 in each partition and 8,796 in the
top's own logic. The longest chain needs 1,148 shift cycles, 11.48 us at
100 MHz. No chain crosses from one clock tree to another. The port-clock mux
enable flops and the two flops of each reset synchronizer are the only flops
left off the chains.

Both ends of every chain pass an AND gate with ``scan_mode``
(``u_scan_ends``, one pair of gates for each chain in each level). In the
functional modes a scan input therefore reaches no flop, and every scan
output is held low, so the scan pins are constant. ``scan_en`` and
``scan_mode`` are held constant in every mode, so timing repair never
buffers them. Each is given a buffer tree after the chains are stitched,
with 16 loads to a buffer, grouped by place, ``BUFx4_ASAP7_75t_R`` on the
first level and ``BUFx12f_ASAP7_75t_R`` above it. The final stage checks
the slew of every tree pin in each mode at SS and at FF against 256 ps, the
kit's 320 ps less the 20% margin of repair. In release 1.1 the worst tree
pin reads 145.8 ps in the partition and 245.5 ps at the top. The route from each scan pin to its chain end has a repeater every
80 um.

7. Power and IR drop
====================

Power was measured on the routed netlist with extracted parasitics, at the
typical corner, by the sign-off command's power check. In ``fast`` the
activity is that of the testbench's sustained workload, which runs every
port at the fast rate. In ``slow`` the same workload runs after every port
has been switched to the slow clock (run ``workload_slow``). In ``shift``
random data are shifted through every chain on the 100 MHz scan clock, and
the window starts once the chains are full (run ``shift``). The block's
figures include its four partitions and twelve SRAMs, and the partition's
use the activity of ``u_port0``. The results are listed below.

=========  ============  ============  ============  ================================
Level      ``fast``      ``slow``      ``shift``     Run
=========  ============  ============  ============  ================================
Block      127.5 mW      120.9 mW      58.7 mW       so-top-15 (fast), power runs of
           (estimate)    (estimate)    (estimate)    the mode configurations (slow,
                                                     shift), release 1.4.3
Partition  7.1 mW        5.7 mW        3.6 mW        so-port-17 (fast), power runs of
                                                     the mode configurations (slow,
                                                     shift), release 1.4.3
=========  ============  ============  ============  ================================

The block figures count each SRAM at the power that its view and the
assumption below give, and each partition at its own run's figure in the
same mode, so they are estimates. ``make signoff-power-modes`` runs the
slow and shift configurations (``signoff/*.slow_power.toml`` and
``signoff/*.shift_power.toml``) and checks that the top's configuration
counts each partition at its partition run's figure.

The static IR drop limit of 3% per rail is shared between the levels,
because their drops add (the Cardwell-RAIM specification, section 8). The
shares and the measured drops are listed below.

=========  =====  =================  ====================
Level      Share  Measured           Run
=========  =====  =================  ====================
Partition  1%     0.20%              so-port-17
Top        2%     1.91% (estimate)   so-top-15
=========  =====  =================  ====================

The supply assumptions are listed below.

=======================  ====================================================
Item                     Assumption
=======================  ====================================================
Top supply               fed by the chip at its bump sites onto the M7
                         straps of section 2.1
Partition supply         M6 straps, fed by vias from the top's M7 straps
SRAM power for IR        2 mW for each ``fakeregfile_128x64`` and 4 mW for
                         each ``fakeram_256x128``, 8 mW a port and 32 mW a
                         block
=======================  ====================================================

The IR analysis of so-top-15 fed each supply net over all of its M7 strap
pins. The chip's bump sites were not modelled, so the chip's own analysis
must confirm the top's 2% share with its bump pattern.

8. Keep-outs and routing layers
===============================

The routing layers and keep-outs of each level are listed below.

======================  ==================================================================
Item                    Rule
======================  ==================================================================
Partition routing       M1 to M6, signals from M2 and clocks from M4
Top routing             M1 to M7, signals from M2 and clocks from M4
Partition abstract      M1 to M6 blocked over the whole outline, so the top crosses a
                        partition on M7 only
Block abstract          M1 to M7 blocked over the whole outline, so the chip routes over
                        the block above M7 only
SRAM pin columns        an M5 blockage 0.2 um wide over the pin edge of each of the 12
                        SRAMs, over the SRAM's full height
SRAM bodies             M1 to M4, from the kit's abstracts
Halos                   no cell rows within 2.592 um east and west and 2.16 um north and
                        south of every partition and SRAM
Slice regions           each port's slice above its partition between its write-merge
                        SRAM and its read-return pair, the distribution under the host
                        pins at the centre of the north edge, and the register block west
                        of x = 53.136 um, next to the ``reg_*`` pins; held through legal
                        placement and released before the clock tree
======================  ==================================================================

The SRAM pins are small M4 squares 0.144 um apart on M5 tracks, so the
router reached each from M5 and the vias of neighbouring pins collided (runs
top-05 and top-06). The blockage makes it enter every pin on M4.

The macros are placed as listed below, in releases 1.2 and 1.3, as in every
layout since top-10.

==============================================  ======================  ========================  ===========
Instance                                        Master                  Origin (um)               Orientation
==============================================  ======================  ========================  ===========
``u_portp``                                     ``raim_port``           (55.728 + 136.512p,       R0
                                                                        6.480)
``g_slice[p].u_write_merge.u_sram.u_ram``       ``fakeram_256x128``     (55.728 + 136.512p,       MY
                                                                        77.760)
``g_slice[p].u_read_return.u_sram.u_high``      ``fakeregfile_128x64``  (178.416 + 136.512p,      R0
                                                                        128.304)
``g_slice[p].u_read_return.u_sram.u_low``       ``fakeregfile_128x64``  (178.416 + 136.512p,      R0
                                                                        94.608)
==============================================  ======================  ========================  ===========

The partitions are 5.184 um apart, and a strip of 5.40 um below them holds
the port buffers of the link pins. Each SRAM's pin edge faces the port's
own logic between the write-merge SRAM and the read-return pair.

9. Hand-off views
=================

``make handoff`` builds both levels and gathers the views of each in
``build/handoff/raim_port/`` and ``build/handoff/raim_top/``. The files of a
level are listed below, with DESIGN the level's name, MODE one of
``fast``, ``slow`` and ``shift``, and CORNER one of ``ss``, ``tt`` and
``ff``.

=========================  ==================================================================
File                       Built from
=========================  ==================================================================
DESIGN.gds                 the routed DEF, merged with the kit's cell layouts and, at the
                           top, with the partition's GDS. The SRAM cells are empty, because
                           the kit has abstracts only for them.
DESIGN.lef                 the routed layout. Pins are as placed, and every layer that the
                           level routes is blocked over the whole outline.
DESIGN.MODE.CORNER.lib     the routed layout with its SPEF and the level's view constraints
                           (the clocks and the mode's case analysis, without port budgets,
                           drivers or derates, which the level above applies), written with
                           that corner's cell views alone. The top reads the partition's
                           view of the same corner and the SRAMs' typical view.
DESIGN.v                   the routed netlist of the final stage
DESIGN.pg.v                the routed netlist with supply pins, without taps, decaps and
                           fillers
DESIGN.spef                extraction of the routed layout. The extraction rules hold a
                           single RC corner, so one SPEF serves all three corners.
DESIGN.MODE.sdc            the mode's sign-off constraints, read on the routed layout after
                           its SPEF at SS and written flat, with every port budget resolved
                           to a reference register
=========================  ==================================================================

The partition also has one view of each corner that keeps the arcs of every
mode (``raim_port.slow.lib``, ``raim_port.typical.lib`` and
``raim_port.fast.lib``). The top's layout and sign-off read these views,
and the top chooses a mode by case analysis on the partitions' clock pins.
They are built beside the partition's layout, and the hand-off targets do
not copy them into ``build/handoff/raim_port/``.

At the top the link registers lie inside the partitions, which the top
reads as timing views. The sign-off command therefore resolves the top's
link budgets against the ideal edge of the memory clocks (section 11), and
the top's written SDC is expected to do the same.

``make check-views`` runs the checks below on each level's hand-off folder.

=====================  ======================================================================
Check                  Passes when
=====================  ======================================================================
Files                  the GDS, LEF, both netlists and the SPEF are present
LEF size               the LEF size equals the routed die
LEF pins               the LEF signal pins are exactly the netlist's ports
LEF shapes             every pin has the layers and shapes of the routed DEF, inside the die
View pins              every view has the netlist's ports, with their directions
View clocks            the clock pins of each view are the clocks of its mode's SDC
View arcs              every port with a clocked delay in the mode's SDC has a setup and hold
                       arc (input) or a clock-to-output arc (output) on that clock or on a
                       clock that the mode bounds it against, unless the mode holds the port
                       constant or no cell uses it
Held ports             no port that the mode holds constant has an arc
=====================  ======================================================================

The check does not read the all-mode views, the GDS content or the SPEF.
Neither target has been run on a recorded layout yet.

10. Estimates
=============

The figures below rest on the SRAMs' typical-only timing views, on the
assumed SRAM power, or on the partition's abstract and timing views, and
are estimates. The kit has typical Liberty only for the SRAMs, so their
timing at SS and FF is the typical view's, with 10% of variation on either
side.

=================  ==================================================  ==================
Figure             Rests on                                            Run
=================  ==================================================  ==================
SRAM paths         the typical SRAM view, for the slack of every path  so-top-15 and the
                   into or out of an SRAM in sign-off, in the flow's   flat check of
                   reports and in flat timing                          release 1.4.3
Top views          the typical SRAM view, for arcs through an SRAM in  hand-off of
                   the top's ``ss`` and ``ff`` timing views            release 1.4.3
Top slack          the partition's abstract and timing views, for the  so-top-15
                   top's sign-off slack and electrical figures
Block power        the assumed SRAM power and the partitions at their  so-top-15 and the
                   own run's figure, for the 127.5, 120.9 and 58.7 mW  mode power runs
Top IR drop        the assumed SRAM power, the partitions as           so-top-15
                   abstracts and the supply fed over every M7 strap,
                   for the 1.91%
Top DRC and LVS    the SRAMs, which have no layout                     so-top-15
=================  ==================================================  ==================

The insertion delays, skews and flat timing of paths without an SRAM read
both routed netlists with their parasitics, and rest on no abstract.

11. Status
==========

Release 1.4 repairs the RTL of both levels and lays the block out anew. A
link reset in the cycle in which the issue log's head passes an item, or
during a rate switch, no longer disturbs the credits, the scrub's reserve or
the switch. A late channel rejoins only the answer that its line start
belongs to, a marked channel stays in step while its mark moves, poison is a
flag beside the data, and the write-acknowledge crossing has 8 entries. The
host sees these as the interface specification states them (sections 4, 6.3,
8 and 9), and the partition has one pin more (``wr_poison``). The
partition's die keeps its size, so its core is 63.1% full at the
floorplan. The figures of these notes are those of release 1.4 unless a row
names another run.

Release 1.4 is the sign-off of one layout of commit ``d80bddb``, from a
clean checkout. The partition is signed off: so-port-14 ends in SIGNOFF
PASS in every mode at SS, TT and FF. The top is not signed off: so-top-12
ends in SIGNOFF OPEN, with slack open on the link pins alone. The top's
sign-off reports no other failing endpoint in any mode or corner, and the
link pins, timed flat in the sign-off timer on both levels, pass in every
mode at SS and FF (input hold +3.6 ps at FF at worst). The release record
in the runs folder and the README give every verdict and figure, and the
pending list of the sign-off configuration holds the open rows below.

==========================================  ================================================
Pending row                                 Subject
==========================================  ================================================
``raim_top:slack:output_setup/fast/SS``,    the sign-off command times the link pins
``fast/TT`` and ``slow/SS``, and            against the ideal clock edge, and the link
``raim_top:slack:hold/fast/*`` and          pins timed flat stand in for it
``slow/*``
``rate-switch-sdf``                         phases of 622 ps (SS) and 623 ps (FF) at the mux
                                            outputs with SDF delays, from what remains of
                                            the clock path's duty-cycle distortion
==========================================  ================================================

Since commit ``c077d96`` the read data leave their registers one core cycle
before ``reg_ack`` rises, and every register port output is bounded to
1 ns, so ``reg_rdata`` is settled at the pins when ``reg_ack`` rises. In the timed rate-switch runs of releases 1.2, 1.3 and 1.3.1 every register read
returned its expected value at SS and at FF.
