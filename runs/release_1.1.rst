=========================
Cardwell-RAIM release 1.1
=========================

Release 1.1 is not signed off at the top. The partition ``raim_port`` ends
in SIGNOFF PASS. The top ``raim_top`` ends in SIGNOFF OPEN, with slack open
on its ``tool:`` row alone, and flat timing, which stands in for that row,
passes on the same layout in every mode and corner. The rate switch with
SDF delays still has phases under 625 ps at the mux outputs.

1. Changes since release 1.0
============================

Four faults of release 1.0 and of the rebuild top-16 were fixed, each at
its cause.

==========  =========================================  ==========================================
Commit      Fault                                      Fix
==========  =========================================  ==========================================
``532b4b6`` two bounds on the scan outputs matched no  bounds removed in the functional modes
            path once the chain-end gates held them
``660400c`` thirteen scan input routes missed their    placement's buffers taken out of the
``b9d9e10`` 1 ns bound by up to 301 ps                 routes, repeaters put in and held
``c077d96`` one register read wrong at SS with SDF     ``reg_ack`` rises one cycle after the read
            delays, ``reg_rdata`` after ``reg_ack``    data are loaded
``44ab8df`` flat hold -3.9 ps at FF on three           the hold delay cell goes on the pin of the
            ``host_cmd_valid`` paths (top-16)          path nearest the register that has setup
                                                       room, here the select of a load-enable mux
``263fc8b`` scan-enable tree slew 255.3 ps against     BUFx12f above the first level of the
            the flow's 256 ps bound (top-16)           scan trees
==========  =========================================  ==========================================

The register fix is an RTL change after the freeze. Its reason is the
failing timed rate-switch run of release 1.0. The top's bench, mutants and
coverage passed on the changed RTL before the run (28 of 30 mutants, the
same two survivors).

The input hold stage of top-16 had left the three ``u_host_cmd.held_tag``
registers unpadded, because their D pins also end data paths from
``host_cmd_tag`` that hold cells had already slowed (setup slack 18 ps at
SS). The paths from ``host_cmd_valid`` pass the select pin of an OAI22 in
front of each register, where setup had 86 to 96 ps of room. The top's own
hold at FF was +8 to +13 ps there, and flat timing reads about 12 ps less,
because its mean clock arrival includes the partitions' registers, which
are clocked earlier than the top's. The stage now pads such a select pin
and the flat hold is +8.0 ps at FF in the functional modes.

2. Run
======

The release is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit ``263fc8b``. It built both levels to GDS, ran the
sign-off command on each with the figures recorded in ``runs/signoff.csv``
(so-port-7 and so-top-5), ran the project's own checks on the routed
design, and wrote and checked the hand-off folder. It took 66 minutes on 8
threads. A build of the same commit in a working tree gave the same
``final.def`` at both levels, byte for byte. The verdicts are listed below.

=====================  =================================================================  =========
Part                   Verdict                                                            Run
=====================  =================================================================  =========
``raim_port``          SIGNOFF PASS, every mode at SS, TT and FF                          so-port-7
``raim_top``           SIGNOFF OPEN: 28 checks pass, slack open on the tool row only      so-top-5
Flat timing            pass in every mode and corner                                      own check
Clock insertion        pass for every clock, mode and partition                           own check
Scan shift             pass, 40 chains, 41,915 flops (top), 8 chains, 8,713 (partition)   own check
Floorplan and scan     pass at both levels                                                own check
Rate switch, RTL       pass, shortest phase 625 ps                                        own check
Rate switch, netlists  pass, shortest phase 625 ps                                        own check
Rate switch, SDF       fail: phases of 550 ps (SS) and 613 ps (FF), no data error         own check
Reset, four-state      pass, 43 of 43 outputs                                             own check
Read latency           pass, 9 cycles at worst                                            own check
Hand-off views         pass at both levels                                                own check
=====================  =================================================================  =========

``make signoff`` counts the top as failed, because it takes only SIGNOFF
PASS, and ends with "signoff: 10 passed, 2 failed". The top's closing line
is this::

  SIGNOFF OPEN raim_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Its slack item lists 1,036 link outputs that miss setup by up to 0.64 ns
and 948 link inputs that miss hold by up to 0.59 ns, all against the
ideal edge of the memory clocks, as in release 1.0. The sign-off command
of this machine still leaves hardened blocks out of the mean clock
arrival, so the row stays.

The flat timing summary is this::

  mode   corner  setup WNS  setup TNS  hold WNS  hold TNS  failing endpoints  result
  fast   slow         22.3        0.0      25.6       0.0                  0  pass
  fast   fast        224.8        0.0       8.0       0.0                  0  pass
  slow   slow         29.0        0.0      25.6       0.0                  0  pass
  slow   fast        224.8        0.0       8.0       0.0                  0  pass
  shift  slow         31.7        0.0      25.6       0.0                  0  pass
  shift  fast        489.6        0.0       5.3       0.0                  0  pass

The main figures are listed below.

==============================  ==============================  ==============
Figure                          Measured                        Run
==============================  ==============================  ==============
Partition setup and hold        +51.7 ps, +7.7 ps               so-port-7
Flat setup and hold (block)     +22.3 ps, +5.3 ps               flat check
Insertion, ``clk_core``         572.3 to 609.2 ps, means        flat check
                                577.8 to 599.1 ps
Insertion, port clock           fast 700.8 to 716.6 ps, slow    flat check
                                700.8 to 723.7 ps (means)
Skew, worst domain              36.9 ps (``clk_core``)          flat check
Power, workload                 6.8 mW partition, 125.4 mW      so-port-7,
                                block (estimate)                so-top-5
Static IR drop                  0.22% partition, 1.91% top      so-port-7,
                                                                so-top-5
Mutants caught                  27 of 30 partition, 28 of 30    so-port-7,
                                top                             so-top-5
Coverage, lines and branches    99.7% and 99.6% partition,      so-port-7,
                                99.9% and 99.8% top             so-top-5
Routed cells                    37,121 partition, 61,043 top    final stage
Utilization, routed partition   69.6%                           so-port-7
Die area                        8,793.7 um2 and 106,380 um2     so-port-7,
                                                                so-top-5
==============================  ==============================  ==============

3. Rate switch with SDF delays
==============================

The timed runs switched port 1 from fast to slow and back four times at
each corner while all four ports carried reads and writes, as in
``rate_switch_sdf.rst``. Each checked 1,671 lines without a data error,
every far end saw no write CRC failure, and every register read returned
its expected value at both corners. The shortest phases at the mux output
of each port, high over low, in ps, are listed below.

======  ====  =============  =============  ==============  ==============
Corner  Port  Fast           Slow           Fast to slow    Slow to fast
======  ====  =============  =============  ==============  ==============
SS      0     681 / 564      none           681 / 564       681 / 564
SS      1     695 / 550      905 / 756      695 / 550       695 / 550
SS      2     694 / 551      none           694 / 551       694 / 551
SS      3     685 / 560      none           685 / 560       685 / 560
FF      0     634 / 613      none           634 / 613       634 / 613
FF      1     631 / 616      842 / 821      631 / 616       631 / 616
FF      2     632 / 615      none           632 / 615       632 / 615
FF      3     632 / 615      none           632 / 615       632 / 615
======  ====  =============  =============  ==============  ==============

No switch gave a phase shorter than the steady phases of its port. The
steady fast clock misses 625 ps at every mux output, because the cells
from the clock pin to the mux output pass a rising edge faster than a
falling one. The two phases of a cycle add up to the 1,250 ps period, so
both reach 625 ps only with no duty-cycle distortion on that path at
either corner. The row ``rate-switch-sdf`` stays in ``signoff/pending``.

The timer places the distortion on the release layout as follows, as the
difference of the mean falling and rising arrivals at SS (FF in
parentheses): 3 ps from the partition's clock pin to ``u_rate_or``, and
33 ps from there to the mux output, mostly in the seven BUFx4 insertion
pads, for 36 ps (6 ps) inside the partition. The top's route to the
partition pin adds about 29 ps at SS (``rate_switch_sdf.rst``). As a trial
in a scratch session, six of the seven pads were given the INVx4 cell, so
that they form three inverter pairs, and the partition's share fell to
10 ps (3 ps), with the wires of the routed layout kept. The pads then give
about 100 ps less delay, which more pairs would have to make up. Inverter
pairs for every clock pad of both levels would so bring the shortest phase
to roughly 600 ps at SS, but not to 625 ps, because the mux gates and the
input stages keep some distortion of their own. The trial was not adopted
in this release.

The other errors of the runs were the four far ends' "link active during
its reset" at 7.5 ns, from the start in unknown state described in
``rate_switch_sdf.rst``. Every timing check that the simulator reported
after 50 ns was on the first flop of a synchronizer (926 at SS, 13,518 at
FF).

4. Not checked
==============

* The DRC deck ran on 36 of the partition's 98 windows and 225 of the top's
  1,122, as the sign-off command draws them.
* Paths that touch the SRAMs, and the power and IR drop of the top, rest on
  the SRAMs' typical-only views and are estimates.
* Mutant 18 of the partition (the fast enable's hold flop clocked on the
  wrong edge) still survives the sign-off bench. The mux assertions of the
  project's own checks catch it, and the sign-off bench may not bind them.

5. After the release
====================

Two figures that the integration notes list for each mode were measured
after the release, on its layout, without changing it.

The read-latency check ran with every port switched to the slow clock
before traffic (``make check-read-latency-slow``): 9 core cycles at worst
over 10,912 codewords, as with every port fast. With the bench's
``lost_write`` fault it fails (worst 29 cycles, 114 errors).

The sign-off command's power check ran in ``slow`` and ``shift`` from mode
configurations of each level (``make signoff-power-modes``). The testbench
gained two runs for them: ``workload_slow``, the sustained workload after
every port has switched to the slow clock, and ``shift``, random data
through every chain on the scan clock, measured from 12,165 to 20,165 ns
once the chains are full. The top counts each partition at its own run's
figure in the same mode, and a short script fails the target when the
top's configuration differs from that figure (seen failing with the slow
figure against the shift run, and with a missing report).

=========  ==========  ==========  ==========
Level      ``fast``    ``slow``    ``shift``
=========  ==========  ==========  ==========
Partition  6.82 mW     5.52 mW     3.34 mW
Block      125.4 mW    119.3 mW    56.3 mW
=========  ==========  ==========  ==========

In ``shift`` every scan flop of the partition drew switching power (at
least 7.8 nW each, against none for some in ``fast``), so the chains did
shift. The block figures rest on the SRAMs' views and the assumed SRAM
power, and are estimates.
