=====================================
Census of the release 1.4 top
=====================================

This census measures the top of release 1.4 as ``census_1.3.2.rst``
measured release 1.3.2's: its cells by unit, its repeaters and hold cells
by the step that added them and by the units at their ends, and its power
by group.

1. Run
======

The census read the build of the release (a clean checkout, layout of
commit ``d80bddb``, sign-off runs so-top-12 and so-port-14 and the power
runs of the slow and shift modes) and wrote only its own report::

  make LEVEL=raim_top census

It ended with "census.txt written, 15848 repeaters and 4567 hold cells,
block 125.18 mW in fast", and its own checks passed: the units of the
routed top agree with the build's for 32,951 cells (100.0%), and each
power run's groups sum to its totals within 1 uW.

2. Cells, repeaters and hold cells
==================================

The routed top's cells by unit are these::

  Cells of the routed top (final), by unit and kind:
  ------------  -----  -----  ---------  ----  --------  ---------
  unit          cells  logic  repeaters  hold  port buf  scan tree
  ------------  -----  -----  ---------  ----  --------  ---------
  port0         11162   7820       2620   707         0         15
  port1         11985   7910       3232   835         2          6
  port2         11433   7876       2700   852         1          4
  port3         10644   7892       2098   642         0         12
  distribution   2615   1293        404   738       166         14
  registers      3593   2442       1096    18        36          1
  other          8872    944       3698   775      2582        873
  clock tree      747                                             
  total         61051  36177      15848  4567      2787        925
  ------------  -----  -----  ---------  ----  --------  ---------

The repeaters and hold cells by the kind of path that they sit on are
these::

  ---------------------  ---------  ----  --------  ---------  -----------
  path                   repeaters  hold  port buf  scan tree  rep+hold mW
  ---------------------  ---------  ----  --------  ---------  -----------
  port and shared units       3275     0         0          0        0.284
  within one port             6476   325         0          0        0.096
  port to port                1429     0         0          0        0.299
  shared units                 622   170         0          0        0.056
  partition pins               505  1189         0          0        0.069
  SRAM pins                   1710   682         0          0        0.532
  block pins                  1687  1135      2787        925        0.401
  scan chains                  144  1066         0          0        0.019
  total                      15848  4567      2787        925        1.755
  ---------------------  ---------  ----  --------  ---------  -----------

The flow's cells by the stage that added them are these::

  Flow cells of the routed top, by the stage that added them:
  --------------------  ---  -----  ---  ----  ----  --  ---  --  -----
  kind                    8      9   10    11    12  14   15  16  total
  --------------------  ---  -----  ---  ----  ----  --  ---  --  -----
  repeater, electrical    0   5442    0    57     0   0    0   0   5499
  repeater, setup         0   6551    0  3405     0   0  393   0  10349
  hold                    0      0    0  1384  2878   0  258  47   4567
  port buffer             0   2787    0     0     0   0    0   0   2787
  scan tree             925      0    0     0     0   0    0   0    925
  clock tree              0      0  731     0     0  16    0   0    747
  total                 925  14780  731  4846  2878  16  651  47  24874
  --------------------  ---  -----  ---  ----  ----  --  ---  --  -----

Against release 1.3.2 (8,360 repeaters, 5,313 hold cells), the repeaters
almost double and the hold cells fall by 746. Most of the new repeaters are
setup repeaters of the placement stage on paths within one port's slice
(6,476 against 2,106), where the placed top misses setup on ``clk_core`` by
up to 439.5 ps at placement before repair. The worst placed path runs from
``u_host_cmd.place_addr[1][1]`` to ``u_host_cmd.log_credits[11]``, with
about 600 ps of it in electrical-repair buffers on long wires. The cause in
the repaired RTL or in the placement was not traced in this release. Every slice cell still
lies in its region (region check on the routed top).

3. Power
========

The power of the top in the fast workload is this::

  Power of the top in mode fast (raim_top, corner TT), in mW:
  -------------------------------  --------  ---------  -------  -------
  group                            internal  switching  leakage    total
  -------------------------------  --------  ---------  -------  -------
  clock tree: buffers and pads        1.268      2.614    0.002    3.884
  clock tree: clock gates             0.157      0.037    0.005    0.199
  clock tree: clock muxes, other      0.002      0.002    0.000    0.004
  registers                           4.245      0.166    0.014    4.425
  combinational: logic                0.068      0.194    0.036    0.298
  combinational: repeaters            0.343      1.052    0.060    1.455
  combinational: hold cells           0.103      0.198    0.000    0.301
  combinational: port buffers         0.160      0.331    0.004    0.495
  combinational: scan trees           0.000      0.000    0.000    0.000
  combinational: clock-tree cells     0.000      0.000    0.000    0.000
  SRAMs                              53.817      0.146    1.547   55.510
  top's own cells                     6.346      4.594    0.121   11.062
  SRAM allowance (power.macro_mw)                                 32.000
  partitions (4, own runs)                                        26.612
  block                                                          125.184
  -------------------------------  --------  ---------  -------  -------
  

The block draws 125.18 mW against 124.69 mW in release 1.3.2. The four
partitions account for 26.61 mW of it, each at its own run's 6.65 mW
(6.50 mW in release 1.3.2), so the top's own cells draw slightly less than
before. The top's repeaters and hold cells draw
1.755 mW, against 1.472 mW.
