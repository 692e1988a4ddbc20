==========================================
First routed partition: port-04 to port-11
==========================================

1. Cause and fix
================

The partition was taken from detailed placement through clock trees,
repair, routing, ECO and the finish stage, with every repair and report in
all three modes at SS and FF in one session. Eight runs decided something.

**port-04.** The tree builder made one tree behind each clock mux, with the
mux enable flops on short branches of their own sources. The first
multi-mode timing of the placed design found a 1 ns bound in shift missing
by 3.7 ns: the bound on paths into the mux enable flops started after the
4,300 ps shift input delay of the reset pins. In shift the port clock
follows ``clk_scan`` whatever the enable flops hold, so those paths are no
longer bounded in shift (constraints, commit ``9e229e0``).

**port-05.** Detailed routing left five markers, all at the memory clock
pins, which ``place_pin`` had centred on the die's edge, half outside it.
The pins are now placed inside the boundary. The same run showed that the
detailed router could not use the guides written before repair, so it now
works from the routed database alone.

**port-06.** The routed trees read 13% faster than the placement estimate
that had sized their pads (``clk_core`` 367 ps against 422 ps). A trim stage
was added that measures the routed trees and adds or removes whole pads of
about 24 ps. The 13% later proved to be the timer's own: it had kept the
placement estimates after the extraction (port-10).

**port-07.** After the finish stage 10 to 13 endpoints missed hold at FF by
up to 15 ps, all from input pins. Each reading of the constraints picks the
register nearest the mean clock arrival anew, and the ECO session had read
them before its own repair moved the trees. A stage of its own now gives
every register behind an input pin 25 ps of hold margin with delay cells,
after the last change to the trees; a path whose setup has less than 80 ps
to spare is left to the ordinary repair.

**port-08.** The first sign-off run of the routed partition (below) failed
setup by 37 ps on ``scan_in[2]`` into a link-domain chain, the delay cells
of port-07 having been put on it. That is the reason for the 80 ps rule.

**port-09.** The top's own clock route turned out longer than the
specification's estimate (section 3.4), so the partition's share was cut to
280 ps for ``clk_core`` and 500 ps for the port clock, and the split was
written down again from the measured routes of both levels.

**port-10.** The flat timing check, which reads the SPEF files, found the
partition's trees 46 ps (core) and 60 to 70 ps (port) later than the flow's
own reports. The extraction now reaches the timer through a SPEF file in
every routed stage. On the true parasitics the tree stage's counts were
right to within half a pad, and the trim added one pad ahead of the port
clock's scan mux.

**port-11.** The third whole sign-off run (on port-10) failed only one
item: the shift paths from the reset pins into the mux enable flops had no
bound. In shift the resets are now held released by case analysis. The
fourth run, on port-10 rebuilt with that change, found four pins of one
reset net at 420 ps of slew (320 ps allowed) at sign-off's slow
extraction, which the flow's nominal extraction read as met, and a
shift-only crossing entry that still named the resets. Every electrical
repair now keeps 20% of slew and 10% of capacitance in hand, and port-11
gave SIGNOFF PASS in the fifth whole run (``signoff_01.rst``).

2. Results
==========

The figures of the finished partition (port-11, run with 8 threads from the
tree of commit ``8fbd1f5``) are listed below, from ``final.scenes.txt``,
``final.area.txt`` and ``clock_shares.tcl``, with port-09's for comparison.
Slack is in ps on extracted parasitics with 5% OCV and each clock's
uncertainty.

=================  ==========  ==========  ==========  ==========
Scene              port-11     port-11     port-09     port-09
                   setup WNS   hold WNS    setup       hold
=================  ==========  ==========  ==========  ==========
fast, SS           +72.0       +19.8       +81.0       +20.4
fast, FF           +240.2      +6.4        +244.5      +3.0
slow, SS           +72.0       +19.8       +81.0       +20.4
slow, FF           +240.2      +6.4        +244.5      +3.0
shift, SS          +48.6       +19.8       +41.4       +20.4
shift, FF          +179.8      +6.4        +178.3      +3.0
=================  ==========  ==========  ==========  ==========

The port-09 columns were read on placement estimates, and port-11's on the
extracted wires.

=================================  ==============
Figure                             port-11
=================================  ==============
Standard cells, taps and fillers   35,990
aside
SLVT share                         2.7%
Utilization (cells and taps)       68.3%
``clk_core`` share, pin to         270.1 ps
registers (SS)
Port clock share (fast, slow)      499.0, 500.5 ps
``clk_scan`` share in shift        310.8 ps
Detailed-route markers, wiring     0, 0
faults
Antenna violations                 0
=================================  ==============

The repair added 1,927 hold buffers behind the trees, and the input hold
stage 487 delay cells in three rounds (410, 75 and 2).

3. Left open
============

Utilization rose from 61.9% at the floorplan to 68.3% with the trees, hold
buffers and delay cells. The routing closed without markers, so the
floorplan was left as it is.

The flow's reports of port-04 to port-09 rest on the estimates that the
timer kept, and port-10 is the first partition that the flow timed on its
extraction. Sign-off extracts on its own, so its runs were not affected.
