=======================================
Census of the release 1.3.1 top
=======================================

This census measures the top of release 1.3.1 as ``census_1.3.rst``
measured release 1.3's: its cells by unit, its repeaters and hold cells by
the step that added them and by the units at their ends, its power by
group in each mode, and the share of each unit's registers behind a clock
gate.

1. Run
======

The census read the build of the release run (a clean checkout of commit
``72ae4c1``, sign-off runs so-top-10 and so-port-12 and the power runs of
the slow and shift modes) and wrote nothing into it::

  make LEVEL=raim_top census CENSUS_BUILD=build CENSUS_DIR=/var/cache/raim/census131

It ended with "census.txt written, 8360 repeaters and 10027 hold cells,
block 124.84 mW in fast", and its own checks passed: the units of the
routed top agree with the build's for 32,363 of 32,380 cells, and each
power run's groups sum to its totals within 1 uW.

2. Cells and repeaters
======================

The routed top's cells by unit are listed below.

============  ======  ======  =========  ======  ========  =========
Unit          Cells   Logic   Repeaters  Hold    Port buf  Scan tree
============  ======  ======  =========  ======  ========  =========
port0         10,696  7,903   1,161      1,617   1         14
port1         11,029  7,903   1,449      1,665   1         11
port2         10,639  7,858   1,104      1,671   0         6
port3         10,431  7,795   841        1,786   1         8
distribution  2,428   1,325   401        507     184       11
registers     3,097   2,399   655        6       36        1
other         10,488  1,509   2,749      2,775   2,587     868
clock tree    688
total         59,496  36,692  8,360      10,027  2,810     919
============  ======  ======  =========  ======  ========  =========

Between 96.5% and 98.1% of each port's routed cells lie over the columns of
its own partition, as in release 1.3. The repeaters rose from 7,845 to
8,360, since the setup repair on global routes no longer takes buffers out,
and the hold cells from 10,013 to 10,027. They sit on the paths listed
below, with the power of the repeaters and hold cells on each in the fast
workload.

=====================  =========  ======  ===========
Path                   Repeaters  Hold    Power (mW)
=====================  =========  ======  ===========
Port and shared units  2,896      1       0.283
Within one port        2,106      1,049   0.058
Port to port           1,035      0       0.295
Shared units           408        55      0.050
Partition pins         341        3,400   0.172
SRAM pins              850        1,210   0.452
Block pins             673        3,163   0.302
Scan chains            51         1,149   0.011
Total                  8,360      10,027  1.624
=====================  =========  ======  ===========

By stage, 3,601 hold cells come from the repair behind the clock tree,
5,788 from the repair on global routes, 215 from the routed repair and 423
from the input hold pads. Of the repeaters, 8,247 come from the electrical
repair and 113 from the routed setup repair; the clock stage's eight route
repeaters count with the clock tree.

3. Power
========

The power of the top by group in each mode is listed below, in mW, from
the sign-off power runs at TT, in the census's own groups.

=================================  =======  =======  ======
Group                              Fast     Slow     Shift
=================================  =======  =======  ======
Clock tree: buffers and pads       3.844    3.804    0.978
Clock tree: clock gates            0.203    0.198    0.185
Clock tree: clock muxes, other     0.004    0.004    0.000
Registers                          4.515    4.302    2.039
Logic                              0.608    0.493    0.653
Repeaters                          1.083    0.884    1.140
Hold cells                         0.541    0.445    0.124
Port buffers                       0.512    0.398    0.129
Scan trees                         0.000    0.000    0.025
Top's own cells                    11.311   10.528   5.274
SRAMs, Liberty                     55.533   55.518   6.980
SRAMs, allowance                   32.000   32.000   32.000
Partitions (4)                     25.996   21.360   13.520
Block                              124.840  119.406  57.774
=================================  =======  =======  ======

The block figure of the fast workload is 124.84 mW against release 1.3's
124.87 mW and release 1.2's 124.96 mW. Against release 1.3 the registers
draw less (4.515 against 4.741 mW in the sign-off groups of each run) with
the scan flops sized down, and the repeaters more.

4. Clock gating
===============

Of the top's 8,762 registers, 6,084 (69.4%) are behind a clock gate, as in
release 1.3: 72% in each port's slice, 55.5% in the distribution and 47.1%
in the register block.
