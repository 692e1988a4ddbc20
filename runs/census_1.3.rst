=====================================
Census of the release 1.3 top
=====================================

The census of release 1.2 (``census_1.2.rst``) set the reference for the
change of release 1.3. This census measures the top of release 1.3 the same
way: its cells by unit, its repeaters and hold cells by the step that added
them and by the units at their ends, its power by group in each mode, and
the share of each unit's registers behind a clock gate.

1. Run
======

The census read the build of the release run (a clean checkout of commit
``7264740``, sign-off runs so-top-9 and so-port-11 and the power runs of the
slow and shift modes) and wrote nothing into it::

  make LEVEL=raim_top census CENSUS_BUILD=/var/cache/raim/release7/repo/build CENSUS_DIR=/var/cache/raim/census13

Its first run stopped on twelve ``max_cap`` repeaters of the electrical
repair, a name that its rules did not know. Commit ``60654ae`` adds the name
to the electrical repair, and the second run passed.

2. Cells and repeaters
======================

The routed top's cells by unit are listed below.

============  ======  ======  =========  ======  ========  =========
Unit          Cells   Logic   Repeaters  Hold    Port buf  Scan tree
============  ======  ======  =========  ======  ========  =========
port0         10,540  7,864   1,114      1,547   1         14
port1         10,858  7,887   1,415      1,544   1         11
port2         10,833  7,856   1,116      1,855   0         6
port3         10,370  7,793   823        1,745   1         8
distribution  2,325   1,330   314        498     172       11
registers     3,096   2,399   654        6       36        1
other         10,193  1,511   2,409      2,818   2,587     868
clock tree    668
total         58,883  36,640  7,845      10,013  2,798     919
============  ======  ======  =========  ======  ========  =========

Between 96.5% and 98.1% of each port's routed cells lie over the columns of
its own partition (21% to 99% in release 1.2). The repeaters fell from
17,307 to 7,845 and the hold cells rose from 8,377 to 10,013. The hold
cells sit on the paths listed below, with the power of the repeaters and
hold cells on each in the fast workload.

=====================  =========  ======  ===========
Path                   Repeaters  Hold    Power (mW)
=====================  =========  ======  ===========
Port and shared units  2,720      2       0.262
Within one port        2,053      1,201   0.055
Port to port           1,040      0       0.293
Shared units           400        34      0.048
Partition pins         264        3,235   0.164
SRAM pins              851        1,250   0.452
Block pins             466        3,216   0.256
Scan chains            51         1,075   0.010
Total                  7,845      10,013  1.540
=====================  =========  ======  ===========

By stage, 3,551 hold cells come from the repair behind the clock tree,
5,826 from the repair on global routes, 207 from the routed repair and 429
from the input hold pads.

3. Power
========

The power of the top by group in each mode is listed below, in mW, from
the sign-off power runs at TT.

===========================  =======  =======  ======
Group                        Fast     Slow     Shift
===========================  =======  =======  ======
Clock tree and pads          3.834    3.793    0.965
Clock gates and muxes        0.206    0.201    0.185
Registers                    4.741    4.505    2.120
Logic                        0.521    0.422    0.594
Repeaters                    0.992    0.806    1.050
Hold cells                   0.548    0.450    0.124
Port buffers and scan trees  0.501    0.388    0.149
Top's own cells              11.344   10.565   5.186
SRAMs, Liberty               55.533   55.518   6.980
SRAMs, allowance             32.000   32.000   32.000
Partitions (4)               25.996   21.360   13.520
Block                        124.873  119.443  57.687
===========================  =======  =======  ======

The block figure of the fast workload is 124.87 mW against release 1.2's
124.96 mW. The top's own cells draw 11.34 mW of it (10.69 mW in release
1.2): the clock tree and the registers together add 0.4 mW with the
pipeline registers of the slice crossings, and the repeaters take 0.43 mW
less. Each partition counts at its own run's figure (6.499, 5.34 and 3.38
mW).

4. Clock gating
===============

Of the top's 8,762 registers, 6,084 (69.4%) are behind a clock gate. In
each port's slice 72% of the registers are gated, in the distribution
55.5% and in the register block 47.1%. The ungated register groups with the
most clock power are each slice's error, scrub and table-state registers,
at about 1.7 uW a register.
