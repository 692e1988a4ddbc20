=====================================================================
Outer clock routes, slice regions and the top's repair (top-38 to 42)
=====================================================================

Release 1.3 (commit ``7264740``) left three figures worse than they need
be: the timed rate switch was 1 ps shorter than in release 1.2 at both
corners (622 ps at SS, 619 ps at FF, against 623 and 620), four slice
cells stood outside their regions, and the hold-cell aim was missed. The
runs below take the first two on, each on the top alone over the
partition of release 1.3, whose layout is unchanged. Each starts from the
release build and redoes the stages from the one that changed. Figures of
the rate switch come from ``make report-clock-duty`` and ``make
check-rate-switch-sdf``, timing from ``make check-flat-timing``, cell
counts from the routed DEF (names as in the census), and power from
``signoff run signoff/raim_top.toml --only electrical,power`` (block,
fast workload, TT).

1. The outer ports' clock routes (top-38)
=========================================

In release 1.3 each memory clock runs from its trunk driver at the centre
of the south edge to four route drivers, one pair of inverters at each
partition's pin. The inner partitions' drivers sit some 70 um from the
trunk driver; the outer ones some 206 um, and the clock-net repair put a
buffer at the inner driver's place that drove the remaining 137 um of wire
to the outer first inverter. That inverter's input edge then took 106 to
134 ps at SS and 86 to 106 ps at FF, against 45 to 52 ps and 34 to 38 ps on
the inner routes, and it turned the slow edge into a longer delay of its
falling output than of its rising one (section 3 of the release 1.3
record).

A probe on the release layout, with every wire estimated from placement,
replaced each outer route's buffer by a buffer of the trunk's size, or by
two inverters of one size, at the buffer's place and half way to the
driver. The distortion at the partition pins (falling minus rising
arrival, ps) read as below. With two inverters the outer routes read as
the inner ones, whatever their size; the smallest gave the inner routes
the least extra load.

===========================  ==============  ==============  ==============
Outer route                  SS, outer       FF, outer       FF, inner
===========================  ==============  ==============  ==============
As in release 1.3            -0.9 / -0.7     +10.9 / +10.8   +3.1 / +2.9
Trunk-size buffer            +2.8 / +3.0     +12.1 / +11.9   +3.4 / +3.3
Two INVx4                    -2.1 / -1.9     +3.5 / +3.4     +3.5 / +3.3
Two INVx8                    -2.2 / -2.0     +3.5 / +3.4     +4.2 / +4.0
Two INVx11                   -2.3 / -2.1     +3.5 / +3.4     +4.9 / +4.6
===========================  ==============  ==============  ==============

The clock stage (``flow/raim_top/clock_pads.tcl``) now repeats each route
of inverter pairs with pairs of the route's own inverter, evenly, so that
no wire between two stages is longer than 75 um: two on each outer route
and none on the inner ones. The two repeaters of a pair cancel each
other's inequality, and the net repair finds nothing left to buffer.

Top-38 rebuilt the top from the clock stage. At the mux outputs, flat
duty-cycle timing and the timed rate switch read as below.

=====  ===============================  ===============================
Port   Distortion SS / FF, ps           Timed phases, high / low, ps
       release 1.3      top-38          release 1.3      top-38
=====  ===============================  ===============================
0      -2.1 / +6.9      -1.3 / +2.5     SS 624 / 626     SS 625 / 625
                                        FF 630 / 620     FF 627 / 623
1      -2.3 / +2.6      -1.7 / +2.7     SS 625 / 625     SS 624 / 626
                                        FF 628 / 622     FF 626 / 624
2      -1.6 / +2.7      -1.3 / +2.9     SS 624 / 626     SS 626 / 624
                                        FF 626 / 624     FF 626 / 624
3      -2.4 / +7.7      -1.5 / +4.1     SS 622 / 628     SS 624 / 626
                                        FF 631 / 619     FF 628 / 622
=====  ===============================  ===============================

The shortest timed phases are 624 ps at SS and 622 ps at FF, against 622
and 619 in release 1.3 and 623 and 620 in release 1.2. They stay under
625 ps, so the pending row of the timed rate switch stays open. Flat timing
passes (+9.1 ps setup at SS, +7.5 ps hold at FF).

2. Slice cells outside their regions (top-39)
=============================================

The regions are released before the clock trees. The setup repair on
global routes legalizes each cell that it sizes up at once, and where a
slice is full the nearest free row lies in the channel under the
partitions. The global-route stage now looks for slice cells outside their
slice's boxes after its repair (``flow/raim_top/region_return.tcl``), sets
each at the nearest point inside, and legalizes it in a region of its own
while every other cell is locked, so that nothing else moves.

Top-39 redid the global-route stage of release 1.3 with this step alone.
It found the four cells of release 1.3 (``_53604_``, ``_47391_``,
``_50363_``, ``_47708_``), set them back by 71.5 to 78.1 um, and the region
check passes. Flat timing missed hold in shift at FF by 3.0 ps at one end,
``host_wr_valid`` to ``u_host_wr.beat[3]``, which the top alone passes by
5.3 ps: in shift the top's host-input registers are clocked up to 65 ps
after the scan clock's mean arrival, and the path had no setup room for a
pad. The input-hold stage now gives scan-clock inputs the ports' margin
(25 ps), as core-clock inputs have theirs, so that the hold cells already
on such a path grow while setup room lasts.

3. The repair on global routes taken back (top-40, gr-1 to gr-5)
=================================================================

Top-40 joined the three changes and rebuilt the top from global routing.
Flat timing passes, every slice cell is inside its region, and the timed
rate switch reads as top-38's, but the block drew 125.19 mW (release 1.3:
124.87 mW), with 11,664 hold cells against 10,013. The global-route stage's
log shows why: its setup repair ended its own table at +16.4 ps with 817
buffers taken out and 423 put in, then timed its result in full, found it
60.6 ps short, and took all of its work back. The hold repair after it
added 7,117 hold cells, against 2,961 in release 1.3 (tool notes, section
4). Top-38 had done the same.

Five runs of the global-route stage alone, on top-40's clock-repair
database, changed one setting each:

=======  ====================================  ==================  ================
Run      Setup repair                          Kept                Hold cells added
=======  ====================================  ==================  ================
gr-1     no cell moves                         no, 60.6 ps short   7,117
gr-2     its finishing steps left out          no, 60.6 ps short   7,523
gr-3     hold repaired before it               yes, -35.1 ps       10,062
gr-4     no buffers taken out                  yes, +17.1 ps       5,840
gr-5     failing paths alone, few cells        yes, +17.4 ps       5,782
=======  ====================================  ==================  ================

The hold cells are those that the stage's hold repairs added in all; gr-3's
setup repair also took out 3,071 buffers. Taking buffers out is what fails once timed in full. Gr-4 sizes 5,948 cells
as release 1.3's repair did (2,729 smaller and 1,880 to another threshold
voltage), where gr-5 changes 112, so the top's repair on global routes now
takes out no buffers (``flow/raim_top/route_repair.tcl``). The partition
keeps the removal.

4. Registers sized up (top-41, top-42)
======================================

Top-41 rebuilt the top from global routing with the repair kept. Flat
timing passes (+19.0 ps, +3.2 ps) and the hold cells are back at 10,027,
but the block drew 125.17 mW. Against release 1.3, cell by cell, the
registers draw 0.148 mW more, the clock routes and trees 0.083 mW and the
repeaters 0.044 mW. The top's 8,762 registers are the same, but 1,242 of
them have another size or threshold voltage, most of them a larger one
(182 of the largest SLVT scan flops against 100, 465 of the largest RVT
ones against 393).

The input-hold stage now sizes each scan flop down one step at a time, for
as long as the setup slack at its data input and its output stays above
the setup margin, the slew at its loads under the repair's margin, and the
hold slack at both where it was or above the hold margin. Top-42 redid the
input-hold stage and the finish of top-41 with it: 3,190 flops got smaller
(5,077 steps), and the block draws 124.84 mW.

5. Figures
==========

================================  ===========  ==========  ==========  ==========  ==========  ==========
Figure                            Release 1.3  top-38      top-39      top-40      top-41      top-42
================================  ===========  ==========  ==========  ==========  ==========  ==========
Flat setup, SS (ps)               +20.0        +9.1        +20.9       +9.1        +19.0       +19.1
Flat hold, FF (ps)                +5.1         +7.5        -3.0        +7.5        +3.2        +4.9
Repeaters (routed DEF)            7,853        8,240       8,192       8,240       8,364       8,364
Hold cells (routed DEF)           10,013       11,664      9,991       11,664      10,027      10,027
Slice cells outside regions       4            n/a         0           0           0           0
Block power, fast (mW)            124.87       n/a         n/a         125.19      125.17      124.84
Timed phases SS / FF (ps)         622 / 619    624 / 622   n/a         624 / 622   623 / 622   n/a
Cell area with taps (um2)         7,666        n/a         n/a         7,978       7,801       7,693
================================  ===========  ==========  ==========  ==========  ==========  ==========

The repeater and hold-cell figures are counted here by name from the routed
DEF; the census counts the release 1.3 top at 7,845 repeaters. Top-42's
clock insertion and skew pass. The timed rate switch was not run on top-42,
whose clock routes are top-41's; the release run times it.

6. Not checked
==============

The runs did not redo the partition, the sign-off of either level beyond
the electrical and power checks of top-40 to top-42, the census by cause,
or the slow and shift power. The probe of section 1 read placement
estimates, not extracted wires. Top-38's, top-39's and top-40's layouts
were not kept, so their DRC markers and areas are not listed where they
were not read before the next run.
