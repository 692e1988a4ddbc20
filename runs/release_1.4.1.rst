===========================
Cardwell-RAIM release 1.4.1
===========================

Release 1.4.1 is not signed off at the top. The partition ``raim_port``
ends in SIGNOFF PASS. The top ``raim_top`` ends in SIGNOFF OPEN, with slack
open on the link pins alone (the ``tool:`` rows), as in release 1.4. The
top's sign-off run has no other failing endpoint in any mode or corner, the
link pins pass in every mode at SS and FF when timed flat in the sign-off
timer, and the block passes flat timing after a new output sizing stage.
The rate switch with SDF delays still has phases under 625 ps at the mux
outputs, 623 ps at SS and 621 ps at FF.

1. Changes since release 1.4
============================

Release 1.4.1 repairs three faults of the RTL of release 1.4 and lays both
levels out anew with the same flow. Each repair has a test that fails on
the RTL before it and passes after it, listed in ``make check-repairs``.

===========  ============================================  ==================================
Commit       Repair                                        Test
===========  ============================================  ==================================
``e3b9b68``  the rate select is held at the fast clock     ``check-rate-both-resets``
             only after both resets have been low for 16
             core cycles, so a core and a link reset in
             mid-switch let the switch finish
``c6b6705``  a line start in step with the newest answer   ``check-skip-steady``,
             belongs to it when its channel owes one       ``check-skip-twice``,
             answer besides, and a channel that owes more  ``check-skip-marked``
             and starts only in step is lost after the
             response limit
``26ef557``  ``read_latency_pop`` follows every pop        ``check-read-latency-lost``
             forward to its beat, beside the backward
             check
===========  ============================================  ==================================

``check-read-latency-late``, a beat one cycle late, passed before the
repair, since the backward check sees it, and stays in the list beside the
lost beat.

On the RTL before the repairs, ``check-rate-both-resets`` fired
``switch_finished`` in 535 of its 1,040 trials, both enables were high
together 155 times, and the pulse monitors counted 25 phases under 625 ps,
the shortest 6 ps.
``check-skip-steady`` returned 15 of 92 clean lines uncorrectable, and
``check-skip-marked`` all 20. ``check-read-latency-lost`` saw no assertion
fire on the lost beat.

The hold delays the start of the port clock at power-up from the 7th to at
most the 20th rising edge of ``clk_mem_fast`` (25.0 ns), so the interface
specification (section 8.3), the integration notes' power-up sequence
(section 5.1), the far-end model's allowance and the partition unit
testbench's power-up reset (40 core cycles) follow it. On the synthesized
netlists the link is quiet from the far end's 16th cycle.

The repairs add 194 cells and 18 um2 to the partition at synthesis (30,691
cells, 4,655.1 um2). The die stays at its size of RTL freeze, so the core
is 63.4% full at the floorplan (63.1% in release 1.4). The top's slow and
shift power configurations count the partition at its new figures, 5.50
and 3.40 mW (``3f473f6``). The sign-off draw of mutants left two new
survivors in the partition, each caught by a test in CI (``check-late-one``,
new, and ``check-core-reset-slow``; specification, section 10.2).

2. Run
======

The release is one layout, built from empty in a clean checkout on 8
threads: the partition (port-22) at ``6f90a7c`` in 5 minutes and the top
at ``6f90a7c`` in 82 minutes, 62 of them in the input hold stage. Flat
timing of that top missed setup by 26.7 ps on ``host_rd2_data[96]`` at SS
in the functional modes, while the top's own sign-off passed it (section
3). The new stage ``17_output_eco`` (``225eab9`` to ``38ea5c6``) then ran on
the routed top in 42 seconds, and the finish stage ran again at both
levels. The partition's GDS, netlist, parasitics, LEF and timing views came
out byte for byte the same, so its layout and sign-off stand. The top after
that stage is release-1.4.1.

The parts of ``make signoff`` then ran in the same checkout, with
``SIGNOFF_FLAGS=--record`` for the two sign-off runs, some side by side:
flat timing, insertion, duty cycle, scan shift, floorplan, hand-off and the
rate-switch, reset and read-latency runs at ``38ea5c6``. The first sign-off
run of the top failed ``gatesim``: with every register starting at one,
``select_held_low`` fired at the first core edge of every bench run. The
assertion was mended (``38c8c75``) without a change to the synthesized
netlists, which came out byte for byte the same, so ``make -q raim_top``
found both levels up to date. Both sign-off runs were repeated at
``38c8c75``, the partition's first, because the top's ``levels`` check
fails while the partition's run is older than the RTL. The link timing and
the power runs ran at ``38c8c75``, and ``check-rate-switch`` and
``check-reset-xstate`` passed again there. The verdicts are listed below.

=====================  ================================================================  ==========
Part                   Verdict                                                           Run
=====================  ================================================================  ==========
``raim_port``          SIGNOFF PASS, every mode at SS, TT and FF                         so-port-15
``raim_top``           SIGNOFF OPEN: 28 checks pass, slack open on the ``tool:`` rows     so-top-13
Top slack, other pins  pass, no failing endpoint outside the link pins                   own check
Link pins              pass in every mode at SS and FF                                   own check
Flat timing            pass in every mode and corner                                     own check
Clock insertion        pass for every clock, mode and partition                          own check
Clock duty cycle       report written for every mode at SS, TT and FF                    own check
Scan shift             pass, 40 chains, 44,468 flops (block), 8 chains, 8,918            own check
                       (partition)
Floorplan and scan     pass at both levels                                               own check
Rate switch, RTL       pass, shortest phase 625 ps                                       own check
Rate switch, netlists  pass, shortest phase 625 ps                                       own check
Rate switch, SDF       fail: phases of 623 ps (SS) and 621 ps (FF), no other error       own check
Reset, four-state      pass, 43 of 43 outputs                                            own check
Read latency           pass, 9 cycles at worst, every port fast and every port slow      own check
Power in each mode     pass: block 119.9 and 58.0 mW (slow, shift; estimates)               own check
Hand-off views         pass at both levels                                               own check
=====================  ================================================================  ==========

The top's closing line is this::

  SIGNOFF OPEN raim_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Its slack item lists 1,036 link outputs that miss setup by up to 0.61 ns
and 948 link inputs that miss hold by up to 0.59 ns, all against the ideal edge of the memory
clocks. The rows were tried again and stay open: the sign-off command
(signoff 1.6d) still leaves the registers inside a hardened block out of
the mean clock arrival. The two own checks on the same layout give this::

  mode   corner  endpoints  failing link  failing other  worst other (ps)
  fast   SS          44763          1984              0               8.7
  fast   TT          44763          1984              0               9.4
  fast   FF          44763           948              0               4.0
  slow   SS          44763          1984              0               8.7
  slow   TT          44763           948              0               9.4
  slow   FF          44763           948              0               4.0
  shift  SS          42974             0              0              15.3
  shift  TT          42974             0              0               9.4
  shift  FF          42974             0              0               4.0
  check-top-slack: PASS (no failing endpoint outside the link pins)

  mode   corner  input setup  failing  input hold  failing  output setup  failing  output hold  failing  result
  fast   slow           97.0        0        36.9        0         168.8        0        253.2        0  pass
  fast   fast          397.0        0         8.6        0         465.1        0        112.7        0  pass
  slow   slow          330.2        0        26.9        0         402.5        0        246.5        0  pass
  slow   fast          638.6        0         7.3        0         696.3        0        108.3        0  pass
  shift  slow              -        0           -        0        5166.8        0        244.1        0  pass
  shift  fast              -        0           -        0        5448.0        0        109.9        0  pass
  link_timing: PASS (build/link_timing/summary.txt)

The link inputs' hold at FF, +7.3 ps, is the smallest margin of the link
pins (release 1.4: +3.6 ps).

3. Flat timing and the output sizing stage
==========================================

Flat timing takes the core clock's reference register for the host pins
among the partitions' registers, which share only the clock root with the
top's own, so it judges the top's output paths without the reconvergence
credit that the top's own timing gives them. The input hold stage already
makes each repeater on such a path one size stronger, and left
``host_rd2_data[96]`` at -21.7 ps by the top's own timing without the
credit. Flat timing read -26.7 ps::

  Startpoint: g_slice[2].u_read_return.host_data[96]$_DFF_P_
  Endpoint: host_rd2_data[96] (output port clocked by clk_core)
                      637.3  637.3   clock network delay (propagated)
     1   19.4   76.5   47.1  802.6 ^ load_slew133945/Y (BUFx3_ASAP7_75t_SL)
                            1043.2   data arrival time
                            1516.5 ^ u_port0/u_decoder.u_correct.out_data[121]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                     -500.0 1016.5   output external delay
                             -26.7   slack (VIOLATED)

The stage ``17_output_eco`` tries every stronger size of every repeater on
each host output path that is short of 15 ps without the credit, keeps the
size that gives the path the most setup slack while the hold slack through
the repeater stays above 70 ps, and places and routes the sized cells
again. A level without settings passes its layout on unchanged. Its log on
the release's top::

  Round 1, output host_rd2_data[96]: setup slack -20.8 ps, 63.2 ps after
  Round 1, output host_rd1_data[83]: setup slack 6.8 ps, 75.6 ps after
  Repeaters sized on output paths: 20
  Route markers left: 0, wiring faults: 0

The flat timing summary after the stage is this::

  mode   corner  setup WNS  setup TNS  hold WNS  hold TNS  failing endpoints  result
  fast   slow         12.3        0.0      17.1       0.0                  0  pass
  fast   fast        182.3        0.0       5.2       0.0                  0  pass
  slow   slow         12.3        0.0      17.1       0.0                  0  pass
  slow   fast        182.3        0.0       5.2       0.0                  0  pass
  shift  slow         93.8        0.0      15.6       0.0                  0  pass
  shift  fast        548.7        0.0       0.6       0.0                  0  pass

The worst setup, +12.3 ps, is now ``host_rd2_data[113]``, which the stage
did not take because the top's own timing gives it more than 15 ps. The
worst hold, +0.6 ps in shift at FF, is the same as before the stage.

4. Rate switch with SDF delays
==============================

The timed runs switched port 1 four times at each corner while all four
ports carried reads and writes. Every error counted is a phase under
625 ps at a mux output (32,055 at SS, 57,275 at FF); the bench, the host
and the far ends have none. The shortest phases are 623 ps at SS and
621 ps at FF (release 1.4: 622 and 623 ps). The duty-cycle distortion at
the fast mux outputs is -0.9 to +0.8 ps at SS and +3.2 to +4.8 ps at FF
(release 1.4: -3.1 to -1.8 and +2.1 to +3.5 ps). The far ends saw a quiet
link from their cycle 18 at SS and 17 at FF, and from cycle 16 on the
netlists at zero delay, within the new allowance of 20. The row stays
open.

5. Figures
==========

The main figures are listed below, against release 1.4.

==============================  ===========================  =========================  ==============
Figure                          Release 1.4.1                Release 1.4                Run
==============================  ===========================  =========================  ==============
Partition setup and hold        +18.0 ps, +7.4 ps            +11.0 ps, +8.1 ps          so-port-15
Flat setup and hold (block)     +12.3 ps, +0.6 ps            +15.9 ps, +4.4 ps          flat check
Partition cells at synthesis    30,691                       30,497                     so-port-15
Partition utilization           63.4% (floorplan), 70.7%     63.1%, 70.7%               floorplan
                                (routed)
Top cells, synthesis and        35,446 and 62,157            35,446 and 61,051          so-top-13
routed
Repeaters and hold cells, top   16,909 and 4,344             15,848 and 4,567           census
Power, fast workload            6.85 mW partition,           6.65 mW, 125.18 mW         so-port-15,
                                126.19 mW block (estimate)                              so-top-13
Power, slow and shift (block)   119.89 and 58.02 mW          118.86 and 57.90 mW        power runs
Static IR drop                  0.21% partition, 1.91% top   0.18%, 1.91%               so-port-15,
                                                                                        so-top-13
Mutants caught                  partition 26 of 30, top 28   26 of 30, 28 of 30         so-port-15,
                                of 30                                                   so-top-13
Coverage, lines and branches    partition 99.3% and 98.4%,   99.7% and 99.2%, 99.7%     so-port-15,
                                top 99.5% and 98.9%          and 99.2%                  so-top-13
==============================  ===========================  =========================  ==============

The partition's setup in sign-off is +18.0 ps on the clock gate of the
fast mux source in ``shift`` at SS, and +57.7 ps in the functional modes.
Its coverage lacks two lines of the link side's new answer tracking: the
count of cycles since the newest answer began, which the built depth's
empty skew window never runs, and the number of a start in step, which the
sign-off bench never reaches, since no channel of it skips an answer
(``raim_link_receive.sv`` lines 182 to 183 and 225).
The survivors of the mutant checks are answered in the specification,
section 10.2.

6. Not done or not met
======================

The rate switch with SDF delays still has phases under 625 ps. The
repeaters and hold cells at the top and the block's power stay above their
aims (the census of this release, ``census_1.4.1.rst``). The partition's
utilization at the floorplan, 63.4%, is above the 62% of the requirements,
because its die is held at its size of RTL freeze. A full ``make signoff``
as one command was not run for this release; its parts were run as listed
in section 2.

The weaknesses below are known and not mended in this release:

- A far end whose channel is late by exactly one answer and starts in step
  with the next answer is taken as having skipped the answer, so that line
  decodes uncorrectable and is retried. A channel that owes two or more
  answers and starts only in step with new answers for 192 port cycles is
  taken as lost.
- A channel that skipped two or more answers stays erased until it has
  started only in step for 192 port cycles.
- At power-up, before the hold acts, the select register holds any value,
  and the mux may start from either memory clock and switch once, as the
  enables settle. A simulation with every register unknown shows the port
  clock only from the hold on.
- ``read_latency_pop`` writes its reset terms out for a decoder latency of
  six, and an initial assertion fails the run if that latency changes.
