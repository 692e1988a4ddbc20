==============================================
Link power-up in the timed rate-switch runs
==============================================

1. What was run
===============

The timed rate-switch runs of release 1.1 were repeated on a copy of the
release layout (``build/raim_top`` and ``build/raim_port`` of commit
263fc8b) with the bench of commit 8a383cb, then with the bench and
documents of this record. The command was that of ``rate_switch_sdf.rst``,
one corner on two cores at a time. The RTL rate switch, the four-state
reset run and the read-latency run, which share the far-end model, ran
beside them.

Besides the phase errors that ``signoff/pending`` lists, the SS run
reported one more error on each far end::

    ERROR 7.488 ns: far end 0: link active during its reset
    ERROR 7.488 ns: far end 1: link active during its reset
    ...

The FF run of the same bench reported none.

2. Cause
========

The far end allowed four cycles of its own clock after power-up, as it
does after a later link reset, and the port clock had not started by its
fifth cycle. A probe bound into the bench for one run at each corner
printed the mux enable flops of port 0, the mux output and the link pins.
The events are listed below, in ns, with the memory clocks' edges counted
at the pins.

==========================================  ============  ============  ============
Event                                       RTL           SS            FF
==========================================  ============  ============  ============
Rate select low (reset synchronizer)        0.000         0.262         0.120
Slow enable low, slow falling edge 2        4.104         4.676         4.402
Fast falling edge 3 at the first fast flop  4.180         4.649         4.435
Fast enable high, fast falling edge         5.430 (4th)   7.198 (5th)   5.711 (4th)
First rising edge at the mux output         6.055         7.774         6.328
Fast rising edge that starts it             5th           6th           5th
Link outputs low at the pins                1.055         8.228-8.477   6.659
Far-end cycle that first sees them          1             6             5
==========================================  ============  ============  ============

At SS the third falling edge of ``clk_mem_fast`` reached the first fast
flop 27 ps before the slow enable fell, so the fast enable came one fast
cycle later. At FF the same edge came 33 ps after it and was taken. Both
memory clocks reach the enable flops within 7 ps of each other (420 and
425 ps at SS, 241 and 244 ps at FF, rising). The RTL flops take their
synchronous reset on the first edge of the unknown port clock, so the RTL
run shows the link low from the first fast edge.

The worst case that the design guarantees is derived in the specification,
section 4.4. With the 1 ns bound on the path from the slow enable to the
first fast flop, the port clock starts at the latest with the seventh
rising edge of ``clk_mem_fast``. The layout's path takes about 0.1 ns,
which gives the sixth at worst, as seen at SS.

3. Fix
======

The figure is now part of the interface. The interface specification,
section 8.3, states that the link outputs of a port are defined and quiet
from the seventh rising edge of ``clk_mem_fast`` after power-up, and lists
their values. The far end takes its power-up allowance from that figure.
From its seventh cycle on it checks that every link output but
``memp_tx_data`` is low, which is more than the old rule checked, and it
reports the cycle from which its link was quiet. A link reset asserted
later keeps the old rule. The bench also prints its errors by source, and
the timed run shows that line beside its verdict. The integration notes
asked for ``clk_mem_slow`` at power-up only for ports that run slow.
Without it no port clock starts, so they now ask for both memory clocks.

No RTL changed.

4. Results
==========

The verdict lines before and after are listed below. Every error left at
SS and FF is a phase under 625 ps, as the new line shows::

    FIGURE errors: bench 0, host 0, far ends 0, mux outputs 57046 (phases under 625 ps 57046, others 0)
    check-rate-switch-sdf-ss: FAIL (RATE SWITCH FAIL: 57046 errors, 1671 lines checked, shortest phase 550 ps, ...)

==================================  =================================  =================================
Check                               Before                             After
==================================  =================================  =================================
Rate switch, RTL                    PASS, 1,688 lines, 625 ps          PASS, 1,688 lines, 625 ps
Four-state reset                    PASS, 43 outputs                   PASS, 43 outputs
Read latency                        not run                            PASS, 9 cycles
Rate switch with SDF delays, SS     FAIL, 57,050 errors (4 far end)    FAIL, 57,046 errors, all phases
Rate switch with SDF delays, FF     FAIL, 57,127 errors, none at a     FAIL, 57,127 errors, all phases
                                    far end
Far-end cycle of a quiet link, SS   not reported                       6 on every port
Far-end cycle of a quiet link, FF   not reported                       5 on every port
==================================  =================================  =================================

5. Seen failing
===============

With ``+fault=power_up_active`` the bench drives ``mem2_cmd_valid`` high
from 20.0 to 22.5 ns, in the power-up reset after the allowance. The RTL
run and the SS run each fail with two far-end errors and nothing else
beside the phases::

    ERROR 21.238 ns: far end 2: link not quiet in cycle 16 of the power-up reset: ... cmd_valid 1 ...
    ERROR 22.488 ns: far end 2: link not quiet in cycle 17 of the power-up reset: ... cmd_valid 1 ...
    FIGURE errors: bench 0, host 0, far ends 2, mux outputs 57636 (phases under 625 ps 57636, others 0)

The SS run before the fix is the case of a shortened allowance. It failed
at the far end's fifth cycle, one cycle before its link was quiet.

6. Not checked
==============

* The bench starts every clock at a fixed phase, so neither corner reached
  the seventh edge. Other phases and ``-initreg random`` were not run.
* The sign-off testbench's PHY model keeps its own power-up rule. It
  compares the link outputs as two-state values and so does not catch an
  unknown output.
* Only the power-up reset is covered. A link reset asserted later, with the
  port on the slow clock, still uses the far end's rule of silence from
  its fifth cycle, and the interface states no figure for it.
