==================
Cardwell-RAIM runs
==================

1. Runs
=======

Every run that decided something is listed below, the latest last. Up to
top-02, slacks are from the fast mode at SS (0.63 V, 100 C) with 5% OCV and
the setup uncertainty of each clock, with ideal clocks and wires estimated
from placement, and overflow is global placement's final density overflow.
From port-04 on, slacks are the worst over all three modes, setup at SS and
hold at FF, with propagated clocks, from the flow's own report of its last
stage; overflow is global routing's (edges over the capacity that it keeps
in hand); DRC is the detailed router's markers left. The flow's routed
figures up to port-09 and top-07 were read on placement estimates, which
the timer kept after the extraction, and are marked "est.". Area is that of
the standard cells and taps, SRAMs, partitions and fillers aside, or the
synthesized cell area where a run stopped at synthesis. Sign-off runs are
in ``signoff_01.rst``. For the top, slack leaves out the link and scan pins,
which its own report reads against the ideal edge of the memory clocks (see
``routing_02.rst``), except in top-09, whose figure is the scan outputs'.
From top-11 on, the top's slacks are those of the flat timing check of the
block with its partitions, worst over every mode and corner, which times the
link and scan pins against the registers; the partition of those runs is
built by the same flow as the top. Run port-12 is the partition of the
release, whose slacks are those of its sign-off run so-port-6, and
release-1.0 is the top of the release run from a clean checkout; top-15
and top-16 rebuild the top after it with the scan input route fixes of
commits 660400c and b9d9e10. Run port-13 and release-1.1 are the partition
and the top of the second release run, from a clean checkout of commit
263fc8b, with the partition's slacks from so-port-7. Runs duty-1 to
duty-3 are the three clock-path attempts for the duty cycle at the
port-clock muxes, each a layout of both levels timed flat. From them on the
area is the final stage's cell area with taps, and DRC counts the eight M6
spacing markers that the router leaves between a VSS strap and the
abstract of ``u_port0`` in every top layout, release 1.1 included, which the
sign-off DRC of the merged GDS judges. Run port-14 and release-1.2 are the
partition and the top of the third release run, from a clean checkout of
commit b558b6f, with the partition's slacks from so-port-8. Run census-1.2
reads the top of that run without building anything, and counts its cells,
repeaters, hold cells and power, so its timing, routing and area columns
read n/a. Runs top-17 to top-28 hold the release 1.3 top's units in regions,
each on the partition of this release, and most stopped at the stage named
once its fault was found. Run port-15 and release-1.3-a are the partition
and the top of a release run from a clean checkout of commit 5ef80fc, whose
top failed sign-off on pins that its ECO stage had deleted; release-1.3-a
has the layout of top-27. Runs top-29 to top-33 redo top-28's input hold
stage and finish with the port margins of commit 4bb2a9e and the repeater
sizing of commit 67b7a78 (top-31 from global routing), top-34 rebuilds
the top with the global-route repair's cell moves off, and top-35 to top-37
hold the regions again at global route. Runs port-16 with release-1.3-b
and port-17 with release-1.3 are the two release runs of release 1.3, from
clean checkouts of commits a45ed7b and 7264740; every partition from port-15
on has the same layout, and release-1.3-b and release-1.3 are built by the
flows of top-30 and top-33. Runs top-38 to top-42 rebuild the top of
release 1.3 over its partition, each from the stage that it changed, and
gr-1 to gr-5 redo only top-40's global-route stage, so their slacks are
the last row of that stage's setup repair, on routed estimates and against
the setup margin. Run port-18 with release-1.3.1 is the release run of
release 1.3.1, from a clean checkout of commit 72ae4c1, with the
partition's slacks from so-port-12; its top has top-42's figures. Runs
top-43 to top-46 redo the release's top from its input hold stage with
spare hold cells taken out; top-44 and later were built from empty on a
new machine. Run port-19 with release-1.3.2 is the release run of release
1.3.2, from a clean checkout of commit 337e9de on another new machine, with
the partition's slacks from so-port-13; its top has top-46's figures. Run
port-20 is the partition of the repaired RTL with its outline derived anew,
whose 8,981.3 um2 die failed the area goal. Runs port-21 and release-1.4
are the layout of release 1.4, with the partition's slacks from so-port-14
and the top's flat slacks. Runs port-22 and release-1.4.1 are the layout of
release 1.4.1, with the partition's slacks from so-port-15 and the top's
flat slacks after its output sizing stage. Runs port-23 and top-47 are
the layout of the repaired RTL of release 1.4.2, with the partition's
slacks from so-port-16 and the top's flat slacks; release-1.4.2 is top-47
after the output sizing stage with its wider margin. Runs port-24 and
top-48 are the layout of the repaired RTL of release 1.4.3, with the
partition's slacks from so-port-17 and the top's flat slacks, whose hold
misses on host input paths; release-1.4.3 is top-48 after the output stage
took the host input paths short of setup.

===============  =================  ==============  ==============  =========  =========  =====  ==========  =================================
Run              Stage reached      WNS (ps)        TNS (ps)        Hold (ps)  Overflow   DRC    Area (um2)  Record
===============  =================  ==============  ==============  =========  =========  =====  ==========  =================================
align-4          synthesis          -221 (est.)     n/a             n/a        n/a        n/a    4,756       ``align_depth.rst``
align-6          synthesis          -171 (est.)     n/a             n/a        n/a        n/a    4,949       ``align_depth.rst``
port-01          global placement   n/a             n/a             n/a        0.099      n/a    n/a         ``flow_checks.rst``
port-02          detailed place     +39.7           0               +25.6      0.099      n/a    5,660       ``placement_01.rst``
top-01           detailed place     -35.7 (core)    -35.7 (core)    +26.7      0.099      n/a    6,327       ``placement_01.rst``
port-03          detailed place     +49.3           0               +23.6      0.099      n/a    5,398         ``placement_02.rst``
top-02           detailed place     +72.6 (core)    0 (core)        +23.1      0.099      n/a    6,082       ``placement_02.rst``
port-05          detailed route     n/a             n/a             n/a        14 edges   5      n/a         ``routing_01.rst``
port-07          GDS                +55.5 (est.)    0               +2.1 est.  14 edges   0      5,764       ``routing_01.rst``
port-09          GDS                +41.4 (est.)    0               +3.0 est.  12 edges   0      5,764       ``routing_01.rst``
port-10          GDS                +33.1           0               +8.4       12 edges   0      5,724       ``routing_01.rst``
top-03           clock tree         n/a             n/a             n/a        n/a        n/a    n/a         ``routing_02.rst``
top-05           detailed route     n/a             n/a             n/a        16 edges   2,195  n/a         ``routing_02.rst``
top-06           detailed route     n/a             n/a             n/a        16 edges   2,902  n/a         ``routing_02.rst``
top-07           GDS                met (est.)      0               -1.9 est.  12 edges   0      7,923       ``routing_02.rst``
port-11          GDS                +72.0           0               +6.4       10 edges   0      5,721       ``routing_01.rst``
top-08           GDS                -2.0            -3.4            -8.2       n/a        0      7,672       ``routing_02.rst``
top-09           GDS                -1,734          -787,636        +10.1      n/a        0      7,887       ``routing_02.rst``
top-10           GDS                met             0               -16.3      93 edges   0      7,918       ``routing_02.rst``
top-11           GDS                -144.5 (flat)   -36,423 (flat)  +3.8       n/a        0      7,994       ``closure_01.rst``
top-12           GDS                -315.4 (flat)   -3,267 (flat)   +5.5       n/a        0      7,529       ``closure_01.rst``
top-13           GDS                -14.5 (flat)    -34 (flat)      +0.6       n/a        0      7,282       ``closure_01.rst``
top-14           GDS                +27.4 (flat)    0 (flat)        +8.2       105 edges  0      7,417       ``closure_01.rst``
port-12          GDS                +46.6           0               +6.4       n/a        0      5,729       ``release_1.0.rst``
release-1.0      GDS                -301.0 (flat)   -1,471 (flat)   +6.8       n/a        0      7,137       ``release_1.0.rst``
top-15           GDS                -313.2 (flat)   -2,658 (flat)   +6.7       n/a        0      n/a         ``release_1.0.rst``
top-16           GDS                +8.9 (flat)     0 (flat)        -3.9       n/a        0      n/a         ``release_1.0.rst``
port-13          GDS                +51.7           0               +7.7       n/a        0      5,792       ``release_1.1.rst``
release-1.1      GDS                +22.3 (flat)    0 (flat)        +5.3       n/a        0      6,918       ``release_1.1.rst``
duty-1           GDS                -35.7 (flat)    -1,468 (flat)   -10.7      n/a        8      7,297       ``clock_duty.rst``
duty-2           GDS                -15.9 (flat)    -925 (flat)     -4.7       n/a        8      7,299       ``clock_duty.rst``
duty-3           GDS                +1.8 (flat)     0 (flat)        +8.3       n/a        8      7,300       ``clock_duty.rst``
port-14          GDS                +23.1           0               +7.8       n/a        0      5,901       ``release_1.2.rst``
release-1.2      GDS                +4.9 (flat)     0 (flat)        +7.5       n/a        8      7,354       ``release_1.2.rst``
census-1.2       GDS (read only)    n/a             n/a             n/a        n/a        n/a    n/a         ``census_1.2.rst``
top-17           global route       n/a             n/a             n/a        n/a        n/a    n/a         ``regions_01.rst``
top-18           input hold         n/a             n/a             n/a        n/a        n/a    n/a         ``regions_01.rst``
top-19           detailed place     n/a             n/a             n/a        n/a        n/a    n/a         ``regions_01.rst``
top-20           clock repair       -727 (flow)     n/a             n/a        n/a        n/a    n/a         ``regions_01.rst``
top-21           detailed place     -586 (placed)   n/a             n/a        n/a        n/a    n/a         ``regions_01.rst``
top-22           input hold         n/a             n/a             n/a        n/a        n/a    n/a         ``regions_01.rst``
top-23           GDS                -93.1 (flat)    -250 (flat)     +5.2       n/a        8      n/a         ``regions_01.rst``
top-24           clock repair       n/a             n/a             n/a        n/a        n/a    n/a         ``regions_01.rst``
top-25           input hold         n/a             n/a             n/a        n/a        n/a    n/a         ``regions_01.rst``
top-26           GDS                -10.2 (flat)    -162 (flat)     +8.3       n/a        8      n/a         ``regions_01.rst``
top-27           GDS                +13.4 (flat)    0 (flat)        +7.8       n/a        8      8,498       ``regions_01.rst``
port-15          GDS                +23.1           0               +7.8       n/a        0      5,901       ``release_1.3a.rst``
release-1.3-a    GDS                +13.4 (flat)    0 (flat)        +7.8       n/a        8      8,498       ``release_1.3a.rst``
top-28           GDS                -12.4 (flat)    -20 (flat)      -1.2       n/a        8      8,477       ``regions_01.rst``
top-29           GDS                +25.0 (flat)    0 (flat)        -1.2       n/a        8      8,477       ``port_margins_01.rst``
top-30           GDS                +25.0 (flat)    0 (flat)        +5.1       n/a        8      8,477       ``port_margins_01.rst``
top-31           input hold         n/a             n/a             n/a        n/a        n/a    n/a         ``port_margins_01.rst``
top-32           GDS                +23.7 (flat)    0 (flat)        +5.1       n/a        8      7,868       ``port_margins_01.rst``
top-33           GDS                +20.0 (flat)    0 (flat)        +5.1       n/a        8      7,666       ``port_margins_01.rst``
top-34           finish             n/a             n/a             n/a        n/a        n/a    7,894       ``port_margins_01.rst``
top-35           finish             n/a             n/a             n/a        n/a        n/a    n/a         ``port_margins_01.rst``
top-36           GDS                +24.8 (flat)    0 (flat)        +6.7       n/a        8      7,695       ``port_margins_01.rst``
top-37           finish             +13.5 (flat)    0 (flat)        +0.8       n/a        8      n/a         ``port_margins_01.rst``
port-16          GDS                +23.1           0               +7.8       n/a        0      5,901       ``release_1.3.rst``
release-1.3-b    GDS                +25.0 (flat)    0 (flat)        +5.1       n/a        8      8,477       ``release_1.3.rst``
port-17          GDS                +23.1           0               +7.8       n/a        0      5,901       ``release_1.3.rst``
release-1.3      GDS                +20.0 (flat)    0 (flat)        +5.1       n/a        8      7,666       ``release_1.3.rst``
top-38           GDS                +9.1 (flat)     0 (flat)        +7.5       n/a        n/a    n/a         ``clock_routes_01.rst``
top-39           GDS                +20.9 (flat)    0 (flat)        -3.0       n/a        n/a    n/a         ``clock_routes_01.rst``
top-40           GDS                +9.1 (flat)     0 (flat)        +7.5       n/a        n/a    7,978       ``clock_routes_01.rst``
gr-1             global route       -8.3            -125.6          n/a        n/a        n/a    n/a         ``clock_routes_01.rst``
gr-2             global route       -8.3            -125.6          n/a        n/a        n/a    n/a         ``clock_routes_01.rst``
gr-3             global route       -35.1           -35.1           n/a        n/a        n/a    n/a         ``clock_routes_01.rst``
gr-4             global route       +17.1           0               n/a        n/a        n/a    n/a         ``clock_routes_01.rst``
gr-5             global route       +17.4           0               n/a        n/a        n/a    n/a         ``clock_routes_01.rst``
top-41           GDS                +19.0 (flat)    0 (flat)        +3.2       n/a        n/a    7,801       ``clock_routes_01.rst``
top-42           GDS                +19.1 (flat)    0 (flat)        +4.9       n/a        8      7,693       ``clock_routes_01.rst``
port-18          GDS                +23.1           0               +7.8       n/a        0      5,901       ``release_1.3.1.rst``
release-1.3.1    GDS                +19.1 (flat)    0 (flat)        +4.9       n/a        8      7,693       ``release_1.3.1.rst``
top-43           GDS                +19.2 (flat)    0 (flat)        +4.0       n/a        8      7,518       ``hold_cells_01.rst``
top-44           GDS                +19.1 (flat)    0 (flat)        +4.8       n/a        8      7,448       ``hold_cells_01.rst``
top-45           GDS                +17.5 (flat)    0 (flat)        +3.4       n/a        8      7,262       ``hold_cells_01.rst``
top-46           GDS                +17.7 (flat)    0 (flat)        +4.2       n/a        8      7,321       ``hold_cells_01.rst``
port-19          GDS                +23.1           0               +7.8       n/a        0      5,901       ``release_1.3.2.rst``
release-1.3.2    GDS                +17.7 (flat)    0 (flat)        +4.2       n/a        8      7,321       ``release_1.3.2.rst``
port-20          GDS                +27.1           0               +5.2       n/a        0      5,844       ``release_1.4.rst``
port-21          GDS                +11.0           0               +8.1       n/a        0      5,886       ``release_1.4.rst``
release-1.4      GDS                +15.9 (flat)    0 (flat)        +4.4       n/a        8      7,355       ``release_1.4.rst``
port-22          GDS                +18.0           0               +7.4       n/a        0      5,888       ``release_1.4.1.rst``
release-1.4.1    GDS                +12.3 (flat)    0 (flat)        +0.6       n/a        8      7,423       ``release_1.4.1.rst``
port-23          GDS                +39.5           0               +7.6       n/a        0      5,886       ``release_1.4.2.rst``
top-47           GDS                -11.0 (flat)    -43.5 (flat)    +2.7       n/a        8      7,410       ``release_1.4.2.rst``
release-1.4.2    GDS                +10.3 (flat)    0 (flat)        +2.7       n/a        8      7,452       ``release_1.4.2.rst``
port-24          GDS                +16.5           0               +7.3       n/a        0      5,994       ``release_1.4.3.rst``
top-48           GDS                +20.0 (flat)    0 (flat)        -5.1       n/a        8      7,755       ``release_1.4.3.rst``
release-1.4.3    GDS                +20.3 (flat)    0 (flat)        -5.1       n/a        8      7,755       ``release_1.4.3.rst``
===============  =================  ==============  ==============  =========  =========  =====  ==========  =================================

2. Notes
========

Run port-01 stopped at the scan stitch, because the constraints of the time
left the scan inputs untimed in the functional mode. The stage check found
it, and the constraints were mended before port-02.

In top-01 the "path delay" group misses by up to 356 ps (TNS -1,851 ps over
11 endpoints). These are paths from the reset pins, bounded at 1 ns, into
the partitions' placed timing view and to the host valid outputs. The
record of the first placement gives their causes.
