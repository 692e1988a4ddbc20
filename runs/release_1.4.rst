=========================
Cardwell-RAIM release 1.4
=========================

Release 1.4 is not signed off at the top. The partition ``raim_port`` ends
in SIGNOFF PASS. The top ``raim_top`` ends in SIGNOFF OPEN, with slack open
on five items of the link pins alone (the ``tool:`` rows). The top's
sign-off run has no other failing endpoint in any mode or corner, and the
link pins, timed flat in the sign-off timer on both levels, pass in every
mode at SS and FF. The rate switch with SDF delays still has phases under
625 ps at the mux outputs, 622 ps at SS and 623 ps at FF. The repeaters at
the top almost double against release 1.3.2, for a cause not traced.

1. Changes since release 1.3.2
==============================

Release 1.4 repairs seven faults of the RTL and lays both levels out anew
with the same flow. Each repair has a test that fails on the RTL before it
and passes after it, listed in ``make check-repairs``.

===========================  ==========================================  ================================
Commits                      Repair                                      Test
===========================  ==========================================  ================================
``d9ae02b``                  a link reset loads the issue log's walk     ``check-order-head-reset``
                             with the head after this cycle's pass
``a5d270f``                  a rate switch survives a link reset; the    ``check-rate-link-reset-request``,
                             port-clock mux select moves only once the   ``check-rate-link-reset-mux``
                             mux has finished
``fe24ee0``                  a late channel rejoins only the answer      ``check-late-rejoin``
                             that its line start belongs to
``348b714``                  a marked channel keeps its alignment while  ``check-mark-move``
                             it stays in step
``a3f925f``                  poison is a flag beside the data, and a     ``check-poison``,
                             poisoned line is sent with check symbols    ``check-port-poison``
                             inverted
``7be486e``                  the write-acknowledge crossing has 8        ``check-write-ack-burst``
                             entries, for its pointer's round trip
``dbf9e54``                  ``read_latency`` checks each beat back to   ``check-core-reset-short``,
                             its pop                                     ``check-link-reset-short``
===========================  ==========================================  ================================

The repairs add 72 um2 of cells to the partition (4,637 um2 and 30,497
cells at synthesis). Derived anew at 62%, its die grew to 8,981.3 um2 and
failed the 8,800 um2 goal (run port-20), so the die is held at its size of
RTL freeze since ``c43abfa``, and the core is 63.1% full at the floorplan.
The floorplan check counts utilization from that figure since ``57dc0a4``.
The top's slow and shift power configurations count the partition at its
new figures (``d9d4217``).

Two checks stand beside the top's sign-off for the link pins (``663387f``).
``check-top-slack`` reads every mode and corner of the top's sign-off run
and fails on any failing endpoint that is not a link pin.
``check-link-timing`` times the link pins flat in the sign-off timer, on
both levels' sign-off netlists and parasitics and the top's mode
constraints, whose mean-arrival reference then reaches the link registers.
Both were seen to fail on bad inputs: ``check-top-slack`` on a doctored
negative row, a short line and a missing file, ``check-link-timing`` on
missing parasitics and on inputs timed in shift. The pending rows of the
link pins now name only the five items that the link pins fail. The flow's
repair budgets of the link pins are unchanged, since the link pins pass
in the sign-off timer.

2. Run
======

The release is one layout, built from empty in a clean checkout on 8
threads: the partition (port-21) at ``c43abfa`` in 4 minutes, the top
(release-1.4) at ``c43abfa`` in 87 minutes, 70 of them in the input hold
stage. The parts of ``make signoff`` then ran in the same checkout, with
``SIGNOFF_FLAGS=--record`` for the two sign-off runs, some of them side by
side: the sign-off runs, flat timing, insertion, duty cycle, floorplan,
scan shift, hand-off and the rate-switch runs at ``9ba9b63``, the power
runs at ``d9d4217``, and the link timing at ``d80bddb``. The commits
between change no input of the layout, and ``make -q raim_top`` found both
levels up to date at ``bd54050``. The verdicts are listed below.

=====================  ================================================================  ==========
Part                   Verdict                                                           Run
=====================  ================================================================  ==========
``raim_port``          SIGNOFF PASS, every mode at SS, TT and FF                         so-port-14
``raim_top``           SIGNOFF OPEN: 28 checks pass, slack open on the ``tool:`` rows    so-top-12
Top slack, other pins  pass, no failing endpoint outside the link pins                   own check
Link pins              pass in every mode at SS and FF                                   own check
Flat timing            pass in every mode and corner                                     own check
Clock insertion        pass for every clock, mode and partition                          own check
Clock duty cycle       report written for every mode at SS, TT and FF                    own check
Scan shift             pass, 40 chains, 44,372 flops (block), 8 chains, 8,894            own check
                       (partition)
Floorplan and scan     pass at both levels                                               own check
Rate switch, RTL       pass, shortest phase 625 ps                                       own check
Rate switch, netlists  pass, shortest phase 625 ps                                       own check
Rate switch, SDF       fail: phases of 622 ps (SS) and 623 ps (FF), no other error       own check
Reset, four-state      pass, 43 of 43 outputs                                            own check
Read latency           pass, 9 cycles at worst, every port fast and every port slow      own check
Power in each mode     pass: block 118.9 and 57.9 mW (slow, shift; estimates)            own check
Hand-off views         pass at both levels                                               own check
=====================  ================================================================  ==========

The top's closing line is this::

  SIGNOFF OPEN raim_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Its slack item lists 1,036 link outputs that miss setup by up to 0.62 ns
and 948 link inputs that miss hold by up to 0.59 ns, all against the ideal
edge of the memory clocks. The rows were tried again and stay open: the
sign-off command (signoff 1.6d) still leaves the registers inside a
hardened block out of the mean clock arrival. The two own checks on the
same run give this::

  mode   corner  endpoints  failing link  failing other  worst other (ps)
  fast   FF          44763           948              0               2.6
  slow   SS          44763          1984              0              10.2
  shift  FF          42974             0              0               2.6
  check-top-slack: PASS (no failing endpoint outside the link pins)

  mode   corner  input setup  failing  input hold  failing  output setup  failing  output hold  failing  result
  fast   slow           70.7        0        31.5        0         165.5        0        211.3        0  pass
  fast   fast          380.2        0         3.6        0         469.1        0         96.6        0  pass
  slow   slow          310.4        0        25.5        0         398.7        0        217.3        0  pass
  slow   fast          615.1        0         5.2        0         704.7        0         95.6        0  pass
  shift  slow              -        0           -        0        5143.3        0        213.1        0  pass
  shift  fast              -        0           -        0        5449.4        0        103.5        0  pass
  link_timing: PASS (build/link_timing/summary.txt)

The link inputs' hold at FF, +3.6 ps, is the smallest margin of the link
pins. The flat timing in the layout tool gives +4.4 ps as the worst hold
of the whole block at FF, so on the link inputs it reads at least 0.8 ps
more than the sign-off timer.

The flat timing summary is this::

  mode   corner  setup WNS  setup TNS  hold WNS  hold TNS  failing endpoints  result
  fast   slow         15.9        0.0      24.5       0.0                  0  pass
  fast   fast        187.2        0.0       4.4       0.0                  0  pass
  slow   slow         15.9        0.0      24.5       0.0                  0  pass
  slow   fast        187.2        0.0       4.4       0.0                  0  pass
  shift  slow        124.4        0.0      24.5       0.0                  0  pass
  shift  fast        583.5        0.0       4.4       0.0                  0  pass

3. Rate switch with SDF delays
==============================

The timed runs switched port 1 four times at each corner while all four
ports carried reads and writes. Every error counted is a phase under
625 ps at a mux output (32,130 at SS, 41,124 at FF); the bench, the host
and the far ends have none. The shortest phases are 622 ps at SS and
623 ps at FF (release 1.3.2: 623 and 622 ps). The duty-cycle distortion at
the fast mux outputs is -3.1 to -1.8 ps at SS and +2.1 to +3.5 ps at FF
(release 1.3.2: -1.6 to -0.8 and +2.3 to +3.2 ps). The row stays open.

4. Figures
==========

The main figures are listed below, against release 1.3.2.

==============================  ===========================  =========================  ==============
Figure                          Release 1.4                  Release 1.3.2              Run
==============================  ===========================  =========================  ==============
Partition setup and hold        +11.0 ps, +8.1 ps            +23.1 ps, +7.8 ps          so-port-14
Flat setup and hold (block)     +15.9 ps, +4.4 ps            +17.7 ps, +4.2 ps          flat check
Partition cells at synthesis    30,497                       30,083                     so-port-14
Partition utilization           63.1% (floorplan), 70.7%     62.0%, 70.5%               floorplan
                                (routed)
Top cells, synthesis and        35,446 and 61,051            35,578 and 54,782          so-top-12
routed
Repeaters and hold cells, top   15,848 and 4,567             8,360 and 5,313            census
Power, fast workload            6.65 mW partition,           6.50 mW, 124.69 mW         so-port-14,
                                125.18 mW block (estimate)                              so-top-12
Power, slow and shift (block)   118.86 and 57.90 mW          119.28 and 57.74 mW        power runs
Static IR drop                  0.18% partition, 1.91% top   0.21%, 1.91%               so-port-14,
                                                                                        so-top-12
Mutants caught                  partition 26 of 30, top 28   27 of 30, 29 of 30         so-port-14,
                                of 30                                                   so-top-12
Coverage, lines and branches    partition 99.7% and 99.2%,   99.7% and 99.6%, 99.9%     so-port-14,
                                top 99.7% and 99.2%          and 99.5%                  so-top-12
==============================  ===========================  =========================  ==============

The partition's setup in sign-off is +11.0 ps in ``shift`` at SS and
+63.4 ps in the functional modes. The survivors of the mutant checks are
answered in the specification, section 10.2, each new one by a test in
``make check-mutants``.

5. Not done or not met
======================

The repeaters at the top are 15,848, against 8,360 in release 1.3.2 and the
aim of at most 8,653; 6,551 of them come from setup repair at placement,
where the placed top missed setup on ``clk_core`` by up to 439.5 ps, mostly
within the ports' slices. The cause was not traced. The block's power in
the fast workload, 125.18 mW, is above release 1.2's 124.96 mW, mostly
through the partitions' own runs. The hold cells, 4,567, still miss the
aim of at most 4,188. A full ``make signoff`` as one command was not run
for this release; its parts were run as listed in section 2.

The weaknesses below were found while the repairs were made and are not
mended in this release:

- ``check-late-rejoin`` meets the fault of a late channel rejoining the
  wrong answer at its seed 1, but at only 2 of 6 other seeds, since a stale
  start lands in the joining window by timing.
- A channel that loses a line start while it runs ahead of the others is
  not paid off; its answer numbers stay wrong, with the channel erased and
  every line still corrected, until the link is quiet for 192 port cycles.
  A channel that comes back within 192 port cycles of its last start stays
  erased until then, so the partition unit test ``slow`` now keeps its dead
  channel silent past that time.
- A far end that breaks the 192-cycle response limit and then sends an
  older answer could be joined to the newest line.
- With the core reset and a port's link reset both low in mid-switch, the
  port-clock mux select still falls at once.
- ``read_latency`` no longer catches a lost beat; the testbenches do.
  ``write_latency`` of the read-return unit never fired in the short-reset
  runs and is unchanged.
- The tests of the new mutants run at the partition testbench's
  ``ALIGN_DEPTH`` of 6, not the built depth of 4.
