===========================
Cardwell-RAIM release 1.4.2
===========================

Release 1.4.2 is not signed off at the top. The partition ``raim_port``
ends in SIGNOFF PASS. The top ``raim_top`` ends in SIGNOFF OPEN, with slack
open on the link pins alone (the ``tool:`` rows), as in release 1.4.1. The
top's sign-off run has no other failing endpoint in any mode or corner, the
link pins pass in every mode at SS and FF when timed flat in the sign-off
timer, and the block passes flat timing after the output sizing stage took
a wider margin. The rate switch with SDF delays still has phases under
625 ps at the mux outputs, 622 ps at SS and 621 ps at FF.

1. Changes since release 1.4.1
==============================

Release 1.4.2 repairs the rule of release 1.4.1 that took back a channel
that skipped an answer, and lays both levels out anew with the same flow.
That rule numbered a line start within the skew window of the newest
answer's leading start as the newest answer when its channel owed exactly
one answer besides, and aligned the channel on it. A channel one line late
in back-to-back answers meets that test at every start, as a channel that
skipped one answer does, so its line of each answer joined the next
answer's pop as an aligned channel. Those lines decoded with five wrong
symbols in every codeword and no erasure, and were returned uncorrectable
without a repeat, as no frame had failed. After the last answer the late
channel's extra line led a pop alone and marked a healthy channel. A
channel two lines late started only in step, and the lost rule, which no
longer counted such starts, took it as lost after 192 port cycles.

The two cases give the same starts and counts while reads keep coming, so
no rule on counts can tell them apart. A start in step with the newest
answer on a channel that owes older answers (any number of them) is now
numbered as the newest answer and marked in step, and the mark travels
with the entry through the CRC check and the alignment buffer. The pop
takes such a channel for that line only, on trial, and the channel
realigns at its next line start. The channel on trial is erased when no
other channel is, so the line decodes right whichever answer the channel
carries. With another channel erased its symbols are used, and a line that
then fails to decode is read again. The lost rule counts every start again.
Specification 5.2 states the rule (``65a3390``, ``7c62d58``).

=========================  ==============================================  ================================
Test                       On the RTL of release 1.4.1                     On the repaired RTL
=========================  ==============================================  ================================
``check-late-burst``       port 0, channel 4 one line late: 1 of 28 lines  28 of 28 corrected, no repeat,
                           corrected, 27 uncorrectable, 3 repeats,         MARK 7, RETRY_COUNT 1 (the
                           MARK_0 ends at 0, RETRY_COUNT_0 4; port 2,      single read's repeat), on both
                           channel 1: the same                             ports
``check-late-two``         port 1, channel 3 two lines late: 13 of 28      28 of 28 corrected, no repeat,
                           corrected, 15 uncorrectable                     MARK 7
``check-late-burst-port``  depth 8, channel 0 one line late: reads 1 to 6  every line corrected, no
                           of the burst uncorrectable in all 16            channel marked, channels 0
                           codewords, channel 1 marked                     and 4
=========================  ==============================================  ================================

The two top-level tests pass on the RTL of release 1.4 (``91cb38e``) as
well. The skip tests of release 1.4.1 pass on the repaired RTL:
``check-skip-steady`` reads 121 lines with 2 repeats (the skipped answer's
and the CRC failure's) and none uncorrectable, and ``check-skip-marked``
reads 20 lines with no repeat. ``late_one`` now also counts the starts
numbered in step, since with trials erased the mutant that it was written
for decodes its lines the same (specification, section 10.2).

The repair adds 323 cells and 9.6 um2 to the partition at synthesis
(31,014 cells, 4,664.7 um2), among them one flag bit in each alignment
buffer entry. The top's slow and shift power configurations count the
partition at its new figures, 5.27 and 3.39 mW (``9caa67b``).

2. Run
======

The release is one layout, built from empty in a clean checkout on 8
threads: the partition (port-23) at ``0008be3`` in 4 minutes and the top
(top-47) at ``0008be3`` in 37 minutes. The later commits up to ``9caa67b``
change no input of the layout. The partition's sign-off run (so-port-16)
and its power runs in the slow and shift modes ran on that build.

Flat timing of top-47 missed setup by 11.0 ps on ten host read-return
outputs at SS in the functional modes (section 3). The output sizing
stage's margin was widened from 15 to 45 ps (``1ccf771``), and the stage
and the finish ran again on a copy of the build. The partition came out
byte for byte the same. That top is release-1.4.2, and every part of
``make signoff`` after the partition's sign-off ran on it at ``1ccf771``,
with ``SIGNOFF_FLAGS=--record`` for the top's sign-off run, some side by
side. The first sign-off run of the top ran in a copy of the checkout
without the project's locked limits beside it, so its ``lock`` check was
not applicable, and the run was repeated with them. The repeated run is
so-top-14. The link timing and the top's slack check ran on the first run,
whose netlists and parasitics are those of the same layout, and the slack
check ran again on so-top-14. The verdicts are listed below.

=====================  ================================================================  ==========
Part                   Verdict                                                           Run
=====================  ================================================================  ==========
``raim_port``          SIGNOFF PASS, every mode at SS, TT and FF                         so-port-16
``raim_top``           SIGNOFF OPEN: 28 checks pass, slack open on the ``tool:`` rows     so-top-14
Top slack, other pins  pass, no failing endpoint outside the link pins                   own check
Link pins              pass in every mode at SS and FF                                   own check
Flat timing            pass in every mode and corner                                     own check
Clock insertion        pass for every clock, mode and partition                          own check
Clock duty cycle       report written for every mode at SS, TT and FF                    own check
Scan shift             pass, 40 chains, 44,600 flops (block), 8 chains, 8,951            own check
                       (partition)
Floorplan and scan     pass at both levels                                               own check
Rate switch, RTL       pass, shortest phase 625 ps                                       own check
Rate switch, netlists  pass, shortest phase 625 ps                                       own check
Rate switch, SDF       fail: phases of 622 ps (SS) and 621 ps (FF), no other error       own check
Reset, four-state      pass, 43 of 43 outputs                                            own check
Read latency           pass, 9 cycles at worst, every port fast and every port slow      own check
Power in each mode     pass: block 119.5 and 58.2 mW (slow, shift; estimates)             own check
Hand-off views         pass at both levels                                               own check
=====================  ================================================================  ==========

The top's closing line is this::

  SIGNOFF OPEN raim_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Its slack item lists 1,036 link outputs that miss setup by up to 0.56 ns
and 948 link inputs that miss hold by up to 0.58 ns, all against the ideal
edge of the memory clocks. The rows were tried again and stay open: the
sign-off command (signoff 1.6d) still leaves the registers inside a
hardened block out of the mean clock arrival. The two own checks on the
same layout give this::

  mode   corner  endpoints  failing link  failing other  worst other (ps)
  fast   SS          44763          1984              0               4.3
  fast   TT          44763          1984              0              10.1
  fast   FF          44763           948              0               1.7
  slow   SS          44763          1984              0               4.3
  slow   TT          44763           948              0              10.1
  slow   FF          44763           948              0               1.7
  shift  SS          42974             0              0              20.4
  shift  TT          42974             0              0              10.1
  shift  FF          42974             0              0               1.7
  check-top-slack: PASS (no failing endpoint outside the link pins)

  mode   corner  input setup  failing  input hold  failing  output setup  failing  output hold  failing  result
  fast   slow           53.8        0        41.6        0         224.4        0        218.9        0  pass
  fast   fast          375.6        0         9.4        0         496.9        0         93.3        0  pass
  slow   slow          283.7        0        38.0        0         467.5        0        216.0        0  pass
  slow   fast          606.9        0         5.8        0         740.1        0         92.3        0  pass
  shift  slow              -        0           -        0        5221.1        0        212.0        0  pass
  shift  fast              -        0           -        0        5466.8        0         96.1        0  pass
  link_timing: PASS (build/link_timing/summary.txt)

The link inputs' hold at FF, +5.8 ps, is the smallest margin of the link
pins (release 1.4.1: +7.3 ps).

3. Flat timing and the output sizing stage
==========================================

Flat timing takes the core clock's reference register for the host pins
among the partitions' registers, which share only the clock root with the
top's own. On top-47 it chose a register of ``u_port0`` whose clock arrives
at 549.7 ps, and read ``host_rd1_data[78]`` at -11.0 ps::

  Startpoint: g_slice[1].u_read_return.host_data[78]$_DFF_P_
  Endpoint: host_rd1_data[78] (output port clocked by clk_core)
                            1030.7   data arrival time
                       27.0    2.3 1549.7 ^ u_port0/u_beat_crossing.g_entry[6].value[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                      -30.0 1519.7   clock uncertainty
                     -500.0 1019.7   output external delay
                             -11.0   slack (VIOLATED)

The output sizing stage judges the same path by the top's own timing
without the reconvergence credit, and put it at +16.3 ps, so with its
margin of 15 ps it left the path alone. Ten outputs were short in flat
timing, down to -1.2 ps (``host_rd1_status[0]``). The offset between the
two references was 6 ps in release 1.4.1 and is 27.3 ps here. With the
margin at 45 ps the stage sized 414 repeaters on 72 outputs in one round,
with no route markers, and flat timing passes::

  mode   corner  setup WNS  setup TNS  hold WNS  hold TNS  failing endpoints  result
  fast   slow         10.3        0.0      20.9       0.0                  0  pass
  fast   fast        185.9        0.0       2.7       0.0                  0  pass
  slow   slow         10.3        0.0      20.9       0.0                  0  pass
  slow   fast        185.9        0.0       2.7       0.0                  0  pass
  shift  slow        135.9        0.0      20.9       0.0                  0  pass
  shift  fast        549.3        0.0       2.7       0.0                  0  pass

The worst hold, +2.7 ps in every mode at FF, is the same as before the
stage.

4. Rate switch with SDF delays
==============================

The timed runs switched port 1 four times at each corner while all four
ports carried reads and writes. Every error counted is a phase under
625 ps at a mux output (24,963 at SS, 57,249 at FF); the bench, the host
and the far ends have none. The shortest phases are 622 ps at SS and
621 ps at FF (release 1.4.1: 623 and 621 ps). The duty-cycle distortion at
the fast mux outputs is -1.7 to -0.6 ps at SS and +2.8 to +3.9 ps at FF.
The far ends saw a quiet link from their cycle 18, within the allowance of
20. The row stays open.

5. Figures
==========

The main figures are listed below, against release 1.4.1.

==============================  ===========================  ===========================  ==============
Figure                          Release 1.4.2                Release 1.4.1                Run
==============================  ===========================  ===========================  ==============
Partition setup and hold        +39.5 ps, +7.6 ps            +18.0 ps, +7.4 ps            so-port-16
Flat setup and hold (block)     +10.3 ps, +2.7 ps            +12.3 ps, +0.6 ps            flat check
Partition cells at synthesis    31,014                       30,691                       so-port-16
Partition utilization           63.5% (floorplan), 70.7%     63.4%, 70.7%                 floorplan
                                (routed)
Top cells, synthesis and        35,446 and 61,493            35,446 and 62,157            so-top-14
routed
Repeaters and hold cells, top   16,069 and 4,421             16,909 and 4,344             census
Power, fast workload            6.60 mW partition,           6.85 mW, 126.19 mW           so-port-16,
                                125.75 mW block (estimate)                                so-top-14
Power, slow and shift (block)   119.47 and 58.15 mW          119.89 and 58.02 mW          power runs
Static IR drop                  0.19% partition, 1.91% top   0.21%, 1.91%                 so-port-16,
                                                                                          so-top-14
Mutants caught                  partition 26 of 30, top 28   26 of 30, 28 of 30           so-port-16,
                                of 30                                                     so-top-14
Coverage, lines and branches    partition 99.0% and 98.0%,   99.3% and 98.4%, 99.5% and   so-port-16,
                                top 99.4% and 98.7%          98.9%                        so-top-14
Link pins, smallest margin      input hold +5.8 ps at FF     +7.3 ps                      link check
==============================  ===========================  ===========================  ==============

The partition's setup in sign-off is +39.5 ps on the clock gate of the
fast mux source in ``shift`` at SS, and +58.6 ps in the functional modes.
Its coverage lacks three lines of the answer tracking: the count of cycles
since the newest answer began, which the built depth's empty skew window
never runs, and the number of a start in step and the erasure of a channel
on trial, which the sign-off bench never reaches, since none of its
channels is late by whole lines or skips an answer
(``raim_link_receive.sv`` lines 185 and 227, ``raim_pop_control.sv``
line 156). The survivors of the mutant checks are answered in the
specification, section 10.2.

6. Not done or not met
======================

The rate switch with SDF delays still has phases under 625 ps, 1 ps
shorter at SS than in release 1.2, so that aim is missed at SS. The
repeaters and hold cells at the top stay above their aims (the census of
this release, ``census_1.4.2.rst``). The partition's utilization at the
floorplan, 63.5%, is above the 62% of the requirements, because its die is
held at its size of RTL freeze. A full ``make signoff`` as one command was
not run for this release; its parts were run as listed in section 2.

The weaknesses below are known and not mended in this release:

- A late channel's line on trial, used beside a marked channel, can decode
  to a wrong codeword when it differs from the right line in four or five
  symbols of a codeword, with a chance of about 10^-6 for each such
  codeword; the line is returned only if every codeword in which it
  differs does so (specification, section 5.2).
- A channel that skipped answers stays on trial, erased whenever no other
  channel is, until the link has been quiet for 192 port cycles, so its
  symbols serve a line only when another channel is erased.
- At power-up, before the hold acts, the select register holds any value,
  and the mux may start from either memory clock and switch once, as the
  enables settle. A simulation with every register unknown shows the port
  clock only from the hold on.
- ``read_latency_pop`` writes its reset terms out for a decoder latency of
  six, and an initial assertion fails the run if that latency changes.
