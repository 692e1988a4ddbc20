=======================================
Census of the release 1.3.2 top
=======================================

This census measures the top of release 1.3.2 as ``census_1.3.1.rst``
measured release 1.3.1's: its cells by unit, its repeaters and hold cells
by the step that added them and by the units at their ends, its power by
group in each mode, and the share of each unit's registers behind a clock
gate.

1. Run
======

The census read the build of the release run (a clean checkout of commit
``337e9de``, sign-off runs so-top-11 and so-port-13 and the power runs of
the slow and shift modes) and wrote nothing into it::

  make LEVEL=raim_top census CENSUS_BUILD=build CENSUS_DIR=/var/cache/raim/census132

It ended with "census.txt written, 8360 repeaters and 5313 hold cells,
block 124.69 mW in fast", and its own checks passed: the units of the
routed top agree with the build's for 32,363 of 32,380 cells, and each
power run's groups sum to its totals within 1 uW.

2. Cells and repeaters
======================

The routed top's cells by unit are listed below.

============  ======  ======  =========  ======  ========  =========
Unit          Cells   Logic   Repeaters  Hold    Port buf  Scan tree
============  ======  ======  =========  ======  ========  =========
port0         9,957   7,903   1,161      878     1         14
port1         10,215  7,903   1,449      851     1         11
port2         9,747   7,858   1,103      780     0         6
port3         9,455   7,795   842        809     1         8
distribution  2,357   1,325   401        436     184       11
registers     3,097   2,399   655        6       36        1
other         9,266   1,509   2,749      1,553   2,587     868
clock tree    688
total         54,782  36,692  8,360      5,313   2,810     919
============  ======  ======  =========  ======  ========  =========

Between 96.2% and 97.9% of each port's routed cells lie over the columns of
its own partition (release 1.3.1: 96.5% to 98.1%, with the hold cells that
are now gone). The repeaters are those of release 1.3.1; the hold cells
fall from 10,027 to 5,313. They sit on the paths listed below, with the
power of the repeaters and hold cells on each in the fast workload.

=====================  =========  ==============  ==========
Path                   Repeaters  Hold (1.3.1)    Power (mW)
=====================  =========  ==============  ==========
Port and shared units  2,896      0 (1)           0.283
Within one port        2,106      457 (1,049)     0.053
Port to port           1,035      0 (0)           0.295
Shared units           408        22 (55)         0.049
Partition pins         341        1,450 (3,400)   0.085
SRAM pins              850        763 (1,210)     0.418
Block pins             673        1,922 (3,163)   0.282
Scan chains            51         699 (1,149)     0.008
Total                  8,360      5,313 (10,027)  1.472
=====================  =========  ==============  ==========

By stage, 1,409 hold cells remain from the repair behind the clock tree
(3,601 in release 1.3.1), 3,330 from the repair on global routes (5,788),
151 from the routed repair (215) and 423 among the input hold pads (423).
The repeaters and hold cells together draw 1.472 mW in the fast workload,
against 1.624 mW in release 1.3.1.

3. Power
========

The power of the top by group in each mode is listed below, in mW, from
the sign-off power runs at TT, in the census's own groups.

=================================  =======  =======  ======
Group                              Fast     Slow     Shift
=================================  =======  =======  ======
Clock tree: buffers and pads       3.843    3.803    0.978
Clock tree: clock gates            0.203    0.198    0.185
Clock tree: clock muxes, other     0.004    0.004    0.000
Registers                          4.514    4.301    2.040
Logic                              0.611    0.495    0.654
Repeaters                          1.087    0.888    1.140
Hold cells                         0.385    0.316    0.091
Port buffers                       0.511    0.398    0.129
Scan trees                         0.000    0.000    0.025
Top's own cells                    11.160   10.403   5.243
SRAMs, Liberty                     55.533   55.518   6.980
SRAMs, allowance                   32.000   32.000   32.000
Partitions (4)                     25.996   21.360   13.520
Block                              124.688  119.281  57.743
=================================  =======  =======  ======

The block figure of the fast workload is 124.69 mW against release
1.3.1's 124.84 mW and release 1.2's 124.96 mW. The hold cells draw 0.385
mW against 0.541 mW in release 1.3.1; the other groups of the top's own
cells are within 4 uW of release 1.3.1's.

4. Clock gating
===============

Of the top's 8,762 registers, 6,084 (69.4%) are behind a clock gate, as in
release 1.3.1: 72% in each port's slice, 55.5% in the distribution and
47.1% in the register block.
