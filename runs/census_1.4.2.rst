================================
Census of the release 1.4.2 top
================================

This census measures the top of release 1.4.2 as ``census_1.4.1.rst``
measured release 1.4.1's: its cells by unit, its repeaters and hold cells
by the step that added them and by the units at their ends, and its power
by group.

1. Run
======

The census read the build of the release (layout of commit ``1ccf771``,
sign-off runs so-top-14 and so-port-16 and the power runs of the slow and
shift modes) and wrote only its own report::

  make LEVEL=raim_top census

It ended with "census.txt written, 16069 repeaters and 4421 hold cells,
block 125.75 mW in fast". Its checks passed, the power sums among them,
and the units of the routed top agree with the build's for 32,897 of 32,901 cells
(100.0%).

2. Cells, repeaters and hold cells
==================================

The routed top's cells by unit are these::

  Cells of the routed top (final), by unit and kind:
  ------------  -----  -----  ---------  ----  --------  ---------
  unit          cells  logic  repeaters  hold  port buf  scan tree
  ------------  -----  -----  ---------  ----  --------  ---------
  port0         11323   7826       2723   762         0         12
  port1         11927   7935       3329   653         1          9
  port2         11264   7846       2799   614         0          5
  port3         10854   7949       2213   673         0         19
  distribution   2321   1293        410   432       179          7
  registers      3571   2431       1099     4        36          1
  other          9137    905       3496  1283      2578        875
  clock tree     1096
  total         61493  36185      16069  4421      2794        928

The repeaters and hold cells by the kind of path that they sit on are
these::

  path                   repeaters  hold  port buf  scan tree  rep+hold mW
  ---------------------  ---------  ----  --------  ---------  -----------
  port and shared units       3386     0         0          0        0.342
  within one port             6615   436         0          0        0.113
  port to port                1494     0         0          0        0.366
  shared units                 657    39         0          0        0.049
  partition pins               670  1144         0          0        0.107
  SRAM pins                   1715   498         0          0        0.531
  block pins                  1398  1651      2794        928        0.480
  scan chains                  134   653         0          0        0.008
  total                      16069  4421      2794        928        1.995
  ---------------------  ---------  ----  --------  ---------  -----------

The flow's cells by the stage that added them are these::

  Flow cells of the routed top, by the stage that added them:
  --------------------  ---  -----  ----  ----  ----  --  ---  ---  -----
  kind                    8      9    10    11    12  14   15   16  total
  --------------------  ---  -----  ----  ----  ----  --  ---  ---  -----
  repeater, electrical    0   6731     0    88     0   0    0    0   6819
  repeater, setup         0   7182     0  2068     0   0    0    0   9250
  hold                    0      0     0  2128  1069   0  699  525   4421
  port buffer             0   2794     0     0     0   0    0    0   2794
  scan tree             928      0     0     0     0   0    0    0    928
  clock tree              0      0  1075     0     0  21    0    0   1096
  total                 928  16707  1075  4284  1069  21  699  525  25308
  --------------------  ---  -----  ----  ----  ----  --  ---  ---  -----

The output sizing stage (17) adds no cell: it sized 414 repeaters on 72
host output paths. Against release 1.4.1 (16,909 repeaters, 4,344 hold
cells), the repeaters fall by 840 and the hold cells rise by 77. The
placement stage's repeaters are about as many as in release 1.4.1 (13,913
against 13,741), and the setup repair after the tree added 2,068 against
2,801. The top's RTL is unchanged since release 1.4, so these counts move
with the partitions' layout and timing views.

3. Power
========

The power of the top in the fast workload is this::

  Power of the top in mode fast (raim_top, corner TT), in mW:
  -------------------------------  --------  ---------  -------  -------
  group                            internal  switching  leakage    total
  -------------------------------  --------  ---------  -------  -------
  clock tree: buffers and pads        1.692      2.746    0.003    4.442
  clock tree: clock gates             0.131      0.025    0.005    0.160
  clock tree: clock muxes, other      0.002      0.004    0.000    0.006
  registers                           4.258      0.168    0.013    4.439
  combinational: logic                0.066      0.200    0.030    0.297
  combinational: repeaters            0.434      1.211    0.072    1.717
  combinational: hold cells           0.090      0.188    0.000    0.278
  combinational: port buffers         0.170      0.328    0.004    0.502
  combinational: scan trees           0.000      0.000    0.000    0.000
  combinational: clock-tree cells     0.000      0.000    0.000    0.000
  SRAMs                              53.817      0.129    1.547   55.493
  top's own cells                     6.843      4.870    0.128   11.841
  SRAM allowance (power.macro_mw)                                 32.000
  partitions (4, own runs)                                        26.412
  block                                                          125.746
  -------------------------------  --------  ---------  -------  -------

The block draws 125.75 mW against 126.19 mW in release 1.4.1. The four
partitions account for 26.41 mW of it, each at its own run's 6.60 mW
(6.85 mW in release 1.4.1), and the top's own cells draw 11.84 mW
(11.30 mW), 0.47 mW of the rise in the clock tree's buffers and pads.
The top's repeaters and hold cells draw 1.995 mW, against 1.964 mW.
