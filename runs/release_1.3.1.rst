===========================
Cardwell-RAIM release 1.3.1
===========================

Release 1.3.1 is not signed off at the top. The partition ``raim_port``
ends in SIGNOFF PASS. The top ``raim_top`` ends in SIGNOFF OPEN, with slack
open on the link pins alone (the ``tool:`` rows), and flat timing, which
stands in for those rows, passes on the same layout in every mode and
corner. The rate switch with SDF delays still has phases under 625 ps at
the mux outputs, 623 ps at SS and 622 ps at FF, no shorter than in release
1.2 (623 and 620 ps) and longer than in release 1.3 (622 and 619 ps).

1. Changes since release 1.3
============================

Release 1.3.1 changes the top's layout flow only; the RTL, the constraints
and the partition's layout are those of release 1.3. The changes and the
runs that found their causes are in ``clock_routes_01.rst``.

===========  ===================================================  ==========================================
Commits      Cause                                                Change
===========  ===================================================  ==========================================
``01bd813``  the outer ports' first route inverters took the      the long memory-clock routes repeated by
             slow edge of 137 um of wire behind one buffer, and   inverter pairs, no wire longer than 75 um
             the timed rate switch lost 1 ps (release 1.3)        between stages
``f9de0f4``  four slice cells legalized outside their regions     slice cells outside their regions after
             by the setup repair on global routes (release 1.3)   that repair set back and legalized alone
``c567d72``  flat hold in shift missed by 3.0 ps on a host input  scan-clock inputs keep the ports' hold
             without setup room for a pad (top-39)                margin; their hold cells may grow
``a6633e9``  the setup repair on global routes took its work      that repair takes out no buffers
             back whole once timed in full (top-38, top-40)
``a413868``  1,242 scan flops sized otherwise than in release     scan flops sized down while slack allows
             1.3, drawing 0.15 mW more (top-41)
===========  ===================================================  ==========================================

Commit ``1959188``, after the release run, only lets the two size-down
steps share one loop; rebuilt from the run's ECO database with it, the
routed top is byte-identical to the run's.

2. Run
======

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
``72ae4c1`` with an empty build folder (port-18, release-1.3.1; sign-off
runs so-port-12 and so-top-10) is the release. It took 73 minutes on 8
threads. Its partition's ``final.def`` equals release 1.3's byte for byte,
and its top has the cell counts, flat timing and sign-off power of the
working-tree run top-42. The verdicts are listed below.

=====================  ================================================================  ==========
Part                   Verdict                                                           Run
=====================  ================================================================  ==========
``raim_port``          SIGNOFF PASS, every mode at SS, TT and FF                         so-port-12
``raim_top``           SIGNOFF OPEN: 28 checks pass, slack open on the ``tool:`` rows    so-top-10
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
Power in each mode     pass: block 119.4 and 57.8 mW (slow, shift; estimates)            own check
Hand-off views         pass at both levels                                               own check
=====================  ================================================================  ==========

``make signoff`` ends with "signoff: 13 passed, 2 failed" (the top's
sign-off and the timed rate switch). The top's closing line is this::

  SIGNOFF OPEN raim_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Its slack item lists 1,036 link outputs that miss setup by up to 0.62 ns
and 948 link inputs that miss hold by up to 0.59 ns, all against the ideal
edge of the memory clocks, as in releases 1.2 and 1.3. The rows were tried
again in this run and stay open: the sign-off command (signoff 1.6d) still
leaves the registers inside a hardened block out of the mean clock arrival.
No other endpoint of the top misses.

The flat timing summary is this::

  mode   corner  setup WNS  setup TNS  hold WNS  hold TNS  failing endpoints  result
  fast   slow         19.1        0.0      24.9       0.0                  0  pass
  fast   fast        191.8        0.0       5.9       0.0                  0  pass
  slow   slow         19.1        0.0      24.9       0.0                  0  pass
  slow   fast        191.8        0.0       5.9       0.0                  0  pass
  shift  slow        142.9        0.0      24.9       0.0                  0  pass
  shift  fast        552.7        0.0       4.9       0.0                  0  pass

3. Clock duty cycle and the timed rate switch
=============================================

At the mux outputs in ``fast`` the duty-cycle report gives -1.6 to -0.8 ps
at SS and +2.3 to +3.2 ps at FF (release 1.3: -2.4 to -1.6 and +2.6 to
+7.7 ps); in ``slow``, +0.4 to +2.2 and +4.2 to +5.3 ps (release 1.3: +0.6
to +1.3 and +4.4 to +10.2 ps). The two outer ports now read as the inner
ones. The timed runs switched port 1 from fast to slow and back four times
at each corner while all four ports carried reads and writes. The shortest
phases at the mux output of each port, high over low, in ps, are listed
below.

======  ====  =============  =============  ==============  ==============
Corner  Port  Fast           Slow           Fast to slow    Slow to fast
======  ====  =============  =============  ==============  ==============
SS      0     626 / 624      none           626 / 624       626 / 624
SS      1     623 / 627      837 / 830      623 / 627       623 / 627
SS      2     625 / 625      none           625 / 625       625 / 625
SS      3     624 / 626      none           624 / 626       624 / 626
FF      0     626 / 624      none           626 / 624       626 / 624
FF      1     627 / 623      837 / 830      627 / 623       627 / 623
FF      2     628 / 622      none           628 / 622       628 / 622
FF      3     626 / 624      none           626 / 624       626 / 624
======  ====  =============  =============  ==============  ==============

No switch gave a phase shorter than the steady phases of its port. The
shortest phases, 623 ps at SS on port 1 and 622 ps at FF on port 2, now
fall on the inner ports, whose routes did not change; in the working-tree
runs of the same clock routes they moved by 1 ps between ports from one
layout to the next (``clock_routes_01.rst``, section 1). Every port has a
phase under 625 ps at one corner or the other, so the pending row stays
open.

4. Figures
==========

The main figures are listed below.

==============================  ==============================  ==============
Figure                          Measured                        Run
==============================  ==============================  ==============
Partition setup and hold        +23.1 ps, +7.8 ps               so-port-12
Flat setup and hold (block)     +19.1 ps, +4.9 ps               flat check
Insertion, ``clk_core``         means 575.7 to 599.6 ps at the  flat check
                                partitions, 602.2 ps at the
                                top's registers
Insertion, port clock           fast 703.4 to 715.7 ps, slow    flat check
                                707.0 to 715.5 ps (means)
Skew, worst domain              52.4 ps (``clk_core``)          flat check
Power, fast workload            6.50 mW partition, 124.84 mW    so-port-12,
                                block (estimate)                so-top-10
Power, slow and shift           119.41 and 57.77 mW block       power runs
                                (estimates)
Static IR drop                  0.21% partition, 1.91% top      so-port-12,
                                (estimate)                      so-top-10
Mutants caught                  27 of 30 partition, 29 of 30    so-port-12,
                                top                             so-top-10
Cells of the top's own logic    35,578 at synthesis, 59,496     so-top-10,
                                routed                          final stage
Cell area of the top            7,438.1 um2 at sign-off,        so-top-10,
                                7,692.8 um2 with taps           final stage
SLVT share of the top's cells   15.5% (12.3% in release 1.3)    floorplan check
Wire length of the top          925,216 um (901,851 in 1.3)     so-top-10
Die area                        8,793.7 um2 and 106,380 um2     so-port-12,
                                                                so-top-10
==============================  ==============================  ==============

5. Aims of release 1.3
======================

The aims of release 1.3, measured on the routed top of each release by the
census (``census_1.2.rst``, ``census_1.3.rst``, ``census_1.3.1.rst``), are
listed below.

==========================================  ===========  ===========  =============  ====
Aim                                         Release 1.2  Release 1.3  Release 1.3.1  Met
==========================================  ===========  ===========  =============  ====
Repeaters, at most half of 1.2's            17,307       7,845        8,360          yes
Hold cells, at most half of 1.2's           8,377        10,013       10,027         no
Every slice's cells inside its region       not held     4 outside    0 outside      yes
Block power, fast workload, below 1.2's     124.96 mW    124.87 mW    124.84 mW      yes
Read latency within 14, line drain at 16    9 and 16     9 and 16     9 and 16       yes
Timed rate switch no worse than 623/620 ps  623 / 620    622 / 619    623 / 622      yes
==========================================  ===========  ===========  =============  ====

The hold cells sit on the partition pins (3,400), the block pins (3,163,
most of them link outputs in ``shift``), the SRAM pins (1,210), within the
ports (1,049) and on scan chains (1,149), for the causes given in
``regions_01.rst``, section 3. No run of this release was made to cut them.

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
