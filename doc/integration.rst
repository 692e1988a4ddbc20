=================================
Cardwell-RAIM integration notes
=================================

1. Block
========

Cardwell-RAIM is the RAIM data path of the memory controller, built in ASAP7
for a 1.0 GHz core clock. It joins four memory ports of five channels each to
the host, and the processor chip carries two copies. The block is hardened as
a top (``raim_top``) that holds four copies of one hardened port partition
(``raim_port``) and twelve SRAMs. Its outline is about 600 x 150 um, with the
partitions in a row along the south edge. The pins, registers and protocols
are defined in the Cardwell-RAIM interface specification, and the budgets in
the Cardwell-RAIM specification. These notes collect what the chip team needs
to place, connect and program the block.

2. Pins
=======

The pins of each edge are listed below. Positions are estimates until the
outline is fixed at RTL freeze.

=======  ==========================================  ======  =======================
Edge     Pins                                        Count   Timed against
=======  ==========================================  ======  =======================
North    ``host_cmd_*`` and ``host_wr_*`` at the     753     ``clk_core``
         centre, ``host_rdp_*`` above port p's
         SRAMs, ``clk_core`` and ``rst_core_n`` at
         the centre
South    ``memp_*`` and ``rst_memp_n`` over          1,990   port p's clock
         partition p, ``clk_mem_fast`` and
         ``clk_mem_slow`` at the centre
West     ``reg_*``, ``scan_*`` and ``clk_scan``      158     ``clk_scan`` for
                                                             ``scan_*``, no clock
                                                             for ``reg_*``
East     none                                        0
=======  ==========================================  ======  =======================

Port p's 496 link pins lie over partition p, between about x = 52 + 126p um
and x = 170 + 126p um from the west edge, at an average pitch of 0.24 um. The
PHYs abut the south edge. The block routes up to M7.

3. Clocks
=========

The clock pins and their sources are listed below.

==================  =========  ===================  ==================================
Pin                 Frequency  Source               Condition
==================  =========  ===================  ==================================
``clk_core``        1.0 GHz    chip PLL             runs whenever ``rst_core_n`` is
                                                    low or the block is in use
``clk_mem_fast``    800 MHz    PHY PLL              runs whenever any port is in use
                                                    or in link reset, high and low
                                                    phases of 625 ps each
``clk_mem_slow``    600 MHz    PHY PLL              runs whenever any port uses the
                                                    slow rate or switches to or
                                                    from it
``clk_scan``        100 MHz    tester               only with ``scan_mode`` high
==================  =========  ===================  ==================================

The memory clocks are asynchronous to ``clk_core``, and the block assumes no
phase relation between them. A port switches between them only through its
own glitch-free clock mux. The limit
of 625 ps on any port-clock pulse assumes a fast clock with a 50% duty cycle.

4. PHY obligations
==================

The PHY of port p must meet the rules of the interface specification,
section 5.4, and the pin timing of the Cardwell-RAIM specification,
section 3.3. They are summarized below.

* It takes a command when ``memp_cmd_valid`` and ``memp_cmd_ready`` are both
  high and answers reads and writes in command order, within 192 port cycles
  of taking the command.
* A read answer is one line on all five channels, 16 consecutive beats on
  each, with ``start`` on beat 0. The skew between channels must stay within
  what the alignment buffers absorb (specification, section 5.2). The built
  depth of 4 absorbs none, so the PHY delivers the five beats of a codeword
  in the same port cycle. A late channel is marked and the line retried.
* Write lines arrive on ``memp_tx_*`` no earlier than the cycle in which
  their command is taken, and the PHY pairs them with write commands in
  order. A write line that fails CRC on a channel is not stored.
* Each write is answered by one ``memp_wack_valid`` pulse, with bit c of
  ``memp_wack_ok`` high when every frame of channel c passed CRC.
* While ``rst_memp_n`` is low the far end drops every command and answer that
  it holds.
* ``memp_rate`` changes only while no command is outstanding, and the PHY
  runs its link at the rate that it shows.
* Input and output delays at the link pins are at most 40% of the port
  period (500 ps fast, 667 ps slow) and at least 0, against the port clock,
  which the PHY takes from the same source as the block.

5. Reset sequencing
===================

Every reset is active low and can be asserted and released at any time,
since each domain has its own synchronizer. The clock of a domain
must run while its reset is low. The resets are independent, and the order of
release does not matter.

At power-up, all resets are held low until the clocks are stable. Every port
then starts at the fast rate. After ``rst_core_n`` rises the block first drops
the answers to commands that were in flight on every port whose link is out
of reset. ``host_cmd_ready`` and ``reg_ack`` can therefore stay low for up to
about 215 port cycles (about 270 ns at the fast rate and 360 ns at the slow
rate), an estimate from the far end's response limit of 192 cycles, one line
and the channel skew. A core reset in operation loses
every pending write and every read in flight, and keeps each port's rate.

A link reset of port p affects that port alone. Host commands to it are still
taken up to the port's capacity, and the block sends them, together with the
unanswered commands from before the reset, 256 port cycles after
``rst_memp_n`` rises. The port returns to the fast rate, so software must
check ``RATE_STATUS`` after a link reset. ``scan_mode`` must stay low in
functional operation, because it bypasses every reset synchronizer.

6. Register programming
=======================

6.1 Rate switch
---------------

A rate switch of port p is programmed as shown below. Traffic on the port may
continue, and the other ports are not affected.

====  ========================================================================
Step  Action
====  ========================================================================
1     Read ``RATE_STATUS`` and check that bit p+4 (switch busy) is 0.
2     Write ``RATE`` with bit p set to the new rate (0 fast, 1 slow) and the
      other bits unchanged.
3     Poll ``RATE_STATUS`` until bit p+4 is 0 and bit p shows the new rate.
====  ========================================================================

The interface specification does not define a second change of bit p while
its switch is busy, so software must wait for step 3 first. Marking is held
during the switch.

6.2 Scrub
---------

Scrub is programmed as shown below. It reads a port's lines only while that
port has no host command waiting.

====  ========================================================================
Step  Action
====  ========================================================================
1     Write ``SCRUB_CTRL`` with bit 0 low to stop any scrub in progress.
2     Write ``SCRUB_LIMIT`` with the last port line address to scrub.
3     Write ``SCRUB_CTRL`` with the idle cycles between scrub reads in
      [15:8] and bit 0 high.
4     Read ``STATUS`` from time to time. Bit p+4 shows an uncorrectable line
      found by scrub on port p, and ``ERROR_ADDR`` holds its host line
      address. Write 1 to a ``STATUS`` bit to clear it.
====  ========================================================================

6.3 Marks and counters
----------------------

The block marks a channel by itself after a CRC failure, and ``MARK_p`` shows
the mark in use. After the channel has been repaired, software writes 7 to
``MARK_p``. The channel then stays erased until its alignment buffer has been
realigned on a line start. ``CRC_COUNT_p``, ``CE_COUNT_p``, ``UE_COUNT_p``
and ``RETRY_COUNT_p`` count failed frames, corrected lines, uncorrectable
lines and repeated reads of port p. They saturate at 0xFFFF.

7. Hand-off views
=================

The views below are built by ``make`` from one routed layout of each level.
The SRAM views are those of the ASAP7 kit and are not part of the hand-off.

==================  ==========================================================
View                Content
==================  ==========================================================
GDS                 layout of the partition (``build/raim_port/final.gds``),
                    and of the top with the partitions merged
                    (``build/raim_top/final.gds``); the SRAMs stay empty
LEF                 abstract of the partition with its pins and blockages on
                    M1 to M6 (``raim_port.lef``)
Liberty             timing model of the partition at SS (0.63 V, 100 C), TT
                    and FF (0.77 V, 0 C), one file a corner, each written
                    with that corner's cells alone; one model serves all
                    three modes
Netlist             routed Verilog netlist of each level (``final.v``), and
                    one with supply pins (``final.pg.v``)
SPEF                parasitics of each routed level (``final.spef``)
SDC                 constraints for each mode (``fast``, ``slow`` and
                    ``shift``) at both levels, the partition's view
                    constraints, and those that flat timing adds
==================  ==========================================================

The top's own LEF abstract and timing views are not built yet.

8. Status
=========

The partition is signed off: its whole sign-off run passes with the routed
layout of run port-11. The top is routed to GDS but not signed off; its open
items and the figures of both levels stand in the README and in
``signoff/pending``. The insertion, skew and latency figures are recorded
for each mode in the runs' records.
