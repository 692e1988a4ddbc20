==============================
Floorplan from measured shapes
==============================

1. Partition
============

The partition outline comes from the first synthesis of the RTL. The core is
sized so that the synthesized cells, with every plain flop already counted as
its scan twin, fill 62% of it, at an aspect of about 2:1. The die adds a
margin of 1.08 um (four rows) on every side and is rounded up to the 0.432 um
step on which the site and the tracks of M1 to M6 meet, so that every copy
sits on the top's tracks. The flow writes this table to
``build/raim_port/outline.txt`` on every run.

=====================================  ============
Quantity                               Value
=====================================  ============
Synthesized cell area                  4,756.3 um2
Flops swapped for scan flops           8,447
Area added by the scan flops           615.8 um2
Utilization target                     62%
Core area needed                       8,664.7 um2
Core                                   131.760 x 65.880 um
Die                                    133.920 x 68.040 um
Aspect, width over height              1.97
=====================================  ============

The plan estimated about 118 x 59 um from 4,300 um2 of cells. The RTL came
out 11% larger, mostly in registers (8,459 of 32,438 cells, about 2,500 um2),
so the partition is 13% wider and 15% taller.

2. Top
======

The top's height is the stack of its shapes from south to north, and its
width follows from the 4:1 aspect. The partition row must fit within that
width with room left at the west end for the register block, which it does
by a wide margin. The flow writes this table to ``build/raim_top/outline.txt``.

=====================================  ============
Quantity                               Value
=====================================  ============
Core margin, south                     1.080 um
Pin strip                              5.400 um
Partition height                       68.040 um
Gap under the SRAMs (two halos)        4.320 um
Write-merge SRAM height                84.000 um
Core margin, north                     1.080 um
Die height                             164.160 um
Die width at 4:1                       656.640 um
Partition width                        133.920 um
Channel between partitions             5.184 um
Partition row width                    551.232 um
Room at each end of the row            52.704 um
=====================================  ============

The pin strip of 5.4 um is the smallest that puts the partition row on the
0.432 um macro grid (1.08 + 5.4 = 6.48 um). After the halo of 2.16 um under
the partitions, twelve rows remain in it for the buffers of the 1,988 link
pins. The channel of 5.184 um (twelve grid steps) is twice the horizontal
halo, so no row survives in it, and stays under the 8 um limit.

Above partition p, the write-merge SRAM (16.72 x 84 um) stands at its west
end, turned (MY) so that its pins face east, and the two read-return SRAMs
(8.36 x 33.6 um each) are stacked at its east end in R0 with their pins
facing west. The port's own logic sits in the 109 um between them. The
register block is held to the 50 um west of the row's halo.

3. Utilization
==============

The figures below were read from the placed designs (``*.area.txt``). The
partition gains about 3 points from placement's timing repairs, the port
buffers and the scan enable tree. The top is mostly empty, as the plan
expects from the SRAM height and the 4:1 outline.

=============  ==========================  ================
Level          Standard cells and taps     Utilization
=============  ==========================  ================
raim_port      5,660 um2 in 8,680 um2      65.2%
raim_top       6,327 um2                   47.8% with macros
=============  ==========================  ================

These figures rest on an RTL that is still changing and will be measured
again at RTL freeze, when the outline is fixed.
