====================================================
Port margins of the top's last repair (top-29, top-30)
====================================================

Run top-28 (working-tree build of commit ``783d3c2``) failed two checks by
small amounts. The sign-off electrical check found two pins over the slew
limit at SS, and the flat timing check missed setup on two host read-return
outputs and hold on one host input. Both runs below start from top-28's
ECO database and redo only the input hold stage and the finish, so that
placement, clock tree and routing stay as they were.

1. Failures of top-28
=====================

The sign-off electrical check read::

  fail slew/fast/SS: 2 pins over; worst _46616_/B1 0.3361 ns (at most 0.32), load_slew119508/Y 0.3316 ns (at most 0.32)

The net is 75 um long and is driven by a delay cell (``HB1xp67``) that the
repair had used as a repeater. The layout tool read 309.8 ps at the same
pin, so sign-off's extraction gives this net about 8% more slew. No other
pin of the top is above 288 ps in the layout tool's reading.

Flat timing read these ends (mode fast)::

  setup  -12.4 ps  SS  g_slice[2].u_read_return.host_data[106] -> host_rd2_data[106]
  setup   -7.6 ps  SS  g_slice[1].u_read_return.host_data[91]  -> host_rd1_data[91]
  hold    -1.2 ps  FF  host_wr_valid -> u_host_wr.beat[3]

The top alone passes the same output paths with 47.3 and 61.9 ps. The
difference is the reference register of the port budget. The top's own
reference is one of its registers, whose clock path shares most of the tree
with the launching register, which earns 53 to 63 ps of reconvergence
credit. Flat timing takes the reference among the partitions' registers,
which share only the clock root, so the credit is lost. Both paths also
carry a delay cell used as a repeater (38.9 and 87.5 ps at SS).

On the input, the top alone reads 26.0 ps of hold at FF. The flat
reference of ``clk_core`` lies 27.2 ps earlier (316.6 against 343.8 ps),
because the partitions' core-clock registers are clocked ahead of the
top's. The path's setup slack at SS is 59.8 ps, under the 80 ps of setup
room that an input hold pad needs, so the stage gave it no pad.

2. Changes
==========

The input hold stage (``flow/input_hold.tcl``) gains three steps, each
switched on by the level's settings in ``flow/raim_top/port_hold.tcl``:

- Inputs captured by ``clk_core`` keep 40 ps of hold in place of 25. A path
  that a pad cannot serve for want of setup room gets larger hold cells,
  each kept while the setup slack through it stays above the setup margin.
- Paths to output pins are timed without the reconvergence credit. Each
  repeater on a path under the setup margin gets one size up (a delay cell
  becomes a buffer), kept while the hold slack through it stays above the
  output hold margin.
- The driver of every pin above 90% of the slew limit gets one size up.

The partition sets none of these, so its layout is unchanged.

3. Results
==========

Run top-29 had the output and slew steps and the 40 ps input margin. The
pads were the same as in top-28 (314, 103 and 12 in three rounds), because
no short path had the setup room for one, so the hold miss stayed. Run
top-30 added the larger hold cells (22 cells grown).

The stage log of top-30 reads::

  Hold cells made larger on input paths still short of the margin: 22
  Output path to host_rd2_data[106]: setup slack -5.4 ps without the credit, 31.8 ps after
  Output path to host_rd1_data[91]: setup slack -0.3 ps without the credit, 51.9 ps after
  Repeaters made stronger on output paths: 9
  Slew at _46616_/B1: 309.7 ps, driver load_slew119508 now BUFx2_ASAP7_75t_SL
  Drivers made stronger for slew over 288 ps: 1, left: 0

The figures before and after are listed in the table below.

======================================  ==============  ==============  ==============
Check                                   top-28          top-29          top-30
======================================  ==============  ==============  ==============
Flat setup, SS (fast and slow modes)    -12.4 ps        +25.0 ps        +25.0 ps
Flat hold, FF (functional modes)        -1.2 ps         -1.2 ps         +5.1 ps
Flat hold, FF (shift)                   +4.6 ps         +4.6 ps         +8.3 ps
Sign-off electrical                     fail (2 pins)   pass            pass
Hold cells, repeaters                   10,013, 7,853   10,013, 7,853   10,013, 7,853
======================================  ==============  ==============  ==============

Sign-off of the electrical and slack items passed the electrical check (19
of 19 items) on top-29 and top-30 and left slack open on the ``tool:`` rows
only. On top-30 the structure and equivalence checks passed as well. The
cell counts do not move, because the steps change cells' sizes and add
none. The release run from a clean checkout is the sign-off of top-30's
flow.

4. Power recovery at global route (top-31)
==========================================

The sign-off power run of top-28 puts 1.07 mW of the top's 11.99 mW in
3,214 repeaters of the two largest buffer sizes (``BUFx16f`` and
``BUFx12f``), most of them driving nets of 12 to 25 fF. The setup repair on
placement estimates sized them up (25,535 cells up at placement), and the
later repairs kept them. Run top-31 added the layout tool's power recovery
after the repair on global routes, with the setup margin of 30 ps, and
redid the top from that stage.

The layout tool took the recovery back itself (its message is quoted in
the tool notes). The recovered design read a worst slack of 14.6 ps and a
total of -1,104.9 ps under the margin, against 16.7 ps and none before, so
the tool restored the database, and the step was not kept in the flow. Giving power
the slack of the slice crossings needs a margin that the link-output budgets
of the repair do not take up, which is left open. The input hold stage of
top-31 then stopped on a repeater with a don't-touch mark
(``wire138714``) on an output path, which the output step had
tried to resize; the step now passes over such cells. Runs top-28 and
top-30 had no such cell on a short output path.

5. Repeaters sized for power (top-32, top-33)
=============================================

The repeaters that the repair on placement estimates made large stay large
to the end, although most of them drive nets of 12 to 25 fF with output
slews under 35 ps. The input hold stage now sizes each repeater of
``BUFx6f`` or larger down one step at a time, and keeps a step while the
setup slack through the cell stays above the setup margin (30 ps at the
top), the slew at its loads under the repair's slew margin (256 ps) and the
hold slack at its driver where it was. The cells keep their places, since
every smaller buffer fits in the larger one's sites, and only the nets at
their pins are routed again. Run top-32 went down to ``BUFx4f``, and run
top-33 down to ``BUFx2``. Both redo top-30's input hold stage and finish.

The figures are from the sign-off power run of the fast workload, the flat
timing check and the stage's log, and are listed below.

=====================================  ==========  ==========  ==========
Figure                                 top-28      top-32      top-33
=====================================  ==========  ==========  ==========
Repeaters sized down                   none        3,919       5,417
Cell area with taps (um2)              8,477.2     7,868.0     7,665.8
Repeaters' power (mW)                  1.710       1.227       n/a
Top's own cells (mW)                   11.997      11.491      11.344
Top with SRAMs, sign-off (mW)          67.530      67.024      66.877
Block, fast workload (mW)              125.53      125.02      124.88
Flat setup, SS (ps)                    -12.4       +23.7       +20.0
Flat hold, FF (ps)                     -1.2        +5.1        +5.1
=====================================  ==========  ==========  ==========

The block figure adds the SRAM allowance of 32 mW and the partition of
so-port-9 (6.50 mW) four times to the sign-off run's total, as the census
does. The repeaters' power of top-33 was not split out. The sign-off
electrical, equivalence and power checks pass on both runs, and slack stays
open on the ``tool:`` rows only.

6. Cell moves of the repair on global routes (top-34)
=====================================================

Four slice cells lie outside their regions from the global-route stage on
(``_53604_``, ``_47391_``, ``_50363_`` and ``_47708_``, at y = 2 to 4 um in
the channels between the partitions). Run top-34 rebuilt the top with the
repair's cell moves off at that stage. The same four cells stood at the
same places, so the moves are not the cause. In the clock-repair database
the cells lie inside their regions at y = 76 to 84 um, and the repair on
global routes gave each a larger size (``INVx3`` to ``INVx6``, for
example), after which the legalizer put it 70 to 80 um south. The regions
are released before the clock tree, so nothing holds a resized cell in its
box. The change was not kept, and the four cells stay listed against the
aim.

7. Regions held again at global route (top-35 to top-37)
========================================================

The four cells of section 6 are moved by the setup repair on global routes,
which legalizes each cell that it sizes up at once. Three runs held the
regions of placement again at that stage (the boxes that global placement
wrote in ``regions.txt``, each placed cell inside a box in that box's
group), and released them before the next stage. The figures are listed
below.

======================================  ==========  ==========  ==========  ==========
Figure                                  top-33      top-35      top-36      top-37
======================================  ==========  ==========  ==========  ==========
Slice cells outside their regions       4           4           0           0
Repeaters                               7,853       n/a         8,303       8,900
Hold cells                              10,013      n/a         10,575      10,017
Block, fast workload (mW)               124.88      n/a         125.07      124.97
Flat setup, SS (ps)                     +20.0       n/a         +24.8       +13.5
Flat hold, FF (ps)                      +5.1        n/a         +6.7        +0.8
======================================  ==========  ==========  ==========  ==========

Top-35 held the regions only for the legal placement after the repair. The
four cells had already left their boxes during the repair, so none joined a
group, and nothing changed for them. Top-36 held the regions through the
repair. Every slice cell stayed in its region, but the repair, confined to
the boxes, added 450 repeaters and 560 hold cells more, and the block power
rose above the aim. Top-37 ran the repair without regions and then gave
each cell that had stood in a region before it back to that region's group
for the legal placement. Every slice cell ends inside its region, but the
cells taken back lengthen the wires that the later repairs buffer again, and
the repeater count rises above its aim of 8,653. Flat hold in shift fell to
+0.8 ps at FF.

None of the three meets more aims than top-33, which keeps the repeater and
power aims and misses the region aim by four cells, so the flow stays as in
top-33 (commit 67b7a78). The release run at commit 7264740 builds that flow.
