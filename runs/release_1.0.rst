=========================
Cardwell-RAIM release 1.0
=========================

Release 1.0 is not signed off at the top. The partition ``raim_port`` ends
in SIGNOFF PASS, and the top ``raim_top`` ends in SIGNOFF FAIL, with slack
open on its ``tool:`` row and two bounds that match no path. The block is
handed over from this layout with the open items below.

1. Run
======

The release is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit ``7f504a9``, which built both levels to GDS, ran the
sign-off command on each with the figures recorded in ``runs/signoff.csv``,
ran the project's own checks on the routed design, and wrote the hand-off
folder. The layout is that of top-14 with its partition, rebuilt. The
verdicts are listed below.

=====================  =======================================================================  =========
Part                   Verdict                                                                  Run
=====================  =======================================================================  =========
``raim_port``          SIGNOFF PASS, every mode at SS, TT and FF                                so-port-6
``raim_top``           SIGNOFF FAIL: slack open on the tool row, exceptions fail on two bounds  so-top-4
Flat timing            fail: -301.0 ps on 13 scan input routes                                  own check
Clock insertion        pass for every clock, mode and partition                                 own check
Scan shift             pass, 40 chains, 41,914 flops                                            own check
Floorplan and scan     pass at both levels                                                      own check
Rate switch, RTL       pass, shortest phase 625 ps                                              own check
Rate switch, netlists  pass, shortest phase 625 ps                                              own check
Rate switch, SDF       fail: phases of 543 ps (SS) and 608 ps (FF)                              own check
Reset, four-state      pass, 43 of 43 outputs                                                   own check
Read latency           pass, 9 cycles at worst                                                  own check
Hand-off views         fail on the partition (scan pins without arcs)                           own check
=====================  =======================================================================  =========

The hand-off check's failure is the check's own: the chain-end gates cut
the scan pins off inside the partition in the functional modes, so their
views carry no arcs for the pins' port delays. The check takes such ports
since commit ``380ef30``, and then passes on the release's partition views.
The top's two unmatched bounds are removed in commit ``532b4b6``; with that
constraint file, the exceptions, constrained and sdc checks of the top pass
on the release layout. The scan input routes are fixed in commits
``660400c`` and ``b9d9e10``; a rebuild of the top at ``b9d9e10`` (top-16)
passes flat setup in every mode (+8.9 ps) and misses hold by 3.9 ps at FF on
three ``host_cmd_valid`` endpoints. None of these fixes has been through a
whole run.

The main figures are listed below.

==============================  ==============================  ==============
Figure                          Measured                        Run
==============================  ==============================  ==============
Partition setup and hold        +46.6 ps, +6.4 ps               so-port-6
Flat setup and hold (block)     -301.0 ps (13 scan input        flat check
                                routes), +6.8 ps at FF
Insertion, ``clk_core``         584.9 to 604.6 ps               flat check
Insertion, port clock           701.1 to 723.8 ps               flat check
Skew, worst domain              49.4 ps (``clk_core``)          flat check
Power, workload                 6.7 mW partition, 125.1 mW      so-port-6,
                                block (estimate)                so-top-4
Static IR drop                  0.28% partition, 1.91% top      so-port-6,
                                                                so-top-4
Mutants caught                  27 of 30 partition, 28 of 30    so-port-6,
                                top                             so-top-4
Coverage, lines and branches    99.7% and 99.6% partition,      so-port-6,
                                99.8% and 99.8% top             so-top-4
Die area                        8,793.7 um2 and 106,380 um2     so-port-6,
                                                                so-top-4
==============================  ==============================  ==============

2. Open rows
============

The rows of ``signoff/pending`` at the release are listed below, each with
its reason.

=====================  ======================================================
Row                    Reason
=====================  ======================================================
``raim_top:slack``     tool: the sign-off command times the link pins against
                       the ideal edge of the memory clocks, because their
                       registers lie inside the partitions, whose timing
                       views hide them from the mean-arrival reference. Flat
                       timing stands in for it.
``flat-timing``        thirteen scan input routes to ``u_port2`` and
                       ``u_port3`` miss their 1 ns bound by up to 301.0 ps;
                       placement had put buffers on them, so the route step
                       added no repeaters. The fix (commits ``660400c`` and
                       ``b9d9e10``) is not in this release.
``rate-switch-sdf``    with SDF delays every fast-clock cycle has a phase
                       under 625 ps at the mux outputs, because the clock
                       cells pass a rising edge faster than a falling one;
                       the switch adds no shorter pulse and no memory-port
                       data error. One register read is wrong at SS, where
                       ``reg_rdata`` reaches the pins after ``reg_ack``.
=====================  ======================================================
