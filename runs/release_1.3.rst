=========================
Cardwell-RAIM release 1.3
=========================

Release 1.3 is not signed off at the top. The partition ``raim_port`` ends
in SIGNOFF PASS. The top ``raim_top`` ends in SIGNOFF OPEN, with slack open
on the link pins alone (the ``tool:`` rows), and flat timing, which stands
in for those rows, passes on the same layout in every mode and corner. The
rate switch with SDF delays still has phases under 625 ps at the mux
outputs, 622 ps at SS and 619 ps at FF, each 1 ps shorter than in release
1.2.

1. Changes since release 1.2
============================

Release 1.3 pipelines every path between a port's slice (ordering unit,
read-return and write-merge control, rate switch) and the units that all
four ports share, and holds each slice in a region over its partition
(specification, sections 6 and 7.4). The changes are listed below.

===========================  ===================================================  ==========================================
Commits                      Cause                                                Change
===========================  ===================================================  ==========================================
``3ac1cdb``, ``a6acdde``,    one-cycle paths between each slice and the shared    slice crossings registered at both ends,
``d28ee07``, ``f1e7b13``     units pulled every unit toward the centre (census    credits with the scrub reserve, pipelined
                             of release 1.2)                                      write data with line offers, register
                                                                                  block registered at both ends, clock
                                                                                  gates on rarely loaded tables (RTL, after
                                                                                  the freeze)
``044e11a``, ``4113455``,    the slices' logic spread over the partitions of      regions for the slices, the distribution
``13cfb6b``, ``1d47f65``     other ports                                          and the register block; scan routes and
                                                                                  trees that respect them
``783d3c2``                  the ECO stage deleted seven ``mem3`` output pins     a spare hold cell that drives a pin stays
                             (release run at ``5ef80fc``)
``4bb2a9e``                  flat setup -12.4 ps and hold -1.2 ps, and two pins   port margins of the input hold stage
                             over the slew limit (top-28)                         (``port_margins_01.rst``)
``67b7a78``                  3,214 repeaters of the two largest sizes held        repeaters sized down where slack allows
                             1.07 mW (top-28)
``7264740``                  the partition's slow-mode power had moved to         the top's slow configuration counts it at
                             5.3375 mW (release run at ``a45ed7b``)               5.34 mW
===========================  ===================================================  ==========================================

The RTL change after the freeze has the placement review of release 1.2 as
its reason. The locked testbench passes on it unchanged, with mutants and
coverage, in the sign-off runs below. The design review rows R18 to R22
(``make check-review``) cover the plan review's findings.

2. Runs
=======

Two release runs were made, each one ``make signoff SIGNOFF_FLAGS=--record``
from a clean checkout with an empty build folder.

The run at commit ``a45ed7b`` (port-16, release-1.3-b; sign-off runs
so-port-10 and so-top-8) built top-30's flow. Its partition ended in
SIGNOFF PASS and its top in SIGNOFF OPEN on the ``tool:`` rows. Its block
power was 125.53 mW, over the aim, and its slow-mode power check failed,
because the top's configuration still counted the partition at release
1.2's 5.38 mW where the partition's run gave 5.3375 mW. Its
``make signoff`` ended with "signoff: 12 passed, 3 failed".

The run at commit ``7264740`` (port-17, release-1.3; so-port-11 and so-top-9)
is the release. It adds the repeater sizing of commit ``67b7a78`` and the
slow-mode figure. Its partition's ``final.def`` equals that of the earlier
run and of release-1.3-a byte for byte, and its top has the cell counts,
cell area and sign-off power of the working-tree run top-33. It took about
120 minutes on 8 threads. The
verdicts are listed below.

=====================  ================================================================  =========
Part                   Verdict                                                           Run
=====================  ================================================================  =========
``raim_port``          SIGNOFF PASS, every mode at SS, TT and FF                         so-port-11
``raim_top``           SIGNOFF OPEN: 28 checks pass, slack open on the ``tool:`` rows    so-top-9
Flat timing            pass in every mode and corner                                     own check
Clock insertion        pass for every clock, mode and partition                          own check
Clock duty cycle       report written for every mode at SS, TT and FF                    own check
Scan shift             pass, 40 chains, 43,612 flops (block), 8 chains, 8,713            own check
                       (partition)
Floorplan and scan     pass at both levels                                               own check
Rate switch, RTL       pass, shortest phase 625 ps                                       own check
Rate switch, netlists  pass, shortest phase 625 ps                                       own check
Rate switch, SDF       fail: phases of 622 ps (SS) and 619 ps (FF), no other error       own check
Reset, four-state      pass, 43 of 43 outputs                                            own check
Read latency           pass, 9 cycles at worst, every port fast and every port slow      own check
Power in each mode     pass: block 119.4 and 57.7 mW (slow, shift; estimates)            own check
Hand-off views         pass at both levels                                               own check
=====================  ================================================================  =========

``make signoff`` ends with "signoff: 13 passed, 2 failed" (the top's
sign-off and the timed rate switch). The top's closing line is this::

  SIGNOFF OPEN raim_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Its slack item lists 1,036 link outputs that miss setup by up to 0.62 ns
and 948 link inputs that miss hold by up to 0.58 ns, all against the ideal
edge of the memory clocks, as in release 1.2. The rows were tried again in
this run and stay open: the sign-off command (signoff 1.6d) still leaves
the registers inside a hardened block out of the mean clock arrival. No
other endpoint of the top misses.

The flat timing summary is this::

  mode   corner  setup WNS  setup TNS  hold WNS  hold TNS  failing endpoints  result
  fast   slow         20.0        0.0      18.5       0.0                  0  pass
  fast   fast        194.8        0.0       5.1       0.0                  0  pass
  slow   slow         20.0        0.0      18.5       0.0                  0  pass
  slow   fast        194.8        0.0       5.1       0.0                  0  pass
  shift  slow        106.7        0.0      18.5       0.0                  0  pass
  shift  fast        540.5        0.0       8.3       0.0                  0  pass

The main figures are listed below.

==============================  ==============================  ==============
Figure                          Measured                        Run
==============================  ==============================  ==============
Partition setup and hold        +23.1 ps, +7.8 ps               so-port-11
Flat setup and hold (block)     +20.0 ps, +5.1 ps               flat check
Insertion, ``clk_core``         means 573.5 to 593.9 ps at the  flat check
                                partitions, 597.4 ps at the
                                top's registers
Insertion, port clock           fast 697.8 to 713.4 ps, slow    flat check
                                698.6 to 707.6 ps (means)
Skew, worst domain              46.2 ps (``clk_core``)          flat check
Power, fast workload            6.50 mW partition, 124.87 mW    so-port-11,
                                block (estimate)                so-top-9
Static IR drop                  0.21% partition, 1.91% top      so-port-11,
                                (estimate)                      so-top-9
Mutants caught                  27 of 30 partition, 29 of 30    so-port-11,
                                top                             so-top-9
Coverage, lines and branches    99.7% and 99.6% partition,      so-port-11,
                                99.9% and 99.5% top             so-top-9
Cells of the top's own logic    35,578 at synthesis, 58,883     so-top-9,
                                routed                          final stage
Cell area of the top            7,411.1 um2 (sign-off), 7,665.8 so-top-9,
                                um2 with taps                   final stage
Wire length of the top          901,850 um (564,532 in 1.2)     so-top-9
Die area                        8,793.7 um2 and 106,380 um2     so-port-11,
                                                                so-top-9
==============================  ==============================  ==============

3. Clock duty cycle and the timed rate switch
=============================================

The duty-cycle report gives -2.4 to -1.6 ps at the mux outputs at SS and
+2.6 to +7.7 ps at FF in ``fast`` (release 1.2: -1.0 to -0.7 and +2.6 to
+5.0 ps). The two outer ports read +6.9 and +7.7 ps at FF and the two inner
ones +2.6 and +2.7 ps. The timed runs switched port 1 from fast to slow and
back four times at each corner while all four ports carried reads and
writes. The shortest phases at the mux output of each port, high over low,
in ps, are listed below.

======  ====  =============  =============  ==============  ==============
Corner  Port  Fast           Slow           Fast to slow    Slow to fast
======  ====  =============  =============  ==============  ==============
SS      0     624 / 626      none           624 / 626       624 / 626
SS      1     625 / 625      833 / 834      625 / 625       625 / 625
SS      2     624 / 626      none           624 / 626       624 / 626
SS      3     622 / 628      none           622 / 628       622 / 628
FF      0     630 / 620      none           630 / 620       630 / 620
FF      1     628 / 622      840 / 827      628 / 622       628 / 622
FF      2     626 / 624      none           626 / 624       626 / 624
FF      3     631 / 619      none           631 / 619       631 / 619
======  ====  =============  =============  ==============  ==============

No switch gave a phase shorter than the steady phases of its port, and the
error split shows the phases alone ("bench 0, host 0, far ends 0, mux
outputs 47910 (phases under 625 ps 47910, others 0)" at SS, 56,788 at FF).
The shortest phases are 1 ps shorter than in release 1.2 at both corners,
on port 3 at each. The clock routes to the partitions are built by the same
script as in release 1.2, and the distortion that grew is on the outer
ports, whose routes take the far ends of the trunk wire. Arrivals read on
the release's top at FF (mean of early and late, falling minus rising edge,
less half the period) locate it in the first inverter of each route's
driver pair, as listed below, in ps.

=====  =====================  ================  ===================  =============
Port   Rising arrival at the  Distortion at     Distortion at its    Distortion at
       first inverter         its input         output               the pin
=====  =====================  ================  ===================  =============
0      85.4                   +0.9              +7.2                 +5.7
1      36.9                   +0.0              +2.5                 +1.5
2      36.7                   -0.1              +2.3                 +1.4
3      90.5                   +0.7              +8.2                 +6.6
=====  =====================  ================  ===================  =============

The outer ports' first inverters take an edge that has come over some
50 ps of trunk wire, and turn its slow slope into about 7 ps of distortion,
against 2.5 ps on the inner ports. A repeater on the trunk ahead of them, or
the first inverter placed at the trunk driver, would give them the inner
ports' edge. This was found after the release run and not tried. It is
listed with the pending row.

4. Power in each mode and hand-off
==================================

The power runs of the slow and shift modes pass, and each top configuration
counts the partition at its own run's figure (5.34 and 3.38 mW against
5.3375 and 3.3773 mW). The block draws 124.87 mW in the fast workload,
119.44 mW with every port slow and 57.69 mW in shift, all estimates, since
the SRAMs have typical views only and count with the IR allowance. The
census of this build (``census_1.3.rst``) splits each figure by group. The
hand-off folder holds the GDS, LEF, timing views of each mode and corner,
netlists, parasitics and mode constraints of both levels, and its check
passes at both levels.

5. Aims of the change
=====================

The aims of the change, measured on the routed top of this release, are
listed below, from the census of its build (``census_1.3.rst``).

==========================================  ==================  ==================  ======
Aim                                         Release 1.2         Release 1.3         Met
==========================================  ==================  ==================  ======
Repeaters, at most half of 1.2's            17,307              7,845               yes
Hold cells, at most half of 1.2's           8,377               10,013              no
Every slice's cells inside its region       not held            4 of 29,746         no
                                                                outside
Block power, fast workload, below 1.2's     124.96 mW           124.87 mW           yes
Read latency within 14 cycles, line drain   9 and 16            9 and 16            yes
at 16
==========================================  ==================  ==================  ======

The hold cells sit on the link outputs in ``shift``, on the partition to
slice paths at FF, behind the host inputs and in front of the SRAM inputs
(``regions_01.rst``, section 3). The four slice cells are resized by the
setup repair on global routes, which legalizes them 70 to 80 um south into
the channels between the partitions. Holding the regions again at that
stage kept them in, but cost the repeater or the power aim
(``port_margins_01.rst``, sections 6 and 7).

6. Not checked
==============

* The DRC deck ran on 36 of the partition's 98 windows and 225 of the top's
  1,122, as the sign-off command draws them.
* Paths that touch the SRAMs, and the power and IR drop of the top, rest on
  the SRAMs' typical-only views and are estimates.
* Mutant 18 of the partition still survives the sign-off bench
  (specification, section 10.2), as in release 1.2.
* The top's IR analysis feeds each supply over every M7 strap pin, and the
  chip's bump sites are not modelled.
