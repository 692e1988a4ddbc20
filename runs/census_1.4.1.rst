================================
Census of the release 1.4.1 top
================================

This census measures the top of release 1.4.1 as ``census_1.4.rst``
measured release 1.4's: its cells by unit, its repeaters and hold cells by
the step that added them and by the units at their ends, and its power by
group.

1. Run
======

The census read the build of the release (a clean checkout, layout of
commit ``38c8c75``, sign-off runs so-top-13 and so-port-15 and the power
runs of the slow and shift modes) and wrote only its own report::

  make LEVEL=raim_top census

It first stopped on its own check of the power sums: the macro group of the
fast run summed to 114.8866 mW against sign-off's 114.8878 mW, 1.2 uW
apart, over its margin of 1 uW. Each partition is counted at its own run's
figure, which the sign-off command gives to 1 uW (6.847 mW for 6.84731
mW), so the margin now grows by 0.5 uW for each such instance
(``1dd0a30``). The census then ended with "census.txt written, 16909
repeaters and 4344 hold cells, block 126.19 mW in fast". With the
sign-off report doctored by 4 uW in its macro group, it still fails. Its
other checks passed: the units of the routed top agree with the build's
for 32,750 of 32,759 cells (100.0%).

2. Cells, repeaters and hold cells
==================================

The routed top's cells by unit are these::

  Cells of the routed top (final), by unit and kind:
  ------------  -----  -----  ---------  ----  --------  ---------
  unit          cells  logic  repeaters  hold  port buf  scan tree
  ------------  -----  -----  ---------  ----  --------  ---------
  port0         11456   7857       2857   727         0         15
  port1         12102   7992       3459   644         2          5
  port2         11442   7894       2873   670         0          5
  port3         10859   7914       2265   667         0         13
  distribution   2527   1295        441   599       177         15
  registers      3667   2477       1143    10        36          1
  other          9249    898       3871  1027      2578        875
  clock tree      855                                             
  total         62157  36327      16909  4344      2793        929

The repeaters and hold cells by the kind of path that they sit on are
these::

  path                   repeaters  hold  port buf  scan tree  rep+hold mW
  ---------------------  ---------  ----  --------  ---------  -----------
  port and shared units       3293     0         0          0        0.311
  within one port             7105   404         0          0        0.108
  port to port                1617     0         0          0        0.381
  shared units                 675    36         0          0        0.046
  partition pins               682  1198         0          0        0.103
  SRAM pins                   1684   516         0          0        0.530
  block pins                  1711  1429      2793        929        0.470
  scan chains                  142   761         0          0        0.014
  total                      16909  4344      2793        929        1.964
  ---------------------  ---------  ----  --------  ---------  -----------

The flow's cells by the stage that added them are these::

  Flow cells of the routed top, by the stage that added them:
  --------------------  ---  -----  ---  ----  ----  --  ---  --  -----
  kind                    8      9   10    11    12  14   15  16  total
  --------------------  ---  -----  ---  ----  ----  --  ---  --  -----
  repeater, electrical    0   6642    0    46     0   0    0   0   6688
  repeater, setup         0   7099    0  2801     0   0  321   0  10221
  hold                    0      0    0  1311  2642   0  334  57   4344
  port buffer             0   2793    0     0     0   0    0   0   2793
  scan tree             929      0    0     0     0   0    0   0    929
  clock tree              0      0  831     0     0  24    0   0    855
  total                 929  16534  831  4158  2642  24  655  57  25830
  --------------------  ---  -----  ---  ----  ----  --  ---  --  -----

The output sizing stage (17) adds no cell: it sized 20 repeaters on two
host output paths. Against release 1.4 (15,848 repeaters, 4,567 hold
cells), the repeaters rise by 1,061 and the hold cells fall by 223. Most of
the rise is again in repeaters of the placement stage, electrical (6,642
against 5,442) and for setup (7,099 against 6,551). The cause of the rise
since release 1.3.2 was not traced in this release either. The top's RTL
is unchanged since release 1.4, while the partitions' layout and timing
views changed with the repairs.

3. Power
========

The power of the top in the fast workload is this::

  Power of the top in mode fast (raim_top, corner TT), in mW:
  -------------------------------  --------  ---------  -------  -------
  group                            internal  switching  leakage    total
  -------------------------------  --------  ---------  -------  -------
  clock tree: buffers and pads        1.363      2.606    0.002    3.972
  clock tree: clock gates             0.135      0.044    0.004    0.184
  clock tree: clock muxes, other      0.002      0.003    0.000    0.005
  registers                           4.243      0.166    0.012    4.422
  combinational: logic                0.062      0.197    0.026    0.284
  combinational: repeaters            0.398      1.215    0.072    1.685
  combinational: hold cells           0.097      0.182    0.000    0.279
  combinational: port buffers         0.147      0.321    0.002    0.470
  combinational: scan trees           0.000      0.000    0.000    0.000
  combinational: clock-tree cells     0.000      0.000    0.000    0.000
  SRAMs                              53.817      0.135    1.547   55.499
  top's own cells                     6.448      4.734    0.120   11.302
  SRAM allowance (power.macro_mw)                                 32.000
  partitions (4, own runs)                                        27.388
  block                                                          126.188
  -------------------------------  --------  ---------  -------  -------

The block draws 126.19 mW against 125.18 mW in release 1.4. The four
partitions account for 27.39 mW of it, each at its own run's 6.85 mW
(6.65 mW in release 1.4), and the top's own cells draw 11.30 mW (11.06 mW).
The top's repeaters and hold cells draw 1.964 mW, against 1.755 mW.
