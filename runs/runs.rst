==================
Cardwell-RAIM runs
==================

1. Runs
=======

Every run that decided something is listed below, the latest last. Slacks
are from the fast mode at SS (0.63 V, 100 C) with 5% OCV and the setup
uncertainty of each clock, on scan flops and the design's clock gates, with
ideal clocks and wires estimated from placement. Hold is read on the same
ideal clocks and is a first reading only. Overflow is global placement's
final density overflow. No run has been routed, so no DRC count exists yet.
Area is that of the standard cells and taps, SRAMs and partitions aside,
or the synthesized cell area where a run stopped at synthesis.

===============  =================  ==============  ==============  =========  =========  ====  ==========  =================================
Run              Stage reached      WNS (ps)        TNS (ps)        Hold (ps)  Overflow   DRC   Area (um2)  Record
===============  =================  ==============  ==============  =========  =========  ====  ==========  =================================
align-4          synthesis          -221 (est.)     n/a             n/a        n/a        n/a   4,756       ``align_depth.rst``
align-6          synthesis          -171 (est.)     n/a             n/a        n/a        n/a   4,949       ``align_depth.rst``
port-01          global placement   n/a             n/a             n/a        0.099      n/a   n/a         ``flow_checks.rst``
port-02          detailed place     +39.7           0               +25.6      0.099      n/a   5,660       ``placement_01.rst``
top-01           detailed place     -35.7 (core)    -35.7 (core)    +26.7      0.099      n/a   6,327       ``placement_01.rst``
port-03          detailed place     +49.3           0               +23.6      0.099      n/a   5,398         ``placement_02.rst``
top-02           detailed place     +72.6 (core)    0 (core)        +23.1      0.099      n/a   6,082       ``placement_02.rst``
===============  =================  ==============  ==============  =========  =========  ====  ==========  =================================

2. Notes
========

Run port-01 stopped at the scan stitch, because the constraints of the time
left the scan inputs untimed in the functional mode. The stage check found
it, and the constraints were mended before port-02.

In top-01 the "path delay" group misses by up to 356 ps (TNS -1,851 ps over
11 endpoints). These are paths from the reset pins, bounded at 1 ns, into
the partitions' placed timing view and to the host valid outputs. The
record of the first placement gives their causes.
