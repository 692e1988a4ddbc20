=========================
Cardwell-RAIM release 1.2
=========================

Release 1.2 is not signed off at the top. The partition ``raim_port`` ends
in SIGNOFF PASS. The top ``raim_top`` ends in SIGNOFF OPEN: its slack is
open on the link pins (the ``tool:`` rows) and on two ``host_wr_data``
inputs that miss setup by up to 0.6 ps at SS. Flat timing, which stands in
for the tool rows, passes on the same layout in every mode and corner. The
rate switch with SDF delays still has phases under 625 ps at the mux
outputs (623 ps at SS, 620 ps at FF).

1. Changes since release 1.1
============================

The changes are listed below. The first three are the clock-path attempts
of ``clock_duty.rst``; the last came from the top's sign-off on the layout
of attempt 3.

===========  ==================================================  ==========================================
Commit       Cause                                               Change
===========  ==================================================  ==========================================
``dcbe9e3``  AND2, OR2 and AO22 in both clock muxes narrowed     NAND2x2 in pairs, held from repair (RTL,
             the high phase                                      after the freeze)
``05afdc1``  fourteen buffers on each memory-clock path          inverter pairs on the top's memory-clock
             (4.5 ps each at SS)                                 routes, no pad ahead of the port mux, the
                                                                 port tree's share behind it
``f760e86``  flat link-output setup -15.9 ps and shift hold      link budgets from the measured early and
             -4.7 ps on attempt 2                                late clock arrival, port hold margin on
                                                                 output paths, driver pairs
``b558b6f``  top sign-off setup -0.8 ps on three                 smaller hold cells on input paths short of
             ``host_wr_data`` inputs on attempt 3, and flat      the setup margin; 70 ps hold margin on the
             shift hold -9.6 ps on host read-return data once    top's output pins; partition power of the
             those were fixed                                    slow and shift runs stated anew
===========  ==================================================  ==========================================

The clock-mux change is an RTL change after the freeze. Its reason is the
duty-cycle report of release 1.1. Equivalence, the bench, mutants and
coverage passed on the changed RTL in the sign-off runs below, and CI
passed on ``f760e86`` and ``b558b6f``.

Alongside these, the interface specification states when a port's link
outputs are defined after power-up (``rate_switch_power_up.rst``), and the
specification answers the six surviving mutants (section 10.2).

2. Run
======

The release is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit ``b558b6f``. It built both levels to GDS, ran the
sign-off command on each with the figures recorded in ``runs/signoff.csv``
(so-port-8 and so-top-6), ran the project's own checks on the routed
design, and wrote and checked the hand-off folder. It took 117 minutes on 8
threads. A build of the same commit in a working tree gave the same
``final.def`` at both levels, byte for byte. The verdicts are listed below.

=====================  ================================================================  =========
Part                   Verdict                                                           Run
=====================  ================================================================  =========
``raim_port``          SIGNOFF PASS, every mode at SS, TT and FF                         so-port-8
``raim_top``           SIGNOFF OPEN: 28 checks pass, slack open                          so-top-6
Flat timing            pass in every mode and corner                                     own check
Clock insertion        pass for every clock, mode and partition                          own check
Clock duty cycle       report written for every mode at SS, TT and FF                    own check
Scan shift             pass, 40 chains, 41,915 flops (top), 8 chains, 8,713 (partition)  own check
Floorplan and scan     pass at both levels                                               own check
Rate switch, RTL       pass, shortest phase 625 ps                                       own check
Rate switch, netlists  pass, shortest phase 625 ps                                       own check
Rate switch, SDF       fail: phases of 623 ps (SS) and 620 ps (FF), no other error       own check
Reset, four-state      pass, 43 of 43 outputs                                            own check
Read latency           pass, 9 cycles at worst, every port fast and every port slow      own check
Power in each mode     pass: block 118.8 and 56.6 mW (slow, shift; estimates)            own check
Hand-off views         pass at both levels                                               own check
=====================  ================================================================  =========

``make signoff`` ends with "signoff: 13 passed, 2 failed". The top's closing line is this::

  SIGNOFF OPEN raim_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Its slack item lists 1,036 link outputs that miss setup by up to 0.63 ns
and 948 link inputs that miss hold by up to 0.57 ns, all against the ideal
edge of the memory clocks, as in release 1.1. The sign-off command of this
machine (signoff 1.6d, its timing helpers unchanged since release 1.1)
still leaves hardened blocks out of the mean clock arrival, so those rows
stay. The same item also lists ``host_wr_data[10]`` and one more input
missing setup into ``u_host_wr`` by up to 0.6 ps at SS. The layout of
attempt 3 missed by 0.8 ps on three such inputs, and the stage that made
their hold cells smaller counted from the flow's own reading of the
reference, which is some 4 ps kinder than sign-off's. The next step is a
wider setup margin for that stage. On the top rebuilt after commit
``e9f4dbd`` (section 6) these inputs pass, and the pending row for them was
removed.

The flat timing summary is this::

  mode   corner  setup WNS  setup TNS  hold WNS  hold TNS  failing endpoints  result
  fast   slow          4.9        0.0      26.2       0.0                  0  pass
  fast   fast        213.7        0.0       8.3       0.0                  0  pass
  slow   slow          4.9        0.0      26.2       0.0                  0  pass
  slow   fast        213.7        0.0       7.5       0.0                  0  pass
  shift  slow         13.8        0.0      26.2       0.0                  0  pass
  shift  fast        448.5        0.0       8.3       0.0                  0  pass

The main figures are listed below.

==============================  ==============================  ==============
Figure                          Measured                        Run
==============================  ==============================  ==============
Partition setup and hold        +23.1 ps, +7.8 ps               so-port-8
Flat setup and hold (block)     +4.9 ps, +7.5 ps                flat check
Insertion, ``clk_core``         means 580.5 to 591.6 ps at the  flat check
                                partitions, 587.8 ps at the
                                top's registers
Insertion, port clock           fast 691.7 to 706.0 ps, slow    flat check
                                701.1 to 715.5 ps (means)
Skew, worst domain              88.1 ps (``clk_scan``, shift)   flat check
Power, workload                 6.7 mW partition, 125.0 mW      so-port-8,
                                block (estimate)                so-top-6
Static IR drop                  0.21% partition, 1.91% top      so-port-8,
                                                                so-top-6
Mutants caught                  27 of 30 partition, 28 of 30    so-port-8,
                                top                             so-top-6
Coverage, lines and branches    99.7% and 99.6% partition,      so-port-8,
                                99.8% and 99.8% top             so-top-6
Routed cells                    37,201 partition, 62,870 top    final stage
Utilization, routed partition   70.5%                           final stage
Die area                        8,793.7 um2 and 106,380 um2     so-port-8,
                                                                so-top-6
==============================  ==============================  ==============

3. Clock duty cycle and the timed rate switch
=============================================

The duty-cycle report of the release layout gives the same figures at the
mux outputs as attempt 3 of ``clock_duty.rst``: -1.0 to -0.7 ps at SS and
+2.6 to +5.0 ps at FF in ``fast``. The timed runs switched port 1 from fast
to slow and back four times at each corner while all four ports carried
reads and writes. The shortest phases at the mux output of each port,
high over low, in ps, are listed below.

======  ====  =============  =============  ==============  ==============
Corner  Port  Fast           Slow           Fast to slow    Slow to fast
======  ====  =============  =============  ==============  ==============
SS      0     624 / 626      none           624 / 626       624 / 626
SS      1     625 / 625      835 / 832      625 / 625       625 / 625
SS      2     623 / 627      none           623 / 627       623 / 627
SS      3     623 / 627      none           623 / 627       623 / 627
FF      0     629 / 621      none           629 / 621       629 / 621
FF      1     626 / 624      836 / 831      626 / 624       626 / 624
FF      2     628 / 622      none           628 / 622       628 / 622
FF      3     630 / 620      none           630 / 620       630 / 620
======  ====  =============  =============  ==============  ==============

No switch gave a phase shorter than the steady phases of its port, and the
error split of each run shows the phases alone ("bench 0, host 0, far ends 0, mux outputs 47739 (phases under 625 ps 47739, others 0)" at SS and the same with 56,785 at FF).

4. Scan clock of ``u_port0``
============================

The input hold stage pads paths from and to the top's pins whose hold is
short. A path to an output pin that starts in a hardened block starts at
the block's clock pin, and the stage took that pin for the delay cells on
such paths in ``shift``: the net to ``u_port0/clk_scan`` got one HB1 delay
cell. That partition's scan flops are clocked about 55 ps after the others
in ``shift`` (skew 88.1 ps against the 100 ps allowed). Flat timing, the
scan shift run and the sign-off run pass on this layout. The commit after
the release leaves a path's startpoint out of the pins that the stage may
pad; it was checked on a working-tree build of the top (section 6).

5. Not checked
==============

* The DRC deck ran on 36 of the partition's 98 windows and 225 of the top's 1,122, as
  the sign-off command draws them.
* Paths that touch the SRAMs, and the power and IR drop of the top, rest on
  the SRAMs' typical-only views and are estimates.
* Mutant 18 of the partition (the fast enable's hold flop clocked on the
  wrong edge) still survives the sign-off bench. At zero delay it moves a
  port's restart after a switch to the fast clock one cycle earlier, which
  the bench sees but has no rule against. ``make check-rate-switch`` fails
  on it (specification, section 10.2).
* A rate switch requested while a late channel still owes beats changes
  ``memp_rate`` before those beats arrive (seen in scratch runs of the
  bench with a channel 30 or 140 cycles late). No run of the sign-off
  bench covers it, and the design was not changed.

6. After the release
====================

One change was made after the run, from its own figures, and checked on a
build of the top in a working tree, not in a release run.

Commit ``e9f4dbd`` ends the input hold stage's walk along a short path at
the path's startpoint, so that the clock pin of a hardened block, and the
clock network behind it, are never padded. On the rebuilt top the net to
``u_port0/clk_scan`` is driven by its clock pad again, the scan clock's
skew in ``shift`` is 37.1 ps (88.1 ps in the release) and flat timing passes
in every mode and corner (setup +4.4 ps at SS, hold +7.5 ps at FF). The
sign-off command's slack and electrical checks on that top
(``signoff run signoff/raim_top.toml --only slack,electrical``) find the
link-pin items alone open, and no ``host_wr_data`` miss.
