===============================================
Spare hold cells at the top (top-43 to top-46)
===============================================

Release 1.3.1 (commit ``72ae4c1``) holds 10,027 hold cells at the top,
against the aim of at most 4,188 (half of release 1.2's 8,377). The census
of the release (``census_1.3.1.rst``) puts 3,601 of them in the repair
behind the clock tree, 5,788 in the repair on global routes, 215 in the
routed repair and 423 among the input hold pads. Each of those repairs
pads the paths that look short at its own stage. The runs below redo the
input hold stage and the finish of the release's top over its partition;
placement, clock trees and routing up to the routed repair are those of
the release. Top-43 ran in a working tree; top-44 and top-45 were built
again from empty on a new machine, and top-44 came out with the hold cells
and layout figures that it had had in the working tree.

1. What the release's top holds
===============================

A probe on the release's top read the hold paths through the cells of the
nets with the most hold cells. The partition output ``u_port3/rd_data[53]``
reaches ``g_slice[3].u_read_return.sram_write_data[53]`` through ten hold
cells, 237 ps of delay at FF, and the path keeps 208.7 ps of hold at FF in
``fast`` and 232.7 ps in ``shift``; without them it would miss by some
30 ps at FF in ``fast``. One or two cells would serve. The link output
``mem0_tx_data[66]`` keeps 109.0 ps of hold in ``shift`` at FF through four
hold cells (130 ps); the input hold stage keeps 70 ps on paths to output
pins, since flat timing reads them up to 50 ps worse.

2. Change
=========

The input hold stage (``flow/input_hold.tcl``) gains a step that takes out
each hold cell while the worst hold slack through it, less the cell's own
shortest delay, stays at or above a margin. The slack is read in every
mode at SS and FF, and the cells are taken in the database's order, each
removal timed before the next. Cells that drive, or are driven by, a block
pin stay. Setup only gains. The top sets the margins in
``flow/raim_top/port_hold.tcl``, and the partition does not use the step.

* Top-43 took every path down to the outputs' margin, 70 ps, in the top's
  own reading.
* Top-44 kept 70 ps on paths whose worst hold path ends at a block pin and
  took paths between registers down to 40 ps, the margin of the core-clock
  inputs, which covers the 27 ps by which flat timing read a reference
  register earlier (``port_margins_01.rst``, section 1).
* Top-45 reads the block flat as well. At the start of the stage, the block
  with its routed partitions is timed on the stage's netlist and
  parasitics in each mode at SS and FF (``scripts/hold_room.tcl``, six
  sessions of the flat timer, about a minute in all), and each hold cell
  keeps the difference between the worst flat slack at its output and the
  top's own. A cell is taken out while the top's own reading keeps 10 ps
  and the flat reading, the top's own plus that difference, keeps 10 ps.
  A probe on top-44 had read the flat slack within 10 ps of the top's own
  at 6,162 of its 7,057 hold cells, 10 to 20 ps better at 485, and 50 to
  60 ps worse at 410.
* Top-46 keeps 35 ps in the top's own reading on paths from the
  partitions' pins (section 4).

3. Results
==========

The figures of each run are listed below. Flat timing is
``make check-flat-timing``; sign-off is
``signoff run signoff/raim_top.toml --only electrical,power,slack``; the
block power of the fast workload is the top's sign-off figure with the four
partitions' 6.50 mW each from so-port-12.

=================================  =============  ==========  ==========  ==========  ==========
Figure                             Release 1.3.1  top-43      top-44      top-45      top-46
=================================  =============  ==========  ==========  ==========  ==========
Hold cells taken out               n/a            2,132       2,976       5,428       4,714
Hold cells (routed DEF)            10,027         7,901       7,057       4,599       5,313
Repeaters (routed DEF)             8,364          8,364       8,364       8,364       8,364
Flat setup, SS (ps)                +19.1          +19.2       +19.1       +17.5       +17.7
Flat hold, FF, functional (ps)     +5.9           +6.0        +6.4        +6.1        +6.1
Flat hold, FF, shift (ps)          +4.9           +4.0        +4.8        +3.4        +4.2
Sign-off hold, other than the      pass           pass        +6.8        -13.9 on    +5.2
``tool:`` rows, FF (ps)                                                   116 ends
Block power, fast (mW)             124.84         124.77      124.74      124.66      124.69
Timed rate switch SS / FF (ps)     623 / 622      623 / 622   623 / 622   623 / 622   n/a
Cell area with taps (um2)          7,692.8        7,518.2     7,447.9     7,261.8     7,321.1
SLVT share (%)                     15.5           n/a         16.3        17.0        16.8
=================================  =============  ==========  ==========  ==========  ==========

In every run the slice cells are inside their regions, clock insertion and
skew pass, the router leaves the same eight M6 markers, and the timed rate
switch of top-43 to top-45 finds no data, register or link error, with the
release's error split (phases under 625 ps alone). Sign-off's electrical
checks pass, and its slack is open on the ``tool:`` rows of the link pins
alone in top-44 and top-46, with the release's counts (1,036 link outputs,
948 link inputs). Top-46's own timed rate switch was started, but its
result was lost with the machine before it was read; the release run of
its commit, whose top has top-46's figures, reads 623 ps at SS and 622 ps
at FF (``release_1.3.2.rst``, section 3).

4. Top-45 at sign-off
=====================

Top-45 met the flat targets but not sign-off's own hold. At FF, 79 ends in
``fast`` and ``slow`` and 37 in ``shift`` missed, every one a path from a
partition's output into its slice (51 of them into
``u_read_return.sram_write_data``), for example::

  hold/shift/FF: -0.013896 ns (at least 0),
    u_port0/rd_data[98] to g_slice[0].u_read_return.sram_write_data[98]$_DFF_P_/D

The top's own reading of the same path in the routed top is +2.7 ps (the
step had left it at 10 ps, and the routing after it took 7 ps). The launch
sides of the two readings agree within 2.2 ps, the partition's arc
included (305.0 against 304.5 ps), but sign-off reads the capture clock at
the slice register at 606.0 ps against the layout tool's 591.3 ps. The gap
grows along the core clock's tree behind its mux, most of it on the long
trunk nets, which the partitions' clock routes do not share. Over the
11,048 ends that sign-off reads under 40 ps, its reading less the top's
own is listed below by the start of the path.

=====================  ======  =================  ================
Start of the path      Ends    Median gap (ps)    Worst gap (ps)
=====================  ======  =================  ================
Top registers          10,056  -0.7               -7.2
Block pins             236     -5.1               -7.8
Partition pins         756     -16.6              -22.8
=====================  ======  =================  ================

Top-46 therefore keeps 35 ps in the top's own reading on paths from the
partitions' pins: the 22.8 ps gap, the 7 ps that the routing took, and
5 ps, the repairs' hold margin. Every other path keeps 10 ps.

5. Result
=========

Top-46 holds 5,313 hold cells, 47% fewer than release 1.3.1 and 63% of
release 1.2's 8,377, against the aim of 4,188. It passes flat timing in
every mode and corner, sign-off's hold outside the ``tool:`` rows (+5.2 ps
at FF), and every other check listed above. It is the best of the three
attempts at the aim: a later clock at the partitions' pins (top-22 and
top-26, ``regions_01.rst``, section 3), fixed margins in the top's own
reading (top-43 and top-44), and the flat reading with its margins set by
sign-off (top-45 and top-46). The flow keeps it, and release 1.3.2 is built
by it (``release_1.3.2.rst``).

The margins limit it. Paths from the partitions' pins keep 35 ps in the
top's own reading, because sign-off reads them up to 22.8 ps worse; every
other path keeps 10 ps in both readings, of which the routing after the
step took up to 7 ps. Top-45, with 10 ps on every path, shows what the
partition paths cost: 714 hold cells.

6. Not checked
==============

None of the working-tree runs went through a whole sign-off or a census by
cause; the release run of top-46's commit did both (``release_1.3.2.rst``,
``census_1.3.2.rst``). The cause of the gap
between the two clock readings (extraction or delay calculation) was not
found. The margin of 35 ps is taken from the worst gap of one layout, which
it covers, and no other layout was measured.
