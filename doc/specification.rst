===========================
Cardwell-RAIM specification
===========================

1. Design
=========

Cardwell-RAIM is the redundant-array-of-independent-memory (RAIM) data path of
the memory controller. It is built in ASAP7 for a 1.0 GHz core clock at the
slow corner (SS, 0.63 V, 100 C), and the processor chip carries two copies.
The block joins four memory ports to the host. Each port drives five memory
channels through a link PHY that sits outside the block, against its south
edge.

A read line of 256 bytes arrives from the PHY as 16 beats on each of the five
channels. Each port checks the CRC of every channel frame, aligns the five
channels and moves them into the core clock, decodes each beat as one
Reed-Solomon codeword with the marked channel taken as erased, and writes the
corrected line into its read-return buffer. The line then drains to the host
at one 128-bit beat per core cycle. Writes flow the other way, through a
write-merge buffer, the encoder and CRC generation. The top orders retries and
scrubs against pending writes and holds the register port. Channel striping,
CRC marking and retry follow the reference subsystem described in "IBM
zEnterprise redundant array of independent memory subsystem" (P. J. Meaney et
al., IBM Journal of Research and Development, vol. 56, no. 1/2, 2012).

The pins, registers and ordering rules seen from outside are given in the
Cardwell-RAIM interface specification, and the signals between the top and a
port partition in the Cardwell-RAIM port partition signals.

The block has two levels, listed below. The four ports are one hardened
partition placed four times, and the top holds all twelve SRAMs.

=========  ==============  ======================  ===========================
Level      Module          Instances               Planned cells (estimate)
=========  ==============  ======================  ===========================
Partition  ``raim_port``   ``u_port0`` to          27,000 each
                           ``u_port3``
Top        ``raim_top``    the block               14,000 plus 12 SRAMs; 35,594
                                                   at synthesis (section 6.1.1)
=========  ==============  ======================  ===========================

All cell counts, areas and delays in this document are estimates until the
first synthesis, and they are marked as such where they are used.

2. Data format and code
=======================

2.1 Beats and frames
--------------------

The interface specification, sections 5.2 and 5.3, is the authority for the
format. A channel beat holds 40 payload bits and a 4-bit share of the frame
CRC. A frame is four beats of one channel and starts at line beats 0, 4, 8 and
12. Its CRC-16 uses polynomial 0x1021 and initial value 0xFFFF, without
reflection or final inversion, over the 160 payload bits from beat 0 bit 39
down to beat 3 bit 0. Beat k of a frame carries CRC bits [15-4k:12-4k].
The transmitter therefore holds a whole frame before it sends the first beat,
and the receiver has the verdict with the fourth beat.

2.2 Code and striping
---------------------

One beat of all five channels is one codeword of 25 symbols over GF(2^8) with
primitive polynomial 0x11D and alpha = 0x02. The code is systematic, with 16
data symbols and 9 check symbols, and its generator has the roots alpha^0 to
alpha^8. Its coefficients g0 to g8 are 0x25, 0xC5, 0xE8, 0xA4, 0xEB, 0xF5,
0x9E, 0xCF and 0xE2 (g9 = 1), as typed into the RTL package. Channel c from 0
to 3 carries data symbols 4c to 4c+3 and check symbol c, and channel 4 carries
check symbols 4 to 8. As in the reference subsystem, a line is striped over
all five channels and the fifth channel carries only redundancy.

The code has distance 10. What the decoder corrects, and what it always
detects beyond that, depends on the mark as shown below.

=====================  =====================================  ==========================
Mark                   Corrected                              Always detected
=====================  =====================================  ==========================
Channel m (0 to 4)     the five symbols of m plus one symbol  2 or 3 symbols in error
None (7)               one symbol                             2 to 8 symbols in error,
                                                              a whole channel included
=====================  =====================================  ==========================

A detected pattern is reported uncorrectable and is never returned as good
data. With a mark set, the five erasures leave a distance of 5, so four or
more further errors can be miscorrected. A second channel that fails on the
link is caught by its CRC and retried, not by the code.

The vectors below were computed from these definitions and serve the
reference model and the testbench as fixed checks.

==========================================  =====================================
Input                                       Result
==========================================  =====================================
Data symbols 0x00 .. 0x0F (symbol d = d)    check symbols 0 to 8: 6F 8E DA 4D C1
                                            81 9A D5 79
Same beat, channel 0 payload                0x6F03020100
Same beat, channel 4 payload                0x79D59A81C1
Data symbols all 0xFF                       check symbols 0 to 8: BC 17 5F A4 45
                                            3E 49 2C 4E
CRC of a frame of four zero payloads        0xF6B8 (shares F, 6, B, 8)
CRC of four channel-0 payloads above        0x6B20 (shares 6, B, 2, 0)
CRC of the ASCII string "123456789"         0x29B1
==========================================  =====================================

3. Clocks, modes and timing
===========================

3.1 Clocks
----------

The clocks are listed below. The SDC uses these names.

=================  ==========  ==============================  ==============
Clock              Period      Source                          Pin edge
=================  ==========  ==============================  ==============
``clk_core``       1.000 ns    chip PLL                        north, centre
``clk_mem_fast``   1.250 ns    PHY PLL, asynchronous           south, centre
``clk_mem_slow``   1.667 ns    PHY PLL, asynchronous           south, centre
``clk_scan``       10.000 ns   tester                          west
``clk_port``       selected    generated at the output of      internal
                               the port-clock mux
=================  ==========  ==============================  ==============

Each partition contains a port-clock mux built from instantiated cells behind
a wrapper with fixed instance names, so that case analysis can name its leaf
pins. A glitch-free 2:1 stage selects the fast or slow memory clock, with its
enable flops clocked on the falling edge of each source. A static 2:1 stage
after it selects ``clk_scan`` while ``scan_mode`` is high. Both stages are
built of NAND2 cells of one size in pairs (gate and join, select and
output), so that each clock edge passes once through the pull-down and once
through the pull-up of the same cell and the mux keeps the duty cycle of its
source (section 3.4.2). The partition also
muxes ``clk_core`` with ``clk_scan``, so a partition is timed alone exactly
as it is inside the top. The rate reaches the mux as a static level from the
link domain, and the mux synchronizes it. During a switch the shortest pulse
at the mux output is one phase of the fast clock, 625 ps at a 50% duty cycle,
and that is the limit the rate-switch simulation checks.

Every path into or out of the mux enable flops is a crossing, also where
``clk_port`` is generated from the same memory clock. It is bounded by a
maximum delay of 1 ns without clock latency, and its hold is not checked.
This is safe because of three properties, which assertions bound to every mux
(``tb/raim_clock_mux_checks.sv``) check in the rate-switch, reset and
read-latency simulations. The rate select does not move again until the
previous switch has finished, with the new source's enable high and the old
one's low, also when a reset comes in the middle of a switch (sections 4.3
and 4.4). Each clock gate takes its enable from the second flop of its
source, one cycle behind the first. The two enables are never high together.
A late or early sample of the select, or of the other source's enable, at a
first flop therefore only moves the switch by one cycle of that source's
clock, and a sample that goes metastable has a full cycle to resolve before
the second flop takes it. The 1 ns bound is shorter than either source
period, so the uncertainty stays at that one cycle. The assertions run in the
project's own simulations only, because the sign-off testbench may not reach
inside the design.

3.2 Modes
---------

All modes are timed on one layout. Ports never time against each other, so
the two rate modes cover any mix of port rates.

=========  ===================================  ===================================
Mode       Case analysis                        Clocks at registers
=========  ===================================  ===================================
``fast``   ``scan_mode`` 0, ``scan_en`` 0,      ``clk_core``, ``clk_port`` from
           every port mux on the fast clock     ``clk_mem_fast``, both memory
                                                clocks at the mux enable flops
``slow``   ``scan_mode`` 0, ``scan_en`` 0,      ``clk_core``, ``clk_port`` from
           every port mux on the slow clock     ``clk_mem_slow``, both memory
                                                clocks at the mux enable flops
``shift``  ``scan_mode`` 1, ``scan_en`` 1       ``clk_scan`` through every mux
=========  ===================================  ===================================

3.3 Timing targets
------------------

The targets below hold at SS with 5% OCV. Hold is also checked at FF
(0.77 V, 0 C).

=========================  =====================================================
Target                     Value
=========================  =====================================================
Setup uncertainty          3% of the period (30 ps core, 37.5 ps fast,
                           50 ps slow, 300 ps scan)
Hold uncertainty           10 ps
Memory-link pins           input and output delay 40% of the port period
                           (500 ps fast, 667 ps slow), against the mean clock
                           arrival, minimum external delay 0
Host pins                  input delay 550 ps, output delay 500 ps, minimum
                           external delay 0
Register port              asynchronous, every path bounded by a maximum delay
                           of 1.0 ns
Clock skew                 at most 100 ps in each clock domain and mode
Insertion delay            595 ps for ``clk_core`` and 714 ps for ``clk_port``
                           at both rates, within 5%, from the top's clock pin
                           to the registers of either level
=========================  =====================================================

3.4 Insertion-delay split
-------------------------

The insertion targets count from the top's pins, so each is split into the
top's share, from its pin to a partition's clock pin, and the partition's
share, from that pin to its registers. The top's share is set by its longest
route. One hardened view serves all four partitions, so the top pads the
routes to the nearer partitions until all four arrive together.

The route estimate assumes the partition row centred in the 600 um outline
(section 7), each partition's clock pins at the middle of the edge that faces
their source, and a repeated route of LVT buffers (BUFx12f) every 100 um at
SS. From the kit's Liberty and layer resistance such a route costs 0.42 ps/um
on M7 and 0.56 ps/um on M5, so 0.5 ps/um is used, with 20% added for detours
around the SRAMs.

=========================  =======================  =======================
Route                      ``clk_core``             ``clk_port``
=========================  =======================  =======================
Top pin                    north edge, x = 300 um   south edge, x = 300 um
Partition pin              north edge, middle       south edge, middle
Longest (``u_port0``,      189 + 89 = 278 um        189 + 2 = 191 um
``u_port3``)
Shortest (``u_port1``,     63 + 89 = 152 um         63 + 2 = 65 um
``u_port2``)
Longest at 0.5 ps/um       139 ps                   96 ps
With 20% for detours       167 ps                   115 ps
Padding on the short       about 63 ps              about 63 ps
routes
=========================  =======================  =======================

The split that follows is given below. Every figure is an estimate, and the
partition's engineer reports the implemented shares.

=================================  ====================  ====================
Share                              ``clk_core``          ``clk_port``
=================================  ====================  ====================
Total target                       595 ps +/- 29.8 ps    714 ps +/- 35.7 ps
Top, pin to partition pin          170 ps +/- 8 ps       115 ps +/- 8 ps
Partition, pin to registers        425 ps +/- 20 ps      599 ps +/- 20 ps
Partition, ahead of its scan mux   40 ps                 214 ps
Any tree, behind its scan mux      385 ps                385 ps
=================================  ====================  ====================

The figures assume 5 ps from a partition's clock pin to its first mux and
35 ps through a scan mux. The tree behind every scan mux has the same delay
(385 ps) in both levels. The top's own core registers are clocked behind a
scan mux that ``clk_core`` reaches at 175 ps, the same point as a partition's
core scan mux. The port clock's larger share lies ahead of the port's scan
mux, in the glitch-free stage (about 70 ps) and a delay of about 105 ps after
it. In ``shift``, ``clk_scan`` reaches every scan mux of both levels at the
same time, so every scan flop sees it within the skew target. The mux enable flops are clocked ahead of the glitch-free
stage and are not counted in the ``clk_port`` figures. The flat timing check
reads both levels together and checks the sum against the target for each
clock, mode and port.

3.4.1 Implemented split
^^^^^^^^^^^^^^^^^^^^^^^

The routed levels did not follow the estimate above. The top's clock routes
came out longer (the partition clock pins are reached through a trunk
driver, repeaters and a driver beside each pin, and the farthest partition
sets the arrival of all four), so the partition's share was cut until the
sum came back to the target. Each tree of the partition takes its whole
share behind its scan mux, and no pad stands between the memory clock pins
and the port-clock mux, because every buffer there narrows one phase of the
mux output (section 3.4.2). The port tree is therefore longer than the core
tree, and ``clk_scan`` is padded into the core mux by the difference, so
that it still reaches every scan flop of the partition together. The
partition pads its trees by whole buffers of about 25 ps, counted on the
extracted wires, so each share is met to within half a buffer. A share
counts from the first cells behind the partition's clock pin, because the
driving cell that the partition's own constraints put on the pin is, at the
top, the top's route. The shares as built, at SS on extracted wires, are
listed below.

=================================  ====================  ====================
Share, as built                    ``clk_core``          ``clk_port``
=================================  ====================  ====================
Partition target, from its pin     280 ps                500 ps
Partition, first cells to          249.4 ps              473.1 ps (fast),
registers                                                469.0 ps (slow)
Partition, ahead of its mux        64.3 ps               clock buffer and the
output                                                   two NAND2 pairs
Top, pin to partition pin (sum     331 to 342 ps         219 to 233 ps
less the partition's share)                              (fast), 232 to 247 ps
                                                         (slow)
Sum at the partitions' registers   581 to 592 ps         692 to 706 ps
                                                         (fast), 701 to 716 ps
                                                         (slow)
=================================  ====================  ====================

The sums come from the flat check of release 1.2 (commit b558b6f), as means
over each partition's registers, and each lies within 5% of its target.

The top's own core registers are padded to the same total, ahead of and
behind the top's scan mux. In ``shift`` the top's scan mux is padded so that
the top's scan flops and the partitions' see ``clk_scan`` at the same mean
arrival. The flat check of insertion and skew (section 10.3) reads the sum
for every clock, mode and partition.

3.4.2 Duty cycle of the memory clocks
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Requirement 9 bounds every phase at the port-clock mux output at 625 ps, which
is half the fast clock's period, so the path from the memory clock pins to the
mux output must pass a rising and a falling edge with the same delay. A buffer
does not, because in the kit each buffer passes a rising edge about 4.5 ps
faster than a falling one at SS and 0.5 ps at FF. The path is therefore built
as follows.

=======================================  ==============================================
Part of the path                         Built as
=======================================  ==============================================
Top, pin to a trunk driver               one BUFx12f beside the pin, with the repeaters
                                         that long clock wires get
Top, driver beside each partition        a pair of INVx4
Top, pads that equalize the four routes  pairs of INVx4, one pair about 15 ps at SS
Partition, pin to the glitch-free stage  the clock buffer that the tree builder puts
                                         at the pin, no pad
Glitch-free stage and scan select        NAND2x2 in pairs, held from repair
=======================================  ==============================================

A pair of equal inverters with equal loads passes each edge once rising and
once falling through the same cell. The timer spreads the early and late
arrival of a chain of such short stages further apart than the 5% derates,
so pairs are used only on these routes. For the same reason the top's flow
counts its link pins from the early and late arrival that the layout
measures at the partition pins, plus the partition's own early and late
share, and not from the insertion target less 5%.

The falling minus the rising arrival at the mux output, and the shortest
phase of the timed rate-switch run, are listed in the integration notes,
section 4. Some stages still pass the two edges unequally. These are the
trunk buffer, the first inverter of each driver pair (which takes the slow
edges of the long trunk wire), the partition's input buffer and the
repeater on the outer ports' trunk. They leave up to 5 ps at FF, so the
phase stays under 625 ps.

3.5 Skew budget
---------------

The skew target of 100 ps is shared between the levels as listed below.

==================  =================================  =====================
Clock               Top                                Partition
==================  =================================  =====================
``clk_core``        25 ps across the four partition    75 ps
                    pins and its own scan mux
``clk_port``        none (one pin per partition)       100 ps
``clk_scan``        25 ps across every scan mux        75 ps behind every
                                                       scan mux
==================  =================================  =====================

4. Resets
=========

4.1 Rules
---------

Resets are active low, asserted asynchronously and released synchronously by
a reset synchronizer (``raim_reset_sync``) in each clock domain. Logic flops
take a synchronous reset from the synchronizer output, because no ASAP7 scan
flop has an asynchronous reset. The two flops of each synchronizer are off the
scan chains, and ``scan_mode`` bypasses them so that the resets stay
controllable in test.

``rst_core_n`` resets the core domain of the top and of every partition.
``rst_mem0_n`` to ``rst_mem3_n`` each reset the link domain of one port, that
is its ``clk_port`` logic and its mux enable flops. A clock must run while its
reset is low, because the logic flops reset on a clock edge. A link domain
needs both memory clocks at power-up, because its port clock starts only
after the slow clock has cleared its mux enable and the fast clock has set
its own (section 4.4). The rules below hold for every reset.

* Every crossing is reset on both sides by the reset of either side, through
  a synchronized copy of that reset.
* No port accepts a transfer while the logic behind it is in reset. In
  particular ``host_cmd_ready``, ``host_wr_ready`` and ``reg_ack`` stay low
  during a core reset, and a port neither sends nor takes link transfers
  during its link reset.
* The rate select lives in the link domain, so a core reset never moves a
  port clock.

4.2 Core reset alone
--------------------

The interface specification, section 8.1, gives what the host sees. Inside,
the core side of every crossing is flushed, and so is the link side of every
crossing through the synchronized copy of ``rst_core_n``. The link side keeps
its counts of reads and writes sent and not yet answered, drops that many
answers, and completes a write line that was cut off in mid-transmission with
a failing CRC, so that the far end discards it. A partition shows this on
``flush_busy``. ``host_cmd_ready`` rises only when every port whose link is
out of reset has dropped all such answers. The register map returns to its
reset values, except the rate in use, which the link domain keeps.

The reset also empties every table and pipeline of the top and loads each
port's credit counts with its full pool (section 6.4), so the first commands
never wait for a credit. ``RATE`` reads as the rate in use until it is
written, and a rate request reaches a port's rate switch only as the strobe
of a write, so a core reset never starts a switch.

The partitions raise ``flush_busy`` a few cycles after their own reset
synchronizers release, and it passes two registers on its way to the top, so
the top reads it only after a settle count of 10 cycles. The edges after the
release are listed below, counting the first rising edge of ``clk_core`` at
which ``rst_core_n`` is high as edge 1. They hold when no port has answers to
drop, and a port that still drops answers moves the last three rows later.

=========  ==============================================================
Edge       Event
=========  ==============================================================
1          first flop of the reset synchronizer high
2          the top's synchronized reset released
3 to 12    settle count 1 to 10
13         every port's ``flush_busy`` seen low, handshakes enabled
14         ``host_cmd_ready`` high, and a register request that is already
           waiting is performed
15         first command taken, and ``reg_ack`` of that request high
=========  ==============================================================

The edges are derived from the RTL. Release 1.2 settled for 7 cycles and
took its first command at edge 12. The core reset check
(``make check-core-reset``) takes the first command at edge 15 after a
quiet core reset.

4.3 Link reset alone
--------------------

The interface specification, section 8.2, gives what the host sees. While
``rst_memp_n`` is low, port p drops every receive beat and acknowledge, sends
nothing, and its crossings are flushed on both sides. The rate select returns
to the fast clock with the link domain, so the port returns to its reset rate
(fast) and ``RATE_STATUS`` shows it. A select that has just moved is held
until the second port-clock edge after the move, which comes from the new
source, so that a reset in the middle of a switch, of the link alone or
together with the core, lets the mux finish it first. After release the port drops all it receives for 256
port cycles, which is longer than the far end's response limit of 192 cycles
to the first beat of every channel plus the 16 beats of a line (208 cycles). Only then does
``link_up`` rise. The top keeps every command for the port, and sends the
reads and writes that were not answered again, in their original order and
under the ordering rules, the first of them within 288 port cycles of the
release. When the first is a write, it is sent later by the cycles in which
host data is written into the port's write-merge buffer while the write reads
its line. The other ports carry on.

A rate switch of the port that is under way when the reset comes ends at the
fast rate with its busy bit clear, because the reset clears the rate request
on both sides of its crossing. A switch asked during the reset or the quiet
time after it starts once ``link_up`` rises.

4.4 Port clock at power-up
--------------------------

The four enable flops of the port-clock mux and the select register have no
reset that acts without a clock edge, so at power-up they hold any value.
With a steady select the mux settles by itself, because a source's enable
sets only once the other's has cleared, within two falling edges of each
source. The select register then falls in the link reset once ``settle``
shows the switch finished, as in section 4.3.

A simulation keeps the select register unknown until an edge resets it, and
the port clock with it. ``raim_rate_control`` therefore holds the select at
the fast clock once both ``rst_memp_n`` and ``rst_core_n`` have been low for
16 core cycles, as the power-up sequence of the integration notes (section
5.1) has them. A core-side shift register (``both_held``) fills with ones
while both synchronized resets are low, from any start state, and clears
when either is high. Its last stage gates the select into the mux and,
through a two-stage synchronizer, resets the select register.

A switch in progress when both resets fall finishes before the hold acts.
The worst case is a switch to the slow clock that has just begun. The fast
enable clears at the second falling edge of ``clk_mem_fast``, the slow enable
sets at the second falling edge of ``clk_mem_slow`` after that, ``settle``
sees two slow edges, and the select falls at the next one, 7.7 ns after the
resets, or 10.6 ns with one more cycle of each clock for a metastable
sample. The hold therefore moves nothing except at power-up. The assertion
``select_held_low`` checks that the select is low whenever the hold rises.
In the sweep of ``make check-rate-both-resets`` it fails with a hold of 6
core cycles and passes with 8.

The steps at power-up are listed below. Each is counted from the time at
which both resets are low and all three clocks run, and the last column
gives its latest edge.

====  ==========================================  ===================================
Step  Event                                       Latest edge
====  ==========================================  ===================================
1     ``both_held`` fills, and the mux is asked   16th rising edge of ``clk_core``,
      for the fast clock.                         16 ns
2     Two falling edges of ``clk_mem_slow``       19.33 ns
      clear the slow enable.
3     The fast request rises, and the first fast  18th falling edge of
      flop takes it.                              ``clk_mem_fast``
4     The second fast flop sets the fast enable.  19th falling edge of
                                                  ``clk_mem_fast``
5     The fast gate opens, and the port clock's   20th rising edge of
      rising edge resets the link registers.      ``clk_mem_fast``, 25.0 ns
====  ==========================================  ===================================

Step 3 rests on the 1 ns bound of the path from the slow enable flop to the
first fast flop (section 3.1). The request is therefore up by 20.33 ns, and
at most 17 falling edges of ``clk_mem_fast`` fall in any 20.33 ns, so the
18th is the first that is sure to see it. The bound ignores clock latency,
which leaves 0.67 ns for the difference between the two memory clocks'
arrivals at the enable flops. On the release layout that difference is
under 10 ps. Before step 1 the port clock may already run from either
memory clock, and the link registers take their reset values at its first
edge. The interface specification, section 8.3, gives the result to the
far end.

A zero-delay simulation of the RTL shows the link outputs low from the
first edge of ``clk_mem_fast``, because an RTL flop takes its synchronous
reset on an edge of an unknown clock. Gate-level flops stay unknown until
the first clean edge, so only the netlist runs show the real start. On the
synthesized netlists of the release the link is quiet from the far end's
16th cycle on every port.

5. Port partition
=================

5.1 Units
---------

The partition contains the units below, in data-flow order. Each unit is one
module in its own file.

====================  ===================  ==========================================
Unit                  Clock                Function
====================  ===================  ==========================================
Link receive          ``clk_port``         registers the five beats with their valid
                                           and line-start flags at the pins
CRC check (x5)        ``clk_port``         frame CRC, verdict with the fourth beat
Alignment buffer      write ``clk_port``,  ``ALIGN_DEPTH`` beats per channel with
(x5)                  read ``clk_core``    Gray pointers, popped together
Decoder               ``clk_core``         syndromes, erasure locator, Forney
                                           syndromes, one-error locator, Forney
                                           values, correction of 16 data symbols
Encoder               ``clk_core``         9 check symbols and channel mapping
Transmit crossing     write ``clk_core``,  encoded beats and link commands, with
                      read ``clk_port``    acknowledges crossing back
CRC generation (x5)   ``clk_port``         holds a frame, adds the CRC shares,
                                           drives the pins
Port-clock mux        all three sources    section 3.1
====================  ===================  ==========================================

5.2 Alignment buffer and skew window
------------------------------------

A pop takes one beat of every channel together, with its line framing from the
unmarked channels. It happens as soon as every unmarked channel holds the
beat. The marked channel is waited for in the same way while it is in step,
and it leaves step, without counting as late, when a beat pops without it. A
marked channel's entry is popped if present, and its symbols are fed as
erasures either way. A channel that delivers no beat enters the decoder as
zeros. An unmarked channel that has not delivered the beat within the skew
window, or whose buffer would overflow, counts as a CRC failure on that
channel. It is marked and the line is retried, so a dead or late channel never
stalls the port.

The alignment buffer of each channel is written at the port clock and read at
the core clock. Its write pointer reaches the core side through a two-flop
synchronizer, so up to two writes of a channel are not yet visible when the
core side decides a pop. A waiting channel is therefore declared late once a
channel that already holds the beat shows a fill of ``ALIGN_DEPTH`` - 2 on the
core side. While the lagging beat is still on its way, the leading channel
shows at most the skew plus one entry, so the skew absorbed is
``ALIGN_DEPTH`` - 4 beats at either rate. Skew between channels is a whole
number of port cycles, because every channel is registered at the pins on the
same port clock.

The skew absorbed at each depth and rate is listed below.

===============  ================  =============  ===========  ===========
``ALIGN_DEPTH``  Late threshold    Skew absorbed  At 800 MHz   At 600 MHz
===============  ================  =============  ===========  ===========
4 (built)        fill of 2         0 beats        0 ns         0 ns
6                fill of 4         2 beats        2.50 ns      3.33 ns
8                fill of 6         4 beats        5.00 ns      6.67 ns
===============  ================  =============  ===========  ===========

The depth is the sizing parameter of the partition. At the first synthesis
every accepted depth gave more cells than the estimate of 27,000 (32,438 at
depth 4 and 33,406 at depth 6), so the depth is set to 4, the nearest. A
depth-4 partition absorbs no skew between channels: the PHY must deliver the
five beats of a codeword in the same port cycle, and a channel that is one
beat late is marked and the line retried. A design that must absorb skew is
built with depth 6 or 8, at about 500 more cells for each step of two.

The link side pairs answers with reads by counting line starts per channel,
and each line start carries the number of its answer, modulo 16, into the
alignment buffer. Each channel keeps the number of answers that it has not
started yet. A line start on a channel that owes no answer begins a new
answer, and a start on a channel that owes answers belongs to the oldest of
them, so a channel that is late by more than a line still joins the right
answer. A run of beats outside a line counts as the start that it lost. A
channel that owes answers and starts no line for 192 port cycles has skipped
them, so its count clears and its next start belongs to the newest answer.

A channel whose mark is cleared while it is out of step is fed as erasures
until it rejoins on a line start. It joins a pop only with a start of the
answer that the aligned channels pop, and a start of an older answer is
dropped. It may lead a pop only with a line start that began an answer, so a
stale start cannot make a line out of nothing. A realigning channel is waited
for at a line start within the skew window, but not while it is dropping two
or more beats of an earlier line, because its next start comes after them.

A line start within the skew window of the newest answer's leading start,
before or after it, on a channel that still owes older answers, comes either
from a channel that skipped those answers or from one that is late by as
many lines. At the pins the two differ in the lines that a late channel sends
after their answers, each of which starts outside the window of every answer.
The link side therefore holds a channel as late from such a start until the
channel begins an answer, or starts a line within the window of the one
answer that it owes. A start in step with the newest answer is treated as
the table below gives.

==================  ===========================================================
Channel             Start in step with the newest answer
==================  ===========================================================
not held late       numbered as the newest answer, the channel's older debts
                    are cleared and the pop aligns it there on probation, so
                    the channel is taken back and may begin later answers
held late           belongs to the oldest answer owed and is dropped at the pop,
                    so its line is never decoded as part of another answer's
                    line, and the channel's count is paid as for any start
==================  ===========================================================

A start after the newest answer's window is numbered as the oldest answer
owed when it arrives. With a skew window, the next answer may still begin
within the window after it. If it does and the channel is not held late, the
line starts of that answer carry the channel in a join mask through the
alignment buffers, the pop aligns the channel on its start and the link side
clears its debts. Otherwise the channel is held late once the window has
passed. The mask is kept only at depths 6 and 8.

A channel on probation is erased whenever no other channel is, which costs
no correction, since one erased channel leaves one more symbol correctable.
Beside another erased channel its symbols are used, and a line that then
fails to decode gets verdict retry. Probation ends when the channel leaves
alignment. A line start on a channel that owes nothing, while no read is
open, begins no answer, so no other channel comes to owe one. Its line is
dropped and the channel is held late.

These rules leave the cases below, which the pins cannot tell apart or the
buffers cannot absorb.

* A channel held late that then skips an answer stays out of step while
  answers keep coming in step, because each of its starts belongs to the
  answer that it skipped. Its count clears, and it rejoins, once the link has
  been quiet for 192 port cycles.
* At depth 8 and the fast rate, the wait for a missing channel leaves the
  other buffers about three beats full for the next line. A channel that
  skipped an answer and leads the others by the whole window of four beats
  then reaches the late threshold before their start is visible, so it is
  taken back one line later and the line after the skip is read again.
  Leads of up to three beats at depth 8, and of up to the whole window at
  depth 6, are taken back on the line after the skip. The slow rate was not
  run.
* A channel that has not been seen late and is late by whole lines from the
  first answer of a run of back-to-back answers gives the same starts as one
  that skipped that answer, so it is taken back. While no other channel is
  erased, every line of the run returns its own data. Beside a marked
  channel its lines are used, and a codeword made with another line's
  symbols on that channel fails to decode, so the line is read again. If
  the two lines' codewords differ only in that channel and the marked one,
  as a host can write them, the line returns corrected with the other
  line's data. For random data the chance of that is about 10^-6 for each
  codeword. ``make check-late-unseen`` shows the case and fails.
* When such a run ends, the channel's extra line is dropped if no read is
  open. If a read is waiting, the line begins that read's answer. The read
  returns its own data when the other channels start within the window, and
  is read again, with a healthy channel marked, when they start a line
  later.

5.3 Marks and retries
---------------------

A CRC failure on an unmarked channel marks that channel for the port, unless a
mark is already set or marking is held during a rate switch, and asks for a
retry of the line. When several unmarked channels fail in the same cycle, the
lowest-numbered one is marked. A failure on the marked channel needs no retry,
since the decoder rebuilds it. The mark in use is carried with each codeword,
and a retry is waived only if the failing channel was erased in all four beats
of the failing frame. A failure on a second channel while one is marked is
retried, and when ``RETRY_LIMIT`` repeats have failed the line is returned as
uncorrectable. A line is released to the host only after all its frames have
passed CRC or have been rebuilt. After software clears the mark of a channel
that has fallen out of step, the channel stays erased until its alignment
buffer has been realigned on a line start.

Writes are checked by the far end, which returns one acknowledge per write
line in order, with a CRC verdict for each channel. An acknowledge counts as
good when every unmarked channel passed. A failing unmarked channel is marked
as on a read, and the write is sent again, at most ``RETRY_LIMIT`` times.
After that the entry is freed, ``STATUS.write_lost`` is set and the address
is logged. A write stays in its pending-write entry until its good acknowledge
has crossed back to the core.

The acknowledges cross to the core in a FIFO of ``WACK_DEPTH`` entries with
Gray pointers. It has no back-pressure, because the far end may send an
acknowledge in every port cycle (interface specification, section 5.4), and
the core side takes each entry in the cycle after it sees it. The link side
counts an entry as full until the core side's read pointer has come back
through its two-flop synchronizer, so the depth must cover that round trip.
An entry is seen on the core side within two core edges of its write, taken
at the third, and seen free on the link side two port edges later, 5.0 ns
after its write at either rate. The fill that the link side sees at a write,
with an acknowledge in every port cycle, is listed below, once with every
synchronizer settling at its first edge and once with each of the two one
cycle late.

=====  ==========  =============  ========================
Rate   Port cycle  Fill seen      Synchronizers late
=====  ==========  =============  ========================
Fast   1.25 ns     4              6
Slow   1.67 ns     3              5
=====  ==========  =============  ========================

The fill seen must stay below the depth, which the Gray pointers need as a
power of two, so ``WACK_DEPTH`` is 8. The assertion ``write_needs_room``
checks the fill at every write.

5.4 Decoder pipeline and latency
--------------------------------

The decoder takes one codeword in every core cycle and never stalls. The
receive path has no back-pressure at all, because the link cannot be stopped,
so a read is sent only after its read-return slot has been reserved. The steps
are, in order:

#. syndromes S0 to S8, each an XOR tree over the 200 payload bits
#. erasure locator of the mark, from a table of six polynomials
#. Forney syndromes, which remove the erased symbols
#. one-error locator and its consistency checks
#. Forney values of the erased symbols and of the one error
#. correction of the 16 data symbols and the codeword status

Corrected data must be written into the read-return SRAM within 14 core
cycles of the pop. The count runs from the clock edge that pops the beat to
the edge at which the SRAM stores it, as listed below.

=============================================  ==================
Step                                           Core cycles
=============================================  ==================
Pop from the alignment buffers                 0
Decoder (``DECODER_LATENCY``)                  at most 8
Partition output register                      1
Top write stage (address and data register)    1
SRAM write edge                                1
Total                                          ``DECODER_LATENCY``
                                               + 3, at most 11
Limit                                          14
=============================================  ==================

The count is exact, not a bound, because the cache reserves its return slot
at a fixed delay. An assertion in the top's RTL checks it. In the partition,
``read_latency`` checks that every beat on ``rd_valid`` had its pop
``DECODER_LATENCY`` + 1 cycles before, and ``read_latency_pop`` that every pop
gives its beat then. A pop made before a reset is left out, because the reset
flushes the pipeline.

6. Top
======

6.1 Units
---------

The top contains the units below.

==========================  ===================================================
Unit                        Function
==========================  ===================================================
Host command unit           two-place command buffer at the pins with
                            ``host_cmd_ready`` from a flop, the port taken
                            from address bits [1:0], credit counts of each
                            port (section 6.4) and a distribution register
                            to the slices
Write-data unit             queue of the ports of accepted writes, line offers
                            from the slices, ``host_wr_ready`` from a flop
                            and a pipelined beat bus to the slices
Write-merge buffer (x4)     one ``fakeram_256x128`` per port, 16 pending line
                            writes of 16 x 128 bits, with control that offers
                            a line when it can take all 16 beats
Ordering unit (x4)          arrival registers for commands and configuration,
                            16-entry pending-write table with a one-cycle
                            address match, outstanding-read table, issue log,
                            retry queue, scrub engine with its own reserve,
                            and credit returns
Read-return buffer (x4)     two ``fakeregfile_128x64`` per port side by side,
                            128 bits wide with 8 line slots, draining a line
                            in 16 core cycles
Rate switch (x4)            takes a rate request as a write strobe with its
                            value, stops issue, drains reads, writes and
                            acknowledges, holds marking, drives ``memp_rate``,
                            switches the mux, waits for the new clock, resumes
Register block              four-phase register port with ``reg_req``
                            synchronized, arrival registers on every port
                            input, rate, marks, retry limit, scrub, counters
                            and status
Clock and scan control      core-clock scan mux, reset synchronizers, the
                            clean-up wait after a core reset and scan-enable
                            buffering
==========================  ===================================================

A port's ordering unit, read-return and write-merge control and rate switch
form its slice (``g_slice[p]`` in ``raim_top``). Every signal between a slice
and a shared unit leaves a flop and arrives at a flop, so no combinational
path and no same-cycle handshake crosses between them, and each such route
has a whole cycle. The crossings are listed below.

===============================  ==========  ===================================
Signals                          Direction   Registers
===============================  ==========  ===================================
Command (``cmd_valid``, write,   to slice    distribution register, then the
partial, address, tag)                       ordering unit's arrival register
Credits (``credit_slot``,        to shared   ordering unit, then the host
``credit_entry``,                            command unit's arrival register
``credit_log``)
Line offer (``line_offer``)      to shared   write-merge control, then the
                                             write-data unit's arrival register
Write beats (``beat_early``,     to slice    pin and bus registers, then the
index, ``beat_data``,                        write-merge control's arrival
``beat_be``)                                 registers
Retry limit and scrub            to slice    register block, then the ordering
configuration                                unit's arrival registers
Mark write and value             to slice    register block, then one register
                                             a port before the partition
Rate request (``rate_write``,    to slice    register block, then the rate
value)                                       switch's arrival registers
Events and error address         to shared   ordering unit, then the register
                                             block's arrival registers
Rate in use, switch busy, mark,  to shared   one register a port, then the
CRC events, ``flush_busy``                   register block's arrival registers
                                             or the clean-up's register
===============================  ==========  ===================================

6.1.1 Size by unit
------------------

Synthesis of release 1.3 (commit d28ee07) gives the top's own logic 35,594
cells, 8,762 of them registers, against 32,380 cells for release 1.2
(so-top-6) and the estimate of 14,000. Most of the added registers are the
two ends of the slice crossings above, the largest of them the write beat's
arrival registers in each write-merge control (144 data and byte-enable
bits), and the rest are the second place of the command buffer and the
credit counts.

The cells of each unit are counted below on an earlier netlist (run top-11,
32,343 cells and 7,064 registers) after the scan flops were swapped in. The
count has not been repeated on release 1.3. Registers are counted by their
names. A gate has no unit in its name and is counted with the unit of the
cells that read its output, where two thirds of them agree, so the counts of
gates are an estimate.

==========================  ==========  =========  ==========================
Unit                        Registers   Cells      Share of the top's cells
==========================  ==========  =========  ==========================
Port 0 logic                1,568       6,928      21%
Port 1 logic                1,568       6,805      21%
Port 2 logic                1,568       6,917      21%
Port 3 logic                1,568       6,905      21%
Command and write data      400         796        2%
Register block              386         2,126      7%
Shared by several units     7           1,862      6%
==========================  ==========  =========  ==========================

A port's logic is its ordering unit (1,223 registers), read-return control
(307), write-merge control (32) and rate switch (6). The ordering unit holds
the 24 tags of a port (16 pending writes and 8 read slots) with their line
addresses, and matches every new command, retry and scrub address against
all of them in one cycle, as the architecture fixes. Those comparators and
the tables' read multiplexers are most of a port's 6,900 cells. The counts
are the function of the design, so the planned size is corrected to them.

6.2 Partial writes
------------------

The write-merge SRAM has one port and no write mask, so a partial write first
reads the old line. The merge read is sent ahead, and the corrected line goes
into a read-return slot reserved for it. The host's data is taken only once
the old line is complete in the slot. Each host beat is then merged with the
old word by its byte enables on the way into the write-merge SRAM, at one beat
per cycle, so byte enables are never stored. A scrub write-back takes its data
from such a slot too. A line that was read as uncorrectable is never encoded
again as good data. A scrub then drops its write-back, and a partial write
writes the poison pattern instead. Both set a status bit and log the address.

Poison is carried by a flag, never by the data, so that a full-line write of
any value reads back good. The write-merge control keeps one flag for each
pending-write entry and sends it with the line on ``wr_poison``. After the
encoder the partition inverts check symbols 0, 1 and 2, one on each of
channels 0 to 2, and the frame CRCs are generated over the result. With no
mark the decoder sees three symbol errors, and with any channel marked at
least two remain outside the five erasures. Both exceed its one correctable
error. No other codeword is within reach either, since it would differ from
the encoded word in at most 5 + 1 + 3 = 9 symbols, below the distance of 10.
Every codeword of the line is therefore reported uncorrectable. A full-line
write carries no flag and so heals the line.

Until the old line is in its slot, the shared write-data channel waits, for
all four ports. The stall on an otherwise idle port is derived below, from the
command's arrival to the rise of ``host_wr_ready``, with the far end taking
its full response limit and no channel skew.

==================================================  ==========  ==========
Step (core cycles at 1 ns)                          Fast        Slow
==================================================  ==========  ==========
Command at the pins to request at the partition     5           5
(5 core cycles)
Transmit crossing and link command (4 port cycles)  5.0         6.7
Far end to the first beat (192 port cycles)         240.0       320.0
16 beats of the line                                20.0        26.7
Receive register and CRC check (2 port cycles)      2.5         3.3
Pointer synchronizer and pop (3 core cycles)        3           3
Decoder to the read-return SRAM                     11          11
Line verdict to ``host_wr_ready`` (7 core cycles)   7           7
Total                                               294         383
Without the far end                                 54          63
==================================================  ==========  ==========

A partial write thus stops the write-data channel for about 54 + 1.25 L core
cycles at the fast rate and 63 + 1.67 L at the slow rate, where L is the far
end's response in port cycles. At the response limit that is the time of 18
and 24 full-line writes. Every retry of the merge read adds one more round
trip. The two rows of the top are derived from its RTL. The first counts the
distribution register, the ordering unit's arrival register, the issue log,
the candidate register and the request register. The last counts the
ordering unit's arrival register for the answer, the slot turning final, the
write-merge control asking for the read-return port and being granted it, the
line offer, its arrival at the write-data unit and the ready register. A
line draining on the same port delays the grant until the drain ends. An old
line that is uncorrectable needs no grant, so its poison write is offered 2
cycles sooner. The rows of the link and the partition are estimates.

6.3 Ordering rules
------------------

The rules seen by the host are in the interface specification, section 4. In
short, commands to one line of one port complete in acceptance order, and a
read returns the latest write accepted before it. A retry returns what the
failed read would have returned, so a younger write to that line is not sent
while an older read of it is outstanding or waiting for a retry. Writes to one
line are sent in acceptance order, including writes sent again after a link
reset or a failed acknowledge. A scrub read is not sent while a pending write
matches its line, and its write-back is dropped if a write to the line was
accepted after the scrub read. Read-return slots are reserved in command
acceptance order, so younger partial writes cannot take every slot from an
older read. The one-cycle match of a scrub or retry address against the 16
pending writes of its port is fixed by the architecture.

The ordering point of a port is the arrival register of its ordering unit.
The command buffer passes a port's commands on in the order in which the pins
took them, and they reach the slice two cycles later in that order, so every
rule counts acceptance where a command arrives at the slice. A write that the
pins have taken but that is still on its way when a scrub read is queued
therefore counts as accepted after that read, and the write-back is dropped.
The scrub queues nothing in a cycle in which a host command arrives. A rate
switch stops the issue of every command that has not yet been sent to the
partition, those still on their way to the slice included, and its drain
waits for what was sent.

The full rules, with table sizes, stalls and bypasses, the results of the two
models and what they leave out, are in the Cardwell-RAIM port ordering document.

6.4 Command acceptance and credits
----------------------------------

The host command unit takes a command at the pins into a buffer of two
places, and ``host_cmd_ready`` falls only when both places are full, so a
command can be taken in every cycle. The command at the head leaves the
buffer for its port's slice when the port has the credits that it needs. The
slice must take every command that arrives, so the unit keeps a count of each
port's free read slots, pending-write entries and issue-log places, and
decrements them as the command leaves. The needs of each kind of command are
listed below.

=================  =========  =====  ==========  ===========
Command            Read slot  Entry  Log places  Write queue
=================  =========  =====  ==========  ===========
Read               1          0      1           0
Full-line write    0          1      1           1
Partial write      1          1      2           1
=================  =========  =====  ==========  ===========

The write queue is the write-data unit's queue of the writes whose data has
not started, 4 places (``WDQ_DEPTH``) shared by the four ports. A partial
write pushes its merge read and its write into the issue log in consecutive
cycles, so no command leaves for the same port in the cycle after a partial
write. A command that finds no credit holds every command behind it in the
buffer, whatever their ports.

The scrub engine takes a read slot for its read, an entry for its write-back
and a log place for each of them. It queues a read only when all of these
are free, so each port keeps a reserve of one slot, one entry and two log
places that is never credited to the host. The pools are listed below, and a
core reset loads each count with the host's pool.

======================  ========  =============  ====================
Resource                Per port  Scrub reserve  Host pool (package)
======================  ========  =============  ====================
Read slots              8         1              7 (``HOST_SLOTS``)
Pending-write entries   16        1              15 (``HOST_ENTRIES``)
Issue-log places        16        2              14
                                                 (``HOST_LOG_PLACES``)
======================  ========  =============  ====================

A log place frees only when its command and every older command of the port
are complete, and a write holds its log place at least as long as its entry,
so the log pool limits a port to 14 commands in flight and the host never
uses its fifteenth entry. A command that reaches its slice always finds its
slot, entry and log places free, which the ordering unit's assertion
``credited_command_fits`` checks.

A credit returns from the slice through two registers, as listed below. F is
the edge at which the slice frees the resource: a host read's slot when the
last beat of its line is read from the read-return SRAM, a partial write's
slot when its merged line is complete in the write-merge buffer, an entry at
its write's final acknowledge, and a log place when the head of the issue
log passes it.

=====  ===========================================================
Edge   Event
=====  ===========================================================
F      resource free in the slice, credit register of the slice set
F + 1  credit in the host command unit's arrival register
F + 2  count incremented
F + 3  a command waiting for the credit leaves the buffer, and
       ``host_cmd_ready`` rises if both places were full
=====  ===========================================================

A command taken at the pins at F + 2 or later finds the credit without
waiting. Release 1.2 checked the port's tables directly, and the waiting
command left at F + 1. The path of a command from the pins to the partition is listed
below, for an idle port whose issue log is empty and whose line is not
pending.

=====  ===========================================================
Edge   Event
=====  ===========================================================
E      command taken at the pins into the buffer
E + 1  credits checked, command in the distribution register
E + 2  command in the ordering unit's arrival register
E + 3  tables and issue log written
E + 4  candidate register loaded from the issue log
E + 5  request to the partition (``req_valid``)
=====  ===========================================================

Both tables are derived from the RTL.

6.5 Configuration and status pipelines
--------------------------------------

The register block performs an access at one edge of ``clk_core`` (the access
edge), and ``reg_ack`` rises at the next. A write takes effect in the slice or
the partition after the cycles listed below, counted from its access edge.

==========================================  ===============================  ======
Register                                    Takes effect in                  Cycles
==========================================  ===============================  ======
``RETRY_LIMIT``, ``SCRUB_CTRL``,            the ordering unit's copy         1
``SCRUB_LIMIT``
``MARK_p``                                  the partition's mark             2
``RATE``                                    the rate switch, which leaves    3
                                            idle and stops issue when the
                                            rate differs from the one in
                                            use
==========================================  ===============================  ======

This is one cycle later than in release 1.2 for the retry limit, the scrub
and the marks, and two cycles later for the rate. State reaches the register
block's readable copy after the cycles below, counted from the edge at which
it changes in the partition or the slice.

==========================================  ===============================  ======
Field                                       Source                           Cycles
==========================================  ===============================  ======
``MARK_p``                                  the partition's mark             2
``RATE_STATUS``                             the rate switch's busy flag and  2
                                            the partition's rate in use
``CRC_COUNT_p``                             the partition's CRC event        3
``CE_COUNT_p``, ``UE_COUNT_p``,             the partition's line verdict or  5
``RETRY_COUNT_p``, ``STATUS``,              write acknowledge
``ERROR_ADDR``
==========================================  ===============================  ======

The shortest turnaround of the handshake, from one access edge to the next,
is 7 cycles: ``reg_ack`` rises 1 cycle after the access, the fall of
``reg_req`` takes 2 through its synchronizer, ``reg_ack`` falls 1 cycle later,
and the next rise of ``reg_req`` takes 2 more and the access 1. A read that
follows a write returns the write's effect when the two pipelines together
take at most 6 cycles. They take 4 for ``MARK_p`` and 5 for the busy bit of
``RATE_STATUS``, so the read returns the effect however fast the host turns
the handshake. The figures are derived from the RTL. The register read-back
check (``make check-register-readback``) writes and reads back ``MARK_0`` to
``MARK_3`` at the shortest handshake and reads the new value every time. The
busy bit of ``RATE_STATUS`` is not checked in that way.

6.6 Throughput
--------------

Release 1.3 takes a command in every cycle where release 1.2 took one in
every two, because its command buffer has two places. It adds latency
instead, as listed below in core cycles (derived from the RTL of both).

==============================================  ===========  ===========
Path                                            Release 1.2  Release 1.3
==============================================  ===========  ===========
Command taken at the pins to the port's tables  1            3
Resource freed in the slice to the waiting      1            3
command leaving the buffer
Release of ``rst_core_n`` to the first command  edge 12      edge 15
taken (section 4.2)
Register write to its effect in the slice or    0 to 1       1 to 3
partition (section 6.5)
==============================================  ===========  ===========

The sustained workload of the sign-off testbench took 7,401 cycles at commit
a6acdde against 7,239 in release 1.2 (so-top-6), 2.2% more. The workload is
bound by latency. In both releases the command channel waits, with
``host_cmd_valid`` high and ``host_cmd_ready`` low, in about 87% of the
run's cycles, mostly because the command at the head waits for its port's
credits or for room in the write queue. The higher acceptance rate therefore
does not show, and the added cycles of latency do. A line still drains in 16
cycles in that run, and the read latency of section 5.4 is unchanged.

7. Sizes and floorplan
======================

7.1 Partition area
------------------

The partition area is estimated below from the kit's cell sizes.

=================================  ========  ==============  ============
Cells                              Count     Area each       Area
=================================  ========  ==============  ============
Scan flops (SDFHx1, a fifth)       5,400     0.365 um2       1,968 um2
Other cells (average)              21,600    0.108 um2       2,333 um2
Total                              27,000    0.159 um2       4,300 um2
At 62% utilization                                           6,935 um2
Outline at 2:1                                               118 x 59 um
=================================  ========  ==============  ============

The 118 x 59 um outline gives 6,962 um2 and 61.8% utilization at the
estimated area. The outline is fixed at RTL freeze from the measured area. At
most 35% of the cells of either level may be SLVT, which the XOR trees of the
syndromes will press against.

7.2 SRAMs
---------

The SRAM sizes below are those of the kit's abstracts. In R0 both have all
their signal pins on M4 along the west edge, and both block M1 to M4.

========================  =====  ==============  =========  =========
SRAM                      Per    Size            Area       Total
                          port                              area
========================  =====  ==============  =========  =========
``fakeram_256x128``       1      16.72 x 84 um   1,404 um2  5,618 um2
``fakeregfile_128x64``    2      8.36 x 33.6 um  281 um2    2,247 um2
========================  =====  ==============  =========  =========

The write-merge SRAM cannot be turned, because its pins would then lie along
a horizontal edge on M4, which runs horizontally. The two read-return SRAMs
are stacked, 67.2 um tall, and fit beside it. One of the two SRAM groups of a
port stands in R0 east of the port's top logic and the other stands mirrored
(MY) west of it, so that both pin edges face the logic.

7.3 Outline
-----------

The height is the sum of the shapes stacked from the south edge, and the width
follows from the 4:1 aspect, as derived below.

==============================================  ===============
Item                                            Size
==============================================  ===============
Pin strip below the partitions                  2 um
Partition                                       59 um
Halo between partition and SRAM                 2 um
Write-merge SRAM                                84 um
Halo to the north edge                          2 um
Height (149 um, rounded)                        150 um
Width at 4:1                                    600 um
Partition row, 4 x 118 um and 3 x 8 um          496 um
Spare width, at the two ends                    104 um
==============================================  ===============

The top region, that is the outline less the partitions and the pin strip, is
about 60,950 um2. Its SRAMs (7,865 um2) and its own cells (about 2,230 um2 at
the partition's average cell area) fill about a sixth of it. The low use is a
cost of the SRAM's height and the 4:1 outline, not of the logic.

The outline is fixed at RTL freeze from the measured shapes, listed below.
The partition's die is held at that size since, and the cells that later
RTL changes added (30,497 cells and 4,637 um2 at synthesis) fill its core to
63.1% at the floorplan. The top's floorplan scripts derive the rest from the
partition and the SRAM views.

==============================================  ===============
Measured item                                   Size
==============================================  ===============
Partition cells at synthesis                    30,138 cells,
                                                4,551 um2
Partition core at 62% utilization (with the      129.2 x 64.8 um
scan flops' added 635 um2)
Partition die                                   131.3 x 67.0 um
Partition row, 4 partitions and 3 x 5.184 um    540.8 um
Pin strip below the partitions                  5.40 um
Top die                                         652.3 x 163.1 um
Aspect                                          4.00
==============================================  ===============

7.4 Placement
-------------

The partitions sit in a row on the south edge, ``u_port0`` at the west, all in
R0, with channels of at most 8 um between them. Inside a partition, channel
c's link pins and its CRC and alignment logic occupy the c-th fifth of the
width. Reads flow north through the alignment buffers and the decoder to the
core-side pins on the north edge, and writes flow south from the encoder.

Above partition p, against the north edge, sit port p's three SRAMs. Their
pin edges face port p's top logic, which lies between the write-merge SRAM
and the read-return stack. The write data bus spans the width of the block,
so it is registered at the pins and pipelined toward the ports.

Each port's slice (its ordering unit, read-return and write-merge control
and rate switch) is held in a region over its partition, in the room between
the write-merge SRAM and the read-return pair. The command and write-data
distribution has a region of its own under the host command and write-data
pins, cut from the inner corners of the regions of ports 1 and 2, and the
register block takes the room west of the partition row, next to its pins.
Every path between a slice and these units is registered at both ends
(section 6.1), so the longest crossing, about 480 um from port 3 to the
register block, has a whole cycle and is repeated. The regions hold the
logic through legal placement and are released before the clock tree. A
register's unit follows from its name, and a gate takes the unit of the
cells that read its output where two thirds of them agree. The boxes and
the runs that set them are in the run record of the regions (runs top-17 to
top-27).

In release 1.2 the RTL had one-cycle paths between every slice and the
shared units, placement was free, and every unit settled toward the centre,
between the ports that it serves. Its register block region held no cell,
because the scan swap replaced the flops after the region took them.

The pins of each edge are listed below.

=======  ===========================================  =====
Edge     Pins                                         Count
=======  ===========================================  =====
North    ``host_*``, ``clk_core`` and ``rst_core_n``  753
         at the centre, each port's read-return
         pins above its SRAMs
South    ``memp_*`` over partition p, ``rst_memp_n``  1,990
         over partition p, ``clk_mem_fast`` and
         ``clk_mem_slow`` at the centre
West     ``reg_*``, ``scan_*`` and ``clk_scan``       158
=======  ===========================================  =====

The 496 link pins of a port lie over its 118 um partition, at an average
pitch of 0.24 um, or five M5 tracks. Partitions route on M1 to M6 and the top
up to M7.

8. Power
========

The static IR drop limit of 3% per rail is shared between the levels, because
their drops add. The budget is given below.

===============  ======  ========
Level            Share   At 0.63 V
===============  ======  ========
Partition        1%      6.3 mV
Top              2%      12.6 mV
Sum              3%      18.9 mV
===============  ======  ========

For IR analysis each ``fakeregfile_128x64`` draws 2 mW and each
``fakeram_256x128`` 4 mW, which is 8 mW a port and 32 mW for the block. The
top's supply pins are its M7 straps, which the chip's upper grid feeds from
its bump sites. The sign-off analysis feeds the block over every strap pin,
so the drop in the chip's upper grid between a bump and the straps is the
chip's own, and is not part of the top's 2%.

9. Scan
=======

The block has full scan with 40 chains, as listed below. No chain crosses
from one clock tree to another, and no chain ends on a synchronizer's first
stage.

============  ============================  ======================================
Level         Chains                        Scan flops (estimate)
============  ============================  ======================================
Partition p   8, ``scan_in[8p+7:8p]``       about 5,400, about 675 a chain,
                                            split between the core and port trees
                                            by their flop counts
Top           8, ``scan_in[39:32]``         the top's own flops
============  ============================  ======================================

Only two kinds of flop stay off the chains: the port-clock mux enable flops,
and the two flops of each reset synchronizer in each domain. The rate-switch
simulation covers the first kind, and the reset checks cover the second.

Both ends of every chain pass an AND gate with ``scan_mode``, so that in the
functional modes a scan input reaches no flop and a scan output carries a
constant. The gates stand in a wrapper of each level, and the chains are
stitched between them. Without them the functional modes time every scan pin
against its 1 ns bound, and the top's routes from the west edge to the
partitions' chains (up to about 600 um) missed it by up to 434 ps in flat
timing. In ``shift`` the gates pass the chains, and the pins keep the
tester's 40% of the scan period.

``scan_en`` and ``scan_mode`` are constant under case analysis in every mode,
so timing repair never buffers them. Each is given a buffer tree after the
chains are stitched: its loads are grouped by place, 16 to a buffer, level by
level, every wire longer than 80 um gets repeaters, and the tree is held as
built. The first level uses BUFx4 and the levels above it BUFx12f, because
their loads spread over up to a partition's width (57 fF on one such net of
the top). The final stage frees both ports and checks the slew of every tree
pin at SS and at FF against the kit's 320 ps limit less the 20% slew margin
of repair (256 ps). The route from each scan pin to its chain end gets
repeaters every 80 um too, held as built, because the partitions' timing
views serve every mode and keep the arcs of the scan inputs, which hid a
slow route from repair (1.3 ns from the west edge to ``u_port3`` in run
top-12).

10. Verification
================

10.1 Reference model and testbench
----------------------------------

A SystemVerilog reference model of the data path is written before the RTL.
It holds the code, the CRC and the ordering rules, and it reproduces the
vectors of section 2.2. The self-checking top-level testbench is
written from the specifications by an engineer other than the RTL's author.
It models the four PHYs with channel skew, CRC faults, dead channels and
symbol errors, and it selects a run with ``+test=NAME``. The sign-off
command allows twelve runs, all of them in use, so related cases share a run. Ports 2 and 3 run
at the slow rate in most runs, and the workload runs at the fast rate. The
runs are listed below.

==================  ===========================================================
Run                 Cases
==================  ===========================================================
``workload``        sustained mixed traffic on all ports, reports
                    ``FIGURE line_drain_cycles N`` (must be 16) and gives the
                    activity for power
``symbol``          symbol errors within and beyond the code's correction, with
                    and without a mark
``crc``             CRC faults on reads (retry and mark), the retry limit, a
                    mark set in the middle of a failing frame, a write
                    acknowledge with a failing channel, a write lost past the
                    retry limit
``channels``        skew at the window, a late channel beyond it, a dead
                    channel, a dead marked channel with reads and writes going
                    on, a lost start flag, and a mark cleared while its channel
                    is misaligned
``scrub``           scrub of an uncorrectable line, poison from a partial write
                    over one, scrub against pending and newly accepted writes,
                    with reads after each
``partial``         partial writes of each byte-enable class back to back with
                    reads, and younger partial writes against an older command's
                    slot
``core_reset``      ``rst_core_n`` alone in mid-traffic with reads and writes in
                    flight, then a command in the first cycle of
                    ``host_cmd_ready``
``link_reset``      ``rst_memp_n`` alone in mid-traffic, stale answers in the
                    quiet time, then an access in the first cycle after it
                    ends, and the first command sent within 288 port cycles
                    of the release (section 4.3)
``rate``            one port's rate switched under traffic on all ports (the
                    Cardwell-RAIM requirements, section 9)
``registers``       reset values, W1C and counter behaviour, and a register
                    access in the first cycle after reset
``ordering``        every counterexample case of the ordering models
``scan_mode``       ``scan_mode`` high with ``scan_en`` low on ``clk_scan``:
                    register access, reads, full and partial writes, a core
                    reset and a link reset acting through the bypassed
                    synchronizers, and functional mode again afterwards
==================  ===========================================================

A line decoded with a marked channel is reported corrected when a rebuilt
symbol differs from the one received, and good otherwise. A dead marked
channel delivers zeros, so its lines are normally reported corrected.

10.2 Surviving mutants
----------------------

The runs above catch all but six of the mutants that the sign-off command
draws. In runs ``so_port_mut0`` and ``so_top_mut0`` (commit 8a383cb) the
partition caught 27 of 30 mutants over all modules and 19 of 20 in control
logic, and the top 28 of 30 and 20 of 20. Each survivor was traced to what it
changes and to whether any input sequence from reset shows it at an output, in
any cycle. Five change no output, one of them only while every reset reaches
both sides of its crossing, and the sixth only moves the restart of a port
after a switch to the fast clock, so no run was added for them. The six are
listed below. The sign-off runs of release 1.2 (so-port-8 and so-top-6, on
the RTL with the new clock-mux cells) left the same six, with the top's two
numbered 17 and 23 (in parentheses).

=============  ============================================  ======================
Mutant         Change                                        Answer
=============  ============================================  ======================
Partition 5    ``pop_taken`` of ``u_write_tags`` ignores     equivalent while each
               ``count``, so an acknowledge may pop the      reset acts on both
               empty queue                                   sides of the crossing
Partition 18   ``u_port_clock_mux.u_fast_hold`` clocked on   caught by
               the rising edge of ``clk_mem_fast``           ``check-rate-switch``
Partition 28   ``scan_mode`` held low at ``u_out_gate`` of   equivalent
               chain 2 in ``u_scan_ends``
Partition 94   reset value of ``u_rate_control.switching``   equivalent
               inverted (control logic)
Top 16 (17)    ``wr_valid`` of ``g_slice[1].u_write_merge``  equivalent
               cleared at 17 beats, ``sending`` still at 16
Top 22 (23)    ``cfg_hold_mark`` of ``g_slice[2]`` low in    equivalent
               ``RATE_SET``
=============  ============================================  ======================

Partition 5. The link side forwards a write acknowledge only while
``writes_open`` is not zero and ``writes_flushed`` is zero. Both counters move
together for flushed and stale writes, so the forwarded acknowledges never
outnumber the writes sent since the last reset, and each of those pushed its
tag before its command entered the crossing. An acknowledge therefore never
meets an empty queue. If one did, the partition would already have raised
``wack_valid`` with no write behind it, an error of the unchanged design that
needs a reset acting on one side of the acknowledge crossing only.

Partition 18. At zero delay the fast enable falls together with a rising edge
at each switch to the slow clock, which gives a high phase of 0 ps at the mux
output, and it rises half a cycle early at each switch back, so the port clock
restarts one fast cycle early. The testbench sees only the earlier restart. In
the ``rate`` run the first command after port 1 returns to fast leaves at
1660.762 ns in place of 1662.012 ns, and the interface sets no time for it. With
the mutation applied by hand to a copy of commit 8a383cb, ``make
check-rate-switch`` fails with a high phase of 0 ps at port 1's mux output at
each of the four switches to slow, and the assertion ``fast_second_stage`` fires
at each of them. The same check passes on the unchanged RTL (shortest phase
625 ps, 1,688 lines).

Partition 28. The gate's other input is ``chain_out``, which the RTL ties to 0
until the chains are stitched, so ``scan_out[2]`` is 0 either way. The sign-off
proof cuts out kit cells and cannot see the tie.

Partition 94. In the first cycle after a link reset, ``switching`` at 1 copies
``mem_rate`` into ``select_slow``. Both registers were reset on the same edges,
``mem_rate`` to 0, the reset value of ``select_slow``, so no register differs
from the second cycle on.

Top 16. The constant 16 becomes 17 only in the condition that clears
``wr_valid``. With 16 beats counted, ``send_read`` is low, so ``wr_valid``
falls either way, and ``next_beats`` never reaches 17, because ``wr_valid`` is
low whenever ``sent_beats`` is 16 and ``send_start`` clears both. With the
condition of ``sending`` changed as well, the ``workload`` run hangs.

Top 22. Marking acts on a read's CRC failure or late channel, which comes
before the line verdict that pops the read tag, or on a failing acknowledge,
one cycle after the write tag pops. ``RATE_DRAIN`` waits until ``link_idle``,
which follows the empty tag queues by a cycle, has held for four cycles, so
nothing that can mark arrives by ``RATE_SET``. After the drain the partition
takes only late beats of a channel that owed the last answer, and that channel
is marked or being realigned, so it neither pops a codeword nor counts as
late. A copy of the testbench switched port 1 25 times while a channel 30 or
140 cycles late was still delivering its line, some with its mark just
cleared, and no marking input rose after ``RATE_DRAIN`` in any of them. At
each of these switches the far end model reported ``memp_rate`` changing while
the late channel was still sending, a case that no run of section 10.1
covers.

Built with the mutations of 5, 16, 22, 28 and 94 together, the testbench gives
the same outputs as the unchanged RTL in every cycle of all twelve runs, also
with far ends that send acknowledges for no write.

The sign-off run of the bench and mutant checks on the release 1.3 RTL drew
a new sample. The top caught 28 of 30 mutants over all modules and 19 of 20
in control logic. Its three survivors are listed below, and none of them
changes an output.

=============  ============================================  ======================
Mutant         Change                                        Answer
=============  ============================================  ======================
Top 23         ``cfg_hold_mark`` of ``g_slice[2]`` low in    equivalent, as Top 22
               ``RATE_SET``                                  above
Top 29         ``test_enable`` of the Forney stage's clock   equivalent
               gate in ``u_port1.u_decoder`` stuck at 1
Top 95         ``entry_free_any`` of ``g_slice[2].u_order``  equivalent
               stuck at 1 in ``reserve_free`` (control
               logic)
=============  ============================================  ======================

Top 23. Release 1.3 adds arrival registers for the rate request inside the
rate switch, but its drain, hold and set states are unchanged, and so is the
answer for Top 22.

Top 29. With its test enable at 1 the gate passes every clock edge, so the
Forney stage also loads its data registers in cycles without a codeword. Its
valid flag is an ungated register, and the one-error locator behind it loads
only with that flag, so the extra loads reach no output and cost only clock
power.

Top 95. The scrub queues a read only when ``reserve_free`` is high, and the
other terms of that condition say that the scrub holds no slot, no entry and
no log place. Every busy entry is then a host write's. The host holds at most
15 entries, because its count starts at ``HOST_ENTRIES`` and returns only
freed entries (section 6.4), so one of the 16 entries is always free when
the other terms hold, and the term changes nothing. ``slot_free_any`` in the
same condition is redundant for the same reason, with 7 of 8 slots.

The sign-off runs of release 1.4 (so-port-14 and so-top-12), on the RTL of
the link-reset and pop-control repairs, drew a new sample at both levels. Four mutants
survived in the partition and five in the top. Four of them were answered
before (Partition 6 is the earlier Partition 5), and each of the five new
ones is caught by a test of the partition's unit testbench, run by ``make
check-mutants``. The top's
mutants of partition logic act on one instance (``u_port0`` or
``u_port3``), so each was applied by hand to that channel in a copy of the
partition RTL. Every test fails on its copy and passes on the unchanged RTL
with seeds 1 to 4. The tests run at the testbench's ``ALIGN_DEPTH`` of 6,
because ``rejoin_skew`` needs skew that the built depth of 4 does not absorb.
The survivors are listed below.

=============  ============================================  ==========================
Mutant         Change                                        Answer
=============  ============================================  ==========================
Partition 6    ``pop_taken`` of ``u_write_tags`` ignores     equivalent while each
               ``count``, as Partition 5 above               reset acts on both sides
                                                             of the crossing
Partition 18   ``u_port_clock_mux.u_fast_hold`` clocked on   caught by
               the rising edge of ``clk_mem_fast``           ``check-rate-switch``
Partition 26   core-reset term of the mux select inverted,   caught by
               so a link reset alone moves the select at     ``check-switch-reset``
               once
Partition 28   ``scan_mode`` held low at ``u_out_gate`` of   equivalent
               chain 2 in ``u_scan_ends``
Top 17         ``stale`` in ``u_port0.u_pop_control`` set    caught by
               for a start of the answer being popped, not   ``check-rejoin-skew``
               for an older one
Top 27         bit 2 of the answer number of channel 0 in    caught by
               ``u_port3`` stuck at 1 after the CRC check    ``check-rejoin-number``
Top 95         ``entry_free_any`` of ``g_slice[2].u_order``  equivalent, as Top 95
               stuck at 1 in ``reserve_free`` (control       above
               logic)
Top 96         ``lost[2]`` of ``u_port0.u_link_receive``     caught by
               stuck at 1 in ``owing``, so channel 2 never   ``check-port-skew``
               owes an answer (control logic)
Top 98         ``write_ptr[3]`` of                           caught by
               ``u_port0.u_wack_crossing`` held at 0 in its  ``check-write-ack-burst``
               increment (control logic)
=============  ============================================  ==========================

Partition 26. The term keeps the select at slow through a link reset alone
until the rate control moves it (section 4.3). Inverted, it gives
``select_slow && port_rst_n`` while the core is out of reset, which is the
gate that the link-reset repair replaced, so the select falls as soon as the
reset is asserted, in whatever phase the mux is. The mux stays glitch-free,
and with a reset of 40 core cycles no output of the partition changes. With
a reset of three cycles the port is ready again 326 core cycles after the
release in place of 329. The ``switch_reset`` test asserts such a reset
0.3 ns after the select moves to slow. On the mutant it fails with the
select back at fast 0.000 ns into the reset, before the slow enable is up.
``check-rate-link-reset-mux`` also fails on it, on the assertion
``switch_finished``.

Top 17. The term drops a rejoining channel's line start that belongs to an
older answer than the one the aligned channels pop. Inverted, it drops a
start of that same answer unless the start began it, so a start that waits
for the pop is lost and the line pops with the channel erased. This needs a
start one or more beats behind the leading channels while an aligned channel
is still missing, which no earlier test made. ``rejoin_skew`` has each
channel rejoin one beat behind the leaders, with the next channel two beats
out. On the mutant every one of these reads is reported corrected instead of
good ("channel 0 rejoining one beat behind: verdict 1"). ``check-late-rejoin``,
which makes stale starts, passes on the mutant.

Top 27. Answer numbers matter only to a channel that rejoins. With bit 2
stuck at 1, channel 0 never matches an answer whose bit 2 is 0, so it does
not rejoin on such a line. The ``slow`` test rejoins channel 0 once and
passes on the mutant. ``rejoin_number`` has each channel rejoin six times,
three answers apart, so that every bit of the number is seen both low and
high at a rejoin, and then makes the channel late to show that it is in
step. On the mutant channel 0 is out of step after a rejoin, so its late
answer is neither retried nor marked ("channel 0 beyond the window, so in
step before: 0 retries, verdict 1, mark 7"). ``rejoin_skew`` also fails on
it.

Top 96. Channel 2 never owes an answer, so its line start behind the other
channels opens an answer of its own. Each extra answer counts a read as
answered, so the count of open reads runs out early and a later line start
is dropped. The partition's existing ``skew`` test, with channels 0 and 2
two beats late, fails on it ("skew at the window: read 7 has verdict 3"),
and so do ``slow``, ``late_line``, ``mark_move`` and ``late_rejoin``.

Top 98. The write pointer of the 8-entry acknowledge crossing drops back
after the ninth write, while its Gray copy takes the right value once more
and then follows the wrong one. From the tenth acknowledge after a reset the
core side sees entries that were never written and forwards acknowledges for
no write. Ten acknowledges without a reset between them are enough:
``wack_burst`` (``check-write-ack-burst``), ``write_fault`` and ``poison``
fail with "write acknowledge for tag 0, which has no write waiting" and on
the crossing's assertion ``write_needs_room``.

The sign-off run of release 1.4.1 (so-port-15), on the RTL of the second
round of repairs, drew a new sample in the partition, and the run of
release 1.4.2 (so-port-16) drew the same one. Each caught 26 of 30 mutants
over all modules and 19 of 20 in control logic, with the five survivors
below. Three of them were answered before (Partition 7 is the earlier
Partition 5), and each of the other two is caught by a test that runs in
CI. Each of those was applied by hand to a copy of the RTL of release
1.4.2, and each test fails on its copy and passes on the unchanged RTL.

=============  ============================================  ==========================
Mutant         Change                                        Answer
=============  ============================================  ==========================
Partition 3    ``with_newest`` of ``u_link_receive`` stuck   caught by
               at 1, so a start counts as in step at any     ``check-late-one``
               distance from the newest answer's leading
               start
Partition 7    ``pop_taken`` of ``u_write_tags`` ignores     equivalent while each
               ``count``, as Partition 5 above               reset acts on both sides
                                                             of the crossing
Partition 18   ``u_port_clock_mux.u_fast_hold`` clocked on   caught by
               the rising edge of ``clk_mem_fast``           ``check-rate-switch``
Partition 28   ``scan_mode`` held low at ``u_out_gate`` of   equivalent
               chain 2 in ``u_scan_ends``
Partition 107  ``stage1`` of ``u_core_link_reset``           caught by
               inverted, so the core side sees the link      ``check-core-reset-slow``
               reset as held (control logic)                 and
                                                             ``check-rate-both-resets``
=============  ============================================  ==========================

Partition 3. At the built depth the skew window is empty, so only a start
in the cycle of a new answer's leading start is in step. Stuck at 1, the
term marks in step every start of a channel that owes older answers besides
the newest, whenever it comes. ``late_one`` makes channel 2 late by one
answer and one beat past the window in back-to-back answers, after its mark
is cleared. On the RTL each of its starts is numbered with its own answer
and dropped, and every line decodes with channel 2 erased. On the mutant
its starts are numbered in step and join the next answer's line on trial.
With no other channel erased the trial channel is erased as well, so the
verdicts are the same, and ``late_one`` counts the starts numbered in step
at the link side instead: on the mutant it fails with "7 starts of channel
2 numbered in step, one beat past the window".

Partition 107. Once ``rst_memp_n`` is released, the synchronizer's output
stays low, so the rate control takes a core reset alone for both resets
held. After 16 core cycles it holds the select at the fast clock and moves
the port clock of a slow port, which a core reset must never do (design
review R14). ``check-core-reset-slow`` holds the core reset with port 2
slow. On the mutant ``select_held_low`` fires and port 2's clock has a
phase of 2,876 ps. ``check-rate-both-resets`` fails on ``select_held_low``
as well.

The top's runs of release 1.4.1 (so-top-13) and release 1.4.2 (so-top-14)
left the same five survivors as so-top-12: Top 17 (numbered 18 in
so-top-14), 27, 95, 96 and 98. The tests that catch Top 17, 27 and 96
(``check-rejoin-skew``, ``check-rejoin-number`` and ``check-port-skew``)
were run again on each mutant, applied by hand to a copy of the RTL of
release 1.4.2, and fail on it. Top 98 lies in the
acknowledge crossing and Top 95 in the ordering unit, which the release
does not change.

The runs of release 1.4.3, on the RTL of the fourth round of repairs, drew
a new sample at both levels. The partition's sign-off bench caught 25 of 30
mutants over all modules, one short of its bar (row ``raim_port:mutants:all``
of the pending list), and 18 of 20 in control logic. The top's caught 27 of
30 and 16 of 20. The survivors that the earlier samples did not have, and
the earlier ones whose module the release changes, are listed below. Each
was applied by hand to a copy of the RTL of release 1.4.3, and each test
fails on its copy with seeds 1 to 4 and passes on the unchanged RTL. The
other survivors are Partition 7, 18, 28 and 107 and Top 95, answered above,
whose modules the release does not change.

=============  ============================================  ==========================
Mutant         Change                                        Answer
=============  ============================================  ==========================
Partition 3    ``with_newest`` of ``u_link_receive`` stuck   caught by
               at 1, so a start counts as in step at any     ``check-late-burst-port``
               distance from the newest answer's leading     and ``check-late-one``
               start
Partition 13   ``reads_idle`` of ``u_link_state`` also set   caught by
               with eight reads open                         ``check-rejoin-leading``
Partition 109  bit 3 of the quiet count's increment of       caught by
               ``u_link_receive`` stuck at 1, so lags go     ``check-late-quiet``
               stale after about 96 port cycles (control
               logic)
Top 0          ``head_leading`` of channel 4's alignment     caught by
               buffer in ``u_port2`` stuck at 0              ``check-rejoin-leading``
Top 18         ``stale`` in ``u_port0.u_pop_control`` set    caught by
               for a start of the answer being popped, as    ``check-rejoin-skew``
               Top 17 above
Top 27         bit 2 of the answer number of channel 0 in    caught by
               ``u_port3`` stuck at 1, as above              ``check-rejoin-number``
Top 90         bit 1 of the silence count's increment of     caught by
               channel 1 in ``u_port2`` stuck at 0, so the   ``check-lost-return``
               channel is never lost (control logic)
Top 96         ``lost[2]`` of ``u_port0.u_link_receive``     caught by
               stuck at 1 in ``owing``, as above             ``check-port-skew``
Top 98         ``write_ptr[3]`` of                           caught by
               ``u_port0.u_wack_crossing`` held at 0, as     ``check-write-ack-burst``
               above
=============  ============================================  ==========================

Partition 3. On the mutant a late channel's line that comes alone is taken
as on time, so the channel is never held late, and its starts in step with
later answers are numbered in step. ``late_burst`` at depth 8 counts them
("1 starts of channel 0 numbered in step, not 6"), and so does ``late_one``.

Partition 13. The link side takes a start on a channel that owes nothing
for a stray line only while no read is open. On the mutant it does so with
eight reads open as well, and that answer's line is dropped. The sign-off
bench never has eight reads open when an answer starts. ``rejoin_leading``
keeps more reads open at the partition's pins and fails ("reads after
channel 0 skipped an answer alone in step: read 0 has verdict 1").

Partition 109. ``late_quiet`` makes a marked channel late by 100 to 160
port cycles in one answer on a link with no other line start, then clears
the mark with a read waiting. On the mutant the lags are stale before the
late line arrives, so the line is taken for the waiting read's answer
("read waiting while channel 2 starts 100 port cycles late: read 0 has
verdict 3").

Top 0. A realigning channel frames a pop alone only with a start that began
an answer. ``rejoin_leading`` makes four channels leave step and marks the
fifth, which then sends nothing, so the four must frame that answer's pop
with their leading starts. On the mutant the line is retried ("no beats on
channel 0, the only one in step: verdict 3").

Top 90. ``lost_return`` keeps a marked channel dead for more than the
response limit under steady reads and brings it back one beat past the
window. On the mutant the channel is never lost, so that start is taken as
late and its later starts are dropped until the link is quiet ("channel 1
back after 192 port cycles of silence: read 0 has verdict 1").

10.3 Project checks
-------------------

The project's own scripts cover what the sign-off command does not measure.
Each must fail when it cannot run, and each is seen to fail once on a bad
input before it is relied on.

=====================================  ==============================================
Check                                  Pass criterion
=====================================  ==============================================
Insertion and skew                     sections 3.4 and 3.5, per clock, mode and port,
                                       on flat timing
Flat timing                            both levels with their parasitics, setup and
                                       hold in every mode at SS and FF
Top slack outside the link pins        no failing endpoint of the top's sign-off run
                                       that is not a link pin, in any mode or corner
Link pins                              both levels flat in the sign-off timer with
                                       the sign-off parasitics, setup and hold of the
                                       link pins in every mode at SS and FF
Read latency                           ``DECODER_LATENCY`` + 3 cycles, at most 14
Floorplan                              outline, aspect, 62% partition utilization
                                       (or, once the die is frozen, its size),
                                       channels of at most 8 um, pin edges, macro
                                       orientation, routing layers
SLVT share                             at most 35% of cells at each level
Scan shift simulation                  a pattern flushed through every one of the 40
                                       chains
Four-state reset simulation            no control output unknown after each reset
Rate-switch simulation                 no pulse under 625 ps at any port-clock mux
                                       output, no data error on any port
=====================================  ==============================================

10.4 Sign-off
-------------

Each level signs off alone with the installed sign-off command, in all three
modes on one routed layout, and the flat timing check then reads both levels
together. The figures for skew, insertion delay and latency are recorded for
each mode.
