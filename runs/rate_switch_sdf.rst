=============================================
Rate-switch simulation with routed delays
=============================================

1. What was run
===============

The rate-switch bench ran on the routed netlists of layout top-10 with
port-11 (commit 176a40a), taken from a copy of ``build/raim_top`` and
``build/raim_port``, with the delays of that layout at SS and at FF. The
delay files came from the routed databases and their extracted SPEF, one
layout session per corner for the top (the partitions as cells with their
timing views) and one for each partition instance. The top's session also
wrote the slews and loads at each instance's pins and the clock arrival
there, which that instance's session read. The SS run took the late delays
of its files and the FF run the early ones. The cell models are the kit's
RVT models with their specify blocks, copied under the LVT and SLVT names.

The command was::

    make check-rate-switch-sdf SDF_TOP_DIR=<copy>/raim_top SDF_PORT_DIR=<copy>/raim_port \
        SDF_DIR=<folder> CHECK_CPUS=13,14

A corner took 232 s (SS) and 252 s (FF) of simulation on two threads
pinned to two cores, compilation included, and 18 to 20 s before it for
its five layout sessions.

The host and far-end models run on the bench's clocks delayed by the mean
arrival at the registers, because the pin budgets count from it. That
arrival was 560 ps (core), 710 ps (fast) and 715 ps (slow) at SS, and
325, 396 and 398 ps at FF. The far ends sample and drive at 60% of the port
period after it, the edge of the 40% output budget. Without this the models
sampled the block's outputs while they changed, and reads and writes failed
on every port.

The bench switches port 1 from fast to slow and back four times while all
four ports carry reads and writes. In the first timed runs only 4 of 8
RATE writes at SS and 3 of 8 at FF found a line on port 1's link, and none
of the four switches to slow at FF did. The timed bench therefore holds a
RATE write back until a line is on the switching port's link (it waited up
to 40.5 ns). All 8 writes then found one at both corners. Every phase at
``u_clock_out/Y`` of the four port-clock muxes was timed, and a phase counts
for a switch when it overlaps, on any port, the time from the change of the
mux's rate select until its enables settle, widened by 2.5 ns.

2. Phases
=========

The shortest high and low phases at the four mux outputs are listed below,
in ps, for steady operation and for each direction of switch. Ports 0, 2
and 3 stay on the fast clock throughout.

======  ====  =============  =============  ==============  ==============
Corner  Port  Fast           Slow           Fast to slow    Slow to fast
======  ====  =============  =============  ==============  ==============
SS      0     673 / 573      none           673 / 573       673 / 573
SS      1     696 / 550      903 / 760      696 / 554       696 / 550
SS      2     695 / 551      none           695 / 551       695 / 551
SS      3     672 / 574      none           672 / 574       672 / 574
FF      0     633 / 614      none           633 / 614       633 / 614
FF      1     631 / 616      837 / 827      631 / 616       631 / 616
FF      2     634 / 613      none           634 / 613       634 / 613
FF      3     632 / 615      none           632 / 615       632 / 615
======  ====  =============  =============  ==============  ==============

No switch gave a phase shorter than the steady phases of the same port.
The low gap of a switch, while both enables are off, lasted at least
2,263 ps at SS and 2,227 ps at FF. With the mux bypassed as in the RTL
record's bad input (``+fault=mux_bypass``), the FF run shows port 1 pulses
of 310 ps (fast to slow) and 344 ps (slow to fast), all of them in the
switch windows.

The steady phases miss 625 ps on every port at both corners. The fast
clock's own phases are 625 ps, and every stage from the pin to the mux
output passes a rising edge faster than a falling one, so the high phase
grows and the low phase shrinks by the same amount. At SS the timer gives,
for port 1, 29.4 ps over the top's route to the partition pin and 45.0 ps
inside the partition, of which 32 ps come from the seven BUFx4 insertion
pads between ``u_rate_or`` and ``u_clock_out`` (4.5 ps each). Its sum of
74.4 ps puts the phases at 699 and 551 ps, against 696 and 550 ps in the
simulation. For port 0 the route adds 5.6 ps, and the timer gives 675 and
575 ps against 673 and 573 ps.

3. Data and link errors
=======================

The verdict lines were these::

    check-rate-switch-sdf-ss: FAIL (RATE SWITCH FAIL: 59134 errors, 1563 lines checked, shortest phase 550 ps, ...)
    check-rate-switch-sdf-ff: FAIL (RATE SWITCH FAIL: 57201 errors, 1691 lines checked, shortest phase 613 ps, ...)

Nearly all errors are the phase errors above, one for each low phase. The
rest are listed below.

======  ===========================================  ========================================
Corner  Error                                        Cause
======  ===========================================  ========================================
SS      Port 0: every write line (327) failed CRC    ``mem0_tx_*`` settle up to 838 ps after
        at the far end on channels 1 to 4, so its    the mean arrival, past the 750 ps that
        reads came back uncorrectable                the output budget allows
SS      All ports: link active in the fifth far-end  Start from unknown state, see below
        cycle after power-up
FF      Register read of ``ID`` gave 0x52404045      ``reg_rdata`` bits reach the pins up to
                                                     72 ps after ``reg_ack``
======  ===========================================  ========================================

Ports 1, 2 and 3 returned every line correctly at SS, and all four ports
did at FF, so no data error came from a switch. Port 1 saw no error at
either corner.

Port 0's link outputs leave the partition in time but pass six hold
buffers on the top, inserted while the top's link pins were timed against
the ideal clock edge (``signoff/pending``, raim_top:slack). The timer
shows the latest of them::

    655.7  900.2 v u_port0/mem_tx_data[63] (raim_port)
    104.1 1004.3 v hold24852/Y (HB4xp67_ASAP7_75t_R)
    ...
    115.1 1504.7 v hold45549/Y (HB4xp67_ASAP7_75t_R)
     50.3 1555.0 v output21345/Y (BUFx4_ASAP7_75t_R)

With the far ends moved to 65% of the period (``+link_sample_percent=65``)
the same writes still failed on channels 1 and 2.

The interface specification, section 6.1, has ``reg_rdata`` valid while
``reg_ack`` is high. Both come from registers of the same edge, and
nothing bounds their skew at the pins. The timer gives the last data bit
78 ps after ``reg_ack`` at FF and 128 ps after it at SS. The bench polls
``reg_ack`` every 0.37 ns, so a read goes wrong only when a poll falls in
that gap, and none did at SS.

From unknown state the port-clock mux enables settle only after several
cycles of both memory clocks, so the link registers see their first clock
edge late and the link is silent one far-end cycle later than the bench
allows. With every flop started at a random value instead, three ports
gave the same error. The zero-delay run does not show it.

The simulator reported timing checks only. After 50 ns every violation was
on the first flop of a synchronizer (914 at SS, 34,370 at FF).

4. Before and after
===================

The zero-delay run of ``rate_switch_netlist.rst``, on an earlier layout, and
the two timed runs are compared below.

=========================  ============  ============  ============
Figure                     Zero delay    SS            FF
=========================  ============  ============  ============
Lines checked              1,684         1,563         1,691
Shortest fast phase (ps)   625           550           613
Shortest slow phase (ps)   833           760           827
Ports with data errors     0             1 (port 0)    0
Register read errors       0             0             1
Wall time                  51 s          232 s         252 s
=========================  ============  ============  ============

5. Seen failing
===============

The check was given the bad inputs below.

==================================================  =====================================================
Bad input                                           Outcome
==================================================  =====================================================
Layout folder without a database                    fail, no rule for ``final.odb``
SPEF of the top with no wire capacitance            fail, "no net carries wire capacitance"
Partition list one instance short                   fail, "4 partition cells taken out ..., 3 expected"
Clock arrival of one instance deleted               fail, "no clock arrival"
Partition folder without ``final.v``                fail, the missing netlist named
Partition file with one instance renamed            fail, that file "not applied in full"
Partition file cut short                            fail, exit code 1, that file "not applied in full"
Wall-clock limit of 30 s                            fail, "time-out after 30 s", no verdict
``+fault=mux_bypass`` at FF                         fail, 310 ps pulses in the switch windows
==================================================  =====================================================

6. Not checked
==============

* The SRAM models have no timing. The simulator applied the
  clock-to-output delay of their views at their pins (218 ps at both
  corners, from the one corner that the views have), with no setup or hold
  check at an SRAM pin.
* The top's 1,688 wire delays that end on a partition pin were not applied
  (1.2 ps on average, 9.4 ps at most at SS).
* The delays carry no OCV derate, and the PHY clocks no jitter or duty-cycle
  error of their own.
* Only port 1 switched, with seed 1, at SS and FF. The typical corner, the
  shift mode and a rate switch during a link reset were not run.
* The run is not part of CI, because CI stops before routing.
