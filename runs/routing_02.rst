==================================
First routed top: top-03 to top-10
==================================

1. Cause and fix
================

The top was taken through the same stages as the partition, on the routed
partition's abstract, timing views and clock shares. Eight runs decided
something.

**top-03.** The tree builder took the partitions' clock pins as sinks with
the insertion delay of their views and balanced the top's own registers
against them. The top's core registers came out at 713 to 735 ps (target
595 ps) and the partition pins at about 300 ps. The partition clock pins
now leave the trees before they are built. Each clock then gets a trunk
driver beside the block's pin and a driver beside each partition pin, with
the long wires repeated, and the four routes are padded to one arrival.

**top-04.** The routes to the outer partitions came out longer than the
specification's estimate (``clk_core`` up to 337 ps at the pins, on
placement estimates). The pads can only add delay, so the partition's
share was cut to 280 ps (core) and 500 ps (port), and the top pads every
route to the latest of the four.

**top-05.** Detailed routing left 2,195 markers, 1,818 of them on M4, in
four clusters at the read-return SRAMs. One pair of M5 straps ran exactly
over the pin column of one SRAM, so the SRAMs were moved by whole
macro-grid steps to keep the straps clear of every pin column (top-06). That
did not help: top-06 left 2,902 markers, now at all four pairs. The cause
was that the SRAMs' 24 nm pins lie 0.144 um apart on M5 tracks, so the
router reached each from M5 and the vias of neighbouring pins collided. An
M5 blockage over each SRAM's pin column makes it enter every pin on M4.

**top-07.** The first top that routed without a marker and reached GDS.
Its sign-off run and the flat checks are in the sign-off record. The flat
timing check showed the flow's own reports to rest on placement estimates,
which the timer had kept after the extraction.

**top-08.** The extraction now reaches the timer through a SPEF file at
both levels, the resets are held released in shift, and in shift the link
inputs are held still too: the top's hold repair had padded them by up to
350 ps for a shift hold that is never used, and flat timing then missed
setup on them. Sign-off's slow extraction found the top's scan-enable tree
at 430 ps of slew (320 ps allowed), because a plain repair leaves a net
that is constant in every mode alone. The floorplan check found five
read-return SRAMs up to 2.2 um beside their partitions, put there by the
move off the straps of top-06.

**top-09.** The SRAMs were put back over their partitions, the top's repair
stages ran the repair that also takes nets under case analysis, and the
top's hold margin was raised to 10 ps. The run came back far worse. That
repair, run in every stage, strung dozens of slew buffers on the register
port's read data (``reg_rdata[11]`` over 1.3 ns, 442 ps past its bound in
shift), and the scan outputs grew by over a nanosecond:

::

  scene         setup WNS    setup TNS  failing   hold WNS
  fast_ss         -1734.0    -787635.8     1472     -590.8
  shift_ss         -442.1     -37486.8      371       22.5

**top-10.** The case-analysis repair and the wider margin were taken back,
and the SRAMs stay over their partitions. Rebuilt from commit ``8243a3c``
on the partition of port-11.

2. Results
==========

The figures of the finished top (top-10, on port-11) are listed below: its
own logic's slack from the flow's final report with the link and scan pins
left out, its area, and the insertion delays of the flat check
(``make check-clock-insertion``), at SS.

=======================================  ===================================
Figure                                   top-10
=======================================  ===================================
Setup, own logic, every mode and corner  met
Hold, own logic, FF                      -16.3 ps on 10 paths into the SRAMs'
                                         write addresses (sign-off, which
                                         reads the SRAMs' typical views,
                                         finds none of them)
Cells of the top's own, fillers aside    69,177 (10.2% SLVT)
Detailed-route markers, wiring faults    0, 0
``clk_core`` at the registers            586.4 to 599.4 ps (partitions),
                                         595.0 ps (top's own)
Port clock at the registers              728.8 to 730.7 ps (fast),
                                         709.6 to 760.9 ps (slow)
Skew                                     ``clk_core`` 52.0 ps, port clock
                                         13.3 ps, ``clk_scan`` 228.4 ps
=======================================  ===================================

The flow's own report of top-10 reads, over every pin (link and scan pins
included):

::

  scene         setup WNS    setup TNS  failing   hold WNS
  fast_ss          -977.1    -771558.0     1065     -584.1
  shift_ss           16.5          0.0        0       17.0
  shift_ff          446.0          0.0        0        7.2


3. Left open
============

The top's link pins are timed against the ideal edge of the memory clocks,
because their registers lie inside the partitions, which the partitions'
timing views hide. Repair leaves those checks to flat timing in the
functional modes (``flow/raim_top/repair_scope.tcl``), and the top's own
timing report and the sign-off command list them as misses.
