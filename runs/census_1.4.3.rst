================================
Census of the release 1.4.3 top
================================

This census measures the top of release 1.4.3 as ``census_1.4.2.rst``
measured release 1.4.2's: its cells by unit, its repeaters and hold cells
by the step that added them and by the units at their ends, and its power
by group.

1. Run
======

The census read the build of the release (layout of commit ``1842d69``,
sign-off runs so-top-15 and so-port-17 and the power runs of the slow and
shift modes) and wrote only its own report::

  make LEVEL=raim_top census

It ended with "census.txt written, 14855 repeaters and 5382 hold cells,
block 127.47 mW in fast". Its checks passed, the power sums among them,
and the units of the routed top agree with the build's for 32,009 of 32,011
cells (100.0%).

2. Cells, repeaters and hold cells
==================================

The routed top's cells by unit are these::

  Cells of the routed top (final), by unit and kind:
  ------------  -----  -----  ---------  ----  --------  ---------
  unit          cells  logic  repeaters  hold  port buf  scan tree
  ------------  -----  -----  ---------  ----  --------  ---------
  port0         11396   8003       2445   928         1         19
  port1         11850   8065       2996   782         1          6
  port2         11315   7972       2507   831         0          5
  port3         10964   8061       2063   827         0         13
  distribution   2442   1284        275   692       176         15
  registers      3627   2494       1087     9        36          1
  other          9131    880       3482  1313      2586        870
  clock tree      904
  total         61629  36759      14855  5382      2800        929

The repeaters and hold cells by the kind of path that they sit on are
these::

  path                   repeaters  hold  port buf  scan tree  rep+hold mW
  ---------------------  ---------  ----  --------  ---------  -----------
  port and shared units       2919     0         0          0        0.309
  within one port             6331   440         0          0        0.107
  port to port                1419     0         0          0        0.366
  shared units                 562    70         0          0        0.045
  partition pins               498  1643         0          0        0.084
  SRAM pins                   1382   520         0          0        0.477
  block pins                  1648  1774      2800        929        0.436
  scan chains                   96   935         0          0        0.015
  total                      14855  5382      2800        929        1.840
  ---------------------  ---------  ----  --------  ---------  -----------

The flow's cells by the stage that added them are these::

  Flow cells of the routed top, by the stage that added them:
  --------------------  ---  ----  ---  ----  ----  --  ---  ---  -----
  kind                    8     9   10    11    12  14   15   16  total
  --------------------  ---  ----  ---  ----  ----  --  ---  ---  -----
  repeater, electrical    0  7100    0    70     0   0    0    0   7170
  repeater, setup         0     0    0  7185     0   0  500    0   7685
  hold                    0     0    0  1698  3340   0  231  113   5382
  port buffer             0  2800    0     0     0   0    0    0   2800
  scan tree             929     0    0     0     0   0    0    0    929
  clock tree              0     0  880     0     0  24    0    0    904
  total                 929  9900  880  8953  3340  24  731  113  24870
  --------------------  ---  ----  ---  ----  ----  --  ---  ---  -----

The output stage (17) adds no cell: it gave 34 hold cells on host input
paths a faster threshold and sized 237 repeaters on host output paths.
Against release 1.4.2 (16,069 repeaters, 4,421 hold cells), the repeaters
fall by 1,214 and the hold cells rise by 961. The placement stage added no
setup repeaters this time (7,182 in release 1.4.2), and the setup repair
after the tree added 7,185 against 2,068. The hold cells on the partitions'
pins rose from 1,144 to 1,643 and those on the scan chains from 653 to 935.
The top's RTL is unchanged since release 1.4, so these counts move with the
partitions' layout and timing views; their cause was not traced further.

3. Power
========

The power of the top in the fast workload is this::

  Power of the top in mode fast (raim_top, corner TT), in mW:
  -------------------------------  --------  ---------  -------  -------
  group                            internal  switching  leakage    total
  -------------------------------  --------  ---------  -------  -------
  clock tree: buffers and pads        1.420      2.659    0.002    4.082
  clock tree: clock gates             0.141      0.042    0.004    0.187
  clock tree: clock muxes, other      0.002      0.002    0.000    0.004
  registers                           4.257      0.184    0.012    4.453
  combinational: logic                0.086      0.251    0.034    0.371
  combinational: repeaters            0.363      1.102    0.077    1.542
  combinational: hold cells           0.115      0.182    0.000    0.298
  combinational: port buffers         0.165      0.338    0.004    0.506
  combinational: scan trees           0.000      0.000    0.000    0.000
  combinational: clock-tree cells     0.000      0.000    0.000    0.000
  SRAMs                              53.817      0.147    1.547   55.510
  top's own cells                     6.550      4.760    0.133   11.443
  SRAM allowance (power.macro_mw)                                 32.000
  partitions (4, own runs)                                        28.516
  block                                                          127.469
  -------------------------------  --------  ---------  -------  -------

The block draws 127.47 mW against 125.75 mW in release 1.4.2. The four
partitions account for 28.52 mW of it, each at its own run's 7.13 mW
(6.60 mW in release 1.4.2), and the top's own cells draw 11.44 mW
(11.84 mW). The top's repeaters and hold cells draw 1.840 mW, against
1.995 mW. In the slow and shift modes the block draws 120.93 and 58.74 mW
(119.47 and 58.15 mW), with the partition at 5.72 and 3.56 mW.
