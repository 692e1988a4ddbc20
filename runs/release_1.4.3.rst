===========================
Cardwell-RAIM release 1.4.3
===========================

Release 1.4.3 is signed off at neither level. The partition ``raim_port``
ends in SIGNOFF OPEN on its mutant check alone: the sign-off bench catches
25 of the 30 mutants drawn over all modules, one short of the bar, and the
two survivors that the release brings fail project tests in CI. The top
``raim_top`` ends in SIGNOFF OPEN with slack open on the link pins alone
(the ``tool:`` rows), as in release 1.4.2. Flat timing of the block misses
hold at FF by up to 5.1 ps on 36 host input paths, which the sign-off
command itself passes, and the rate switch with SDF delays still has phases
under 625 ps at the mux outputs, 621 ps at SS and 620 ps at FF.

1. Changes since release 1.4.2
==============================

Release 1.4.3 repairs the rules by which a channel that owes answers is
paired with answers and taken back, and lays both levels out anew with the
same flow. Release 1.4.2 numbered a start within the skew window of the
newest answer's leading start, on a channel that owed older answers, as the
newest answer and tried the channel on that line only, using its symbols
beside an erased channel. Three faults came from that rule.

- A channel that the port had already seen late joined the next answer's
  line on trial beside a marked channel. Lines whose codewords differ only
  in that channel and the marked one then decoded cleanly to another line,
  which came back corrected with that line's data.
- A channel that skipped an answer was never aligned again while reads kept
  coming, so it could not begin an answer. With the only aligned channel
  silent for one answer, no answer began, and that read never returned.
- A start that led the newest answer's leading start within the window was
  numbered as the answer that the channel had skipped and dropped as stale.
  A channel that skipped one answer and led the others was never taken
  back, and every later line was read again until uncorrectable.

The link side now holds a channel as late once one of its line starts comes
outside the window of every answer, or while no read is open, until the
channel begins an answer or starts a line within the window of the one
answer that it owes. A start in step with the newest answer, before or
after its leading start, on a channel not held late takes the channel back:
it is numbered as the newest answer, its older debts are cleared, and the
pop aligns it on probation, erased whenever no other channel is, with a
line that uses its symbols and fails to decode read again. On a channel
held late the start belongs to the oldest answer owed and is dropped. A
start that leads the next answer by up to the window is named in that
answer's join mask, which the alignment entries carry at depths 6 and 8
only. A realigning channel that is dropping beats of an earlier line is no
longer waited for at a line start. A start on a channel that owes nothing
while no read is open begins no answer. Specification 5.2 states the rules
and the cases that they leave (``780b6ce``, ``89a1440``, ``f4a366d``).

The first form of the repair (``780b6ce``) took a channel back without
probation. A probe of a channel late by one line from the first answer of a
run of back-to-back answers, never seen late, then returned eleven clean
lines uncorrectable without a repeat, and the channel's extra line after
the run began an answer that no read was waiting for. Probation and the
rule for a start while no read is open (``89a1440``) mend both, so that
every line returns its own data while no other channel is erased.

The tests below fail on the RTL of release 1.4.2 and pass on the repair.

==========================  ============================================  ================================
Test                        On the RTL of release 1.4.2                   On the repaired RTL
==========================  ============================================  ================================
``check-late-codeword``     on each port a late channel beside a marked   every line of the burst
                            one: 7 of 8 reads return corrected with       uncorrectable after its
                            another line's data                           repeats, as in release 1.4
``check-skip-return``       the read with no beats on channel 4 under     30 of 30 reads return, the one
                            ``MARK_0`` = 4 never returns                  without beats good in one read
``check-lead-skip``         every line after the skip read again, 24 of   every line after the skip good
                            24 in each round of leads 1 to 3              in one read
==========================  ============================================  ================================

``check-late-codeword`` passes on the RTL of release 1.4 (``91cb38e``), and
``check-skip-return`` on that of release 1.4.1 (``90105bc``). The tests
that stood pass on the repair: ``check-skip-steady``, ``check-skip-twice``,
``check-skip-marked``, ``check-late-one``, ``check-late-rejoin``,
``check-late-burst``, ``check-late-two``, ``check-late-burst-port`` and the
rest of ``make check-repairs`` and ``make check-mutants``.

Two tests fail on the repaired RTL and stay as listed misses outside CI
(``make check-misses``). ``check-lead-skip-window`` has the skipping channel
lead by the whole window of four beats at depth 8: the line after the skip
is read again once, because the wait for the missing channel leaves the
other buffers about three beats full (specification 5.2). ``check-late-unseen``
makes a channel late by one line from the first answer of a back-to-back
run, never seen late, with lines whose codewords differ only in it and the
marked channel: with no mark every read returns its own data, and with
channel 4 marked the run's lines return corrected with the previous line's
data, 25 reads at depth 4 and 38 at depth 8.

The repaired partition has 152 cells fewer and 6.8 um2 more at synthesis
than release 1.4.2's (30,862 cells and 4,671.5 um2). The top's slow and
shift power configurations count the partition at its new figures, 5.72
and 3.56 mW (``9169ea4``). The mutant draws and their answers are in the
specification, section 10.2: ``check-rejoin-leading``, ``check-lost-return``
and ``check-late-quiet`` are new, and ``late_one`` now waits for its first
late line before the burst, since at seed 3 that line ended on an answer's
leading start.

2. Run
======

The release is one layout, built from empty in a clean checkout on 8
threads: the partition (port-24) at ``89a1440`` in 5 minutes and the top
(top-48) at ``89a1440`` in 77 minutes, 55 of them in the input hold stage.
The later commits up to ``9169ea4`` change no input of the layout but the
top's output stage. The partition's sign-off run (so-port-17) ran on that
build at ``8ab913a``, whose pending list holds the row of its mutant
check.

The top's first sign-off run missed setup by 0.02 ps on one endpoint,
``host_wr_be[11]`` into ``u_host_wr``, which kept +0.3 ps in the top's own
reading behind four hold cells. The input hold stage makes hold cells
smaller only on paths to output pins. The top's output stage now gives each
hold cell on a host input path short of the setup margin the next faster
threshold of its size while the top's own hold through it keeps the port
hold margin (``1842d69``). It changed 34 cells, and the worst host input
reads +4.0 ps in the top's own timing. The output stage and the finish ran
again on the same build at ``1842d69``, and that top is release-1.4.3.
Every part of ``make signoff`` after the partition's sign-off ran on it,
with ``SIGNOFF_FLAGS=--record`` for the top's sign-off run, some side by
side: the top's sign-off run, flat timing, insertion, duty cycle, scan
shift, floorplan and the rate switch on the netlists and with SDF delays at
``1842d69``, and the power runs, which needed the partition's new figures
in the top's configurations, and every part after them at ``9169ea4``.

A make of one part without the thread count on the command line, which
the layout's run had given, took the steps' settings as changed and began
to rebuild both levels in the same build. It was stopped at the top's
clock tree stage. The partition and the top's stages up to detailed
placement had been redone by then, with the same inputs and thread count,
and their outputs give the same counts as before (37,996 placed cells in
the partition). The top's stages from the clock tree on, which the release
layout is made of, were not touched. The parts were then run with the
thread count given, and the steps' stamps were marked up to date for it.

The verdicts are listed below.

=====================  ================================================================  ==========
Part                   Verdict                                                           Run
=====================  ================================================================  ==========
``raim_port``          SIGNOFF OPEN: 26 checks pass, mutants open (25 of 30)             so-port-17
``raim_top``           SIGNOFF OPEN: 27 checks pass, slack open on the ``tool:`` rows,    so-top-15
                       levels open as the partition is
Top slack, other pins  pass, no failing endpoint outside the link pins                   own check
Link pins              pass in every mode at SS and FF                                   own check
Flat timing            fail: hold -5.1 ps at FF on 36 host input paths (functional),     own check
                       -4.5 ps on 32 (shift); setup +20.3 ps at SS
Clock insertion        pass for every clock, mode and partition                          own check
Clock duty cycle       report written for every mode at SS, TT and FF                    own check
Scan shift             pass, 40 chains, 44,624 flops (block), 8 chains, 8,957            own check
                       (partition)
Floorplan and scan     pass at both levels                                               own check
Rate switch, RTL       pass, shortest phase 625 ps                                       own check
Rate switch, netlists  pass, shortest phase 625 ps                                       own check
Rate switch, SDF       fail: phases of 621 ps (SS) and 620 ps (FF), no other error       own check
Reset, four-state      pass, 43 of 43 outputs                                            own check
Read latency           pass, 9 cycles at worst, every port fast and every port slow      own check
Power in each mode     pass: block 120.9 and 58.7 mW (slow, shift; estimates)             own check
Hand-off views         pass at both levels                                               own check
=====================  ================================================================  ==========

The top's closing line is this::

  SIGNOFF OPEN raim_top (not signed off): 27 passed; open: slack, levels; not applicable: frozen, antenna, rebuilt, faults, record

Its slack item lists 1,036 link outputs that miss setup by up to 0.59 ns
and 948 link inputs that miss hold by up to 0.59 ns, all against the ideal
edge of the memory clocks. The rows were tried again and stay open: the
sign-off command (signoff 1.6d) still leaves the registers inside a
hardened block out of the mean clock arrival. Its levels item is open
because the partition's run ends OPEN. The two own checks on the same
layout give this::

  mode   corner  endpoints  failing link  failing other  worst other (ps)
  fast   SS          44763          1984              0               3.7
  fast   TT          44763          1984              0              14.5
  fast   FF          44763           948              0               4.1
  slow   SS          44763          1984              0               3.7
  slow   TT          44763           948              0              14.5
  slow   FF          44763           948              0               4.1
  shift  SS          42974             0              0              21.8
  shift  TT          42974             0              0              14.5
  shift  FF          42974             0              0               3.4
  check-top-slack: PASS (no failing endpoint outside the link pins)

  mode   corner  input setup  failing  input hold  failing  output setup  failing  output hold  failing  result
  fast   slow          104.1        0        25.5        0         191.7        0        252.6        0  pass
  fast   fast          401.2        0         4.3        0         474.9        0        113.1        0  pass
  slow   slow          342.3        0        25.9        0         420.9        0        250.5        0  pass
  slow   fast          637.5        0         2.1        0         711.5        0        114.5        0  pass
  shift  slow              -        0           -        0        5173.5        0        247.7        0  pass
  shift  fast              -        0           -        0        5449.2        0        113.2        0  pass
  link_timing: PASS (build/link_timing/summary.txt)

The link inputs' hold at FF, +2.1 ps, is the smallest margin of the link
pins (release 1.4.2: +5.8 ps).

3. Flat hold at the host inputs
===============================

Flat timing takes the core clock's reference register among the
partitions' earliest, and for the host inputs it chose a register of
``u_port0`` clocked at 318.6 ps at FF, where the capturing registers of
``u_host_wr`` are clocked at about 408 ps. It reads 36 host input paths
short of hold at FF::

  check       worst endpoints  start -> end
  hold         -5.1        8  host_wr_valid -> u_host_wr
  hold         -5.1        4  host_cmd_tag -> u_host_cmd
  hold         -5.0       20  host_cmd_addr -> u_host_cmd
  hold         -3.0        3  host_wr_data -> u_host_wr
  hold         -0.4        1  host_wr_be -> u_host_wr

The input hold stage takes spare hold cells out while the flat reading of
each cell keeps 10 ps, with the flat offset of each cell taken once at the
start of the stage. The cells around these paths went after that, and the
routing after the stage took a few picoseconds more. The sign-off command
reads these paths against its own reference and passes their hold in every
mode and corner. A stage that lengthened hold cells where the flat reading
is short was tried on a copy of the build and changed none on the worst
paths: ``host_wr_valid`` keeps only 15 ps of setup in the top's own reading,
below its 30 ps margin, so no cell on it could be slowed. The check stays
failed and is listed open.

4. Rate switch with SDF delays
==============================

The timed runs switched port 1 four times at each corner while all four
ports carried reads and writes. Every error counted is a phase under
625 ps at a mux output (48,069 at SS, 57,001 at FF); the bench, the host
and the far ends have none. The shortest phases are 621 ps at SS and
620 ps at FF (release 1.4.2: 622 and 621 ps). The duty-cycle distortion at
the fast mux outputs is -2.2 to -1.6 ps at SS and +2.6 to +3.7 ps at FF.
The row stays open.

5. Figures
==========

The main figures are listed below, against release 1.4.2.

==============================  ===========================  ===========================  ==============
Figure                          Release 1.4.3                Release 1.4.2                Run
==============================  ===========================  ===========================  ==============
Partition setup and hold        +16.5 ps, +7.3 ps            +39.5 ps, +7.6 ps            so-port-17
Flat setup and hold (block)     +20.3 ps, -5.1 ps            +10.3 ps, +2.7 ps            flat check
Partition cells at synthesis    30,862                       31,014                       so-port-17
Partition utilization           63.6% (floorplan), 71.6%     63.5%, 70.7%                 floorplan
                                (routed)
Top cells, synthesis and        35,446 and 61,629            35,446 and 61,493            so-top-15
routed
Repeaters and hold cells, top   14,855 and 5,382             16,069 and 4,421             census
Power, fast workload            7.13 mW partition,           6.60 mW, 125.75 mW           so-port-17,
                                127.47 mW block (estimate)                                so-top-15
Power, slow and shift (block)   120.93 and 58.74 mW          119.47 and 58.15 mW          power runs
Static IR drop                  0.20% partition, 1.91% top   0.19%, 1.91%                 so-port-17,
                                                                                          so-top-15
Mutants caught                  partition 25 of 30, top 27   26 of 30, 28 of 30           so-port-17,
                                of 30                                                     so-top-15
Coverage, lines and branches    partition 98.9% and 98.1%,   99.0% and 98.0%, 99.4% and   so-port-17,
                                top 99.4% and 98.8%          98.7%                        so-top-15
Link pins, smallest margin      input hold +2.1 ps at FF     +5.8 ps                      link check
==============================  ===========================  ===========================  ==============

The partition's setup in sign-off is +16.5 ps on the clock gate of the
fast mux source in ``shift`` at SS, and +55.2 ps in the functional modes.
Its power in the fast workload rose from 6.60 to 7.13 mW with 76 um2 more
cell area after layout; the cause was not traced. Its coverage of lines
and branches is 98.9% and 98.1%. The lines not reached are in the answer
tracking that the sign-off bench, which has no channel late in
back-to-back answers, never runs.

6. Not done or not met
======================

The partition's mutant check is one mutant short of its bar (pending row
``raim_port:mutants:all``). Flat timing misses hold at FF on 36 host input
paths (section 3). The rate switch with SDF delays still has phases under
625 ps, 2 ps shorter at SS than in release 1.2. The repeaters and hold
cells at the top stay above their aims (the census of this release,
``census_1.4.3.rst``). The partition's utilization at the floorplan, 63.6%,
is above the 62% of the requirements, because its die is held at its size
of RTL freeze. A full ``make signoff`` as one command was not run for this
release; its parts were run as listed in section 2.

The weaknesses below are known and not mended in this release
(specification, section 5.2):

- A channel that has not been seen late and is late by whole lines from the
  first answer of a run of back-to-back answers is taken back as one that
  skipped. Beside a marked channel its lines are used, and lines whose
  codewords differ only in that channel and the marked one return
  corrected with another line's data (``check-late-unseen``).
- When such a run ends with a read waiting whose other channels start a
  line later than the late channel's extra line, that read is read again
  and a healthy channel is marked.
- A channel held late that then skips an answer stays out of step while
  answers keep coming in step, until the link is quiet for 192 port
  cycles.
- At depth 8 and the fast rate, a channel that skipped an answer and leads
  by the whole window is taken back one line later
  (``check-lead-skip-window``).
