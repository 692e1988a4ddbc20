===========================
Cardwell-RAIM release 1.3.2
===========================

Release 1.3.2 is not signed off at the top. The partition ``raim_port``
ends in SIGNOFF PASS. The top ``raim_top`` ends in SIGNOFF OPEN, with slack
open on the link pins alone (the ``tool:`` rows), and flat timing, which
stands in for those rows, passes on the same layout in every mode and
corner. The rate switch with SDF delays still has phases under 625 ps at
the mux outputs, 623 ps at SS and 622 ps at FF, as in release 1.3.1.
Release 1.3.2 takes 4,714 spare hold cells out of the top: 5,313 remain,
against 10,027 in release 1.3.1.

1. Changes since release 1.3.1
==============================

Release 1.3.2 changes the top's input hold stage only; the RTL, the
constraints, the partition's layout and the top's layout up to its routed
repair are those of release 1.3.1. The changes and the runs that found
their causes are in ``hold_cells_01.rst``.

===========  ===================================================  ==========================================
Commits      Cause                                                Change
===========  ===================================================  ==========================================
``c7af037``  the hold repairs of the clock-tree, global-route     the input hold stage takes out each hold
             and routed stages each pad the paths that look       cell while the worst hold slack through
             short at their own stage: 10,027 hold cells in       it keeps 10 ps in the top's own reading
             release 1.3.1, 237 ps of padding on a path that      and 10 ps in a flat reading of the block
             needed some 30 ps (top-43 to top-45)                 with its routed partitions
``efd8067``  sign-off reads hold on paths from the partitions'    paths from the partitions' pins keep
             pins up to 22.8 ps worse than the layout tool's      35 ps in the top's own reading
             reading; with 10 ps kept, 116 ends missed by up to
             13.9 ps at FF (top-45)
===========  ===================================================  ==========================================

The two tools commits ``6fa7041`` and ``337e9de`` export the flat timer's
settings to the stage and note its use in ``tools/README.rst``.

2. Run
======

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
``337e9de`` with an empty build folder (port-19, release-1.3.2; sign-off
runs so-port-13 and so-top-11) is the release. It took 141 minutes on 8
threads, 28 of them in the top's input hold stage. The partition's
recorded figures equal release 1.3.1's, and the top has the hold cells
(5,313), flat timing and sign-off power of the working-tree run top-46.
The verdicts are listed below.

=====================  ================================================================  ==========
Part                   Verdict                                                           Run
=====================  ================================================================  ==========
``raim_port``          SIGNOFF PASS, every mode at SS, TT and FF                         so-port-13
``raim_top``           SIGNOFF OPEN: 28 checks pass, slack open on the ``tool:`` rows    so-top-11
Flat timing            pass in every mode and corner                                     own check
Clock insertion        pass for every clock, mode and partition                          own check
Clock duty cycle       report written for every mode at SS, TT and FF                    own check
Scan shift             pass, 40 chains, 43,612 flops (block), 8 chains, 8,713            own check
                       (partition)
Floorplan and scan     pass at both levels                                               own check
Rate switch, RTL       pass, shortest phase 625 ps                                       own check
Rate switch, netlists  pass, shortest phase 625 ps                                       own check
Rate switch, SDF       fail: phases of 623 ps (SS) and 622 ps (FF), no other error       own check
Reset, four-state      pass, 43 of 43 outputs                                            own check
Read latency           pass, 9 cycles at worst, every port fast and every port slow      own check
Power in each mode     pass: block 119.3 and 57.7 mW (slow, shift; estimates)            own check
Hand-off views         pass at both levels                                               own check
=====================  ================================================================  ==========

``make signoff`` ends with "signoff: 13 passed, 2 failed" (the top's
sign-off and the timed rate switch). The top's closing line is this::

  SIGNOFF OPEN raim_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Its slack item lists 1,036 link outputs that miss setup by up to 0.60 ns
and 948 link inputs that miss hold by up to 0.59 ns, all against the ideal
edge of the memory clocks, as in releases 1.2 to 1.3.1. The rows were
tried again in this run and stay open: the sign-off command (signoff 1.6d)
still leaves the registers inside a hardened block out of the mean clock
arrival. No other endpoint of the top misses: outside the link pins, the
worst hold slack in sign-off's timing tables is +5.2 ps at FF in every
mode (``g_slice[3].u_read_return.sram_write_data[104]``, a scan input), and
+13.8 ps at TT.

The flat timing summary is this::

  mode   corner  setup WNS  setup TNS  hold WNS  hold TNS  failing endpoints  result
  fast   slow         17.7        0.0      24.9       0.0                  0  pass
  fast   fast        192.8        0.0       6.1       0.0                  0  pass
  slow   slow         17.7        0.0      24.9       0.0                  0  pass
  slow   fast        192.8        0.0       6.1       0.0                  0  pass
  shift  slow        142.9        0.0      24.9       0.0                  0  pass
  shift  fast        552.5        0.0       4.2       0.0                  0  pass

Setup at SS is 1.4 ps less than in release 1.3.1 (+19.1 ps), as in the
working-tree runs top-45 and top-46 (``hold_cells_01.rst``, section 3).

3. Clock duty cycle and the timed rate switch
=============================================

The duty-cycle report at the mux outputs gives the figures of release
1.3.1: in ``fast``, -1.6 to -0.8 ps at SS and +2.3 to +3.2 ps at FF; in
``slow``, +0.4 to +2.2 and +4.2 to +5.3 ps. The timed runs switched port 1
from fast to slow and back four times at each corner while all four ports
carried reads and writes. The shortest phases at the mux output of each
port, high over low, in ps, are listed below.

======  ====  =============  =============  ==============  ==============
Corner  Port  Fast           Slow           Fast to slow    Slow to fast
======  ====  =============  =============  ==============  ==============
SS      0     626 / 624      none           626 / 624       626 / 624
SS      1     623 / 627      837 / 830      623 / 627       623 / 627
SS      2     625 / 625      none           625 / 625       625 / 625
SS      3     623 / 627      none           623 / 627       623 / 627
FF      0     626 / 624      none           626 / 624       626 / 624
FF      1     627 / 623      837 / 830      627 / 623       627 / 623
FF      2     628 / 622      none           628 / 622       628 / 622
FF      3     626 / 624      none           626 / 624       626 / 624
======  ====  =============  =============  ==============  ==============

Every error counted is a phase under 625 ps at a mux output (41,113 at SS,
57,466 at FF); the bench, the host and the links' far ends have none. No
switch gave a phase shorter than the steady phases of its port. Port 3 at
SS reads 623 ps against 624 ps in release 1.3.1, while its duty-cycle
figures are those of release 1.3.1; the cause of the 1 ps was not read.
The worst phases of the release, 623 and 622 ps, are those of release
1.3.1, and the pending row stays open.

4. Figures
==========

The main figures are listed below.

==============================  ==============================  ==============
Figure                          Measured                        Run
==============================  ==============================  ==============
Partition setup and hold        +23.1 ps, +7.8 ps               so-port-13
Flat setup and hold (block)     +17.7 ps, +4.2 ps               flat check
Insertion, ``clk_core``         means 575.7 to 599.7 ps at the  flat check
                                partitions, 602.2 ps at the
                                top's registers
Insertion, port clock           fast 703.1 to 715.6 ps, slow    flat check
                                706.9 to 715.4 ps (means)
Skew, worst domain              52.2 ps (``clk_core``)          flat check
Power, fast workload            6.50 mW partition, 124.69 mW    so-port-13,
                                block (estimate)                so-top-11
Power, slow and shift           119.28 and 57.74 mW block       power runs
                                (estimates)
Static IR drop                  0.21% partition, 1.91% top      so-port-13,
                                (estimate)                      so-top-11
Mutants caught                  27 of 30 partition, 29 of 30    so-port-13,
                                top                             so-top-11
Cells of the top's own logic    35,578 at synthesis, 54,782     so-top-11,
                                routed                          census
Cell area of the top            7,066.4 um2 at sign-off,        so-top-11,
                                7,321.1 um2 with taps           final stage
SLVT share of the top's cells   16.8% (15.5% in release 1.3.1)  floorplan check
Wire length of the top          921,469 um (925,216 in 1.3.1)   so-top-11
Die area                        8,793.7 um2 and 106,380 um2     so-port-13,
                                                                so-top-11
==============================  ==============================  ==============

The SLVT share rises with the cells taken out: 9,205 of the 54,782 cells
that the floorplan check counts are SLVT.

5. Aims of release 1.3
======================

The aims of release 1.3, measured on the routed top of each release by the
census (``census_1.2.rst``, ``census_1.3.rst``, ``census_1.3.1.rst``,
``census_1.3.2.rst``), are listed below.

==========================================  ===========  ===========  =============  =============  ====
Aim                                         Release 1.2  Release 1.3  Release 1.3.1  Release 1.3.2  Met
==========================================  ===========  ===========  =============  =============  ====
Repeaters, at most half of 1.2's            17,307       7,845        8,360          8,360          yes
Hold cells, at most half of 1.2's           8,377        10,013       10,027         5,313          no
Every slice's cells inside its region       not held     4 outside    0 outside      0 outside      yes
Block power, fast workload, below 1.2's     124.96 mW    124.87 mW    124.84 mW      124.69 mW      yes
Read latency within 14, line drain at 16    9 and 16     9 and 16     9 and 16       9 and 16       yes
Timed rate switch no worse than 623/620 ps  623 / 620    622 / 619    623 / 622      623 / 622      yes
==========================================  ===========  ===========  =============  =============  ====

The hold-cell aim is missed after three recorded attempts: a later clock
at the partitions' pins (top-22 and top-26, ``regions_01.rst``, section
3), spare hold cells taken out at fixed margins in the top's own reading
(top-43 and top-44) and with the flat reading and margins set by sign-off
(top-45 and top-46, ``hold_cells_01.rst``). Release 1.3.2 keeps the best
that holds every other target, 5,313 against the aim of 4,188. The margins
limit it: paths from the partitions' pins keep 35 ps in the top's own
reading, since sign-off reads them up to 22.8 ps worse, and every other
path keeps 10 ps. With 10 ps on every path, top-45 held 4,599 and missed
sign-off's hold by 13.9 ps.

6. Not checked
==============

* The DRC deck ran on 36 of the partition's 98 windows and 225 of the
  top's 1,122, as in earlier releases; the sign-off DRC item passes on the
  windows that it drew.
* The timed rate switch ran one switching pattern on port 1 at each corner;
  the other ports were timed only at their steady clocks.
* The power figures are estimates: the SRAMs count at their Liberty power
  plus the specification's allowance, and each partition at its own run's
  figure.
* The cause of the gap between the layout tool's and sign-off's reading of
  the core clock behind its mux (``hold_cells_01.rst``, section 4) was not
  found.
