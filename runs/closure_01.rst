=====================================
Closure of the top: top-11 to top-14
=====================================

1. Failures of top-10
=====================

Every failing endpoint of the flat timing check on top-10 (commit 8243a3c)
was sorted by the class of its start and end, as the check now does itself.
The classes at SS are listed below.

======  ========  =========  ===================================================
Mode    Worst     Endpoints  Start and end
======  ========  =========  ===================================================
fast    -434.3    42         scan inputs to the partitions' chain heads, and the
                             chain tails to the scan outputs
fast    -210.0    531        partition link registers to ``mem*_tx_*``,
                             ``mem*_cmd_*`` and ``mem*_rate``
slow    -434.3    44         the same scan classes
slow    -89.2     35         partition link registers to ``mem*_tx_data``
shift   -47.7     130        host pins to ``u_host_cmd`` and ``u_host_wr``
                             (hold); -56.6 ps on 200 endpoints at FF
======  ========  =========  ===================================================

The scan routes ran 600 um from the west edge through 30 repair buffers, some
of them delay cells, and took 1.42 ns. Each link output carried up to six
delay cells from the top's hold repair in ``shift``, where the top's own
scan flops were clocked 200 ps after the partitions'. The host pins in
``shift`` failed hold for the same spread of ``clk_scan``.

2. Cause common to the clock classes
====================================

The flow reads its parasitics before it defines its timing scenes, because
the constraints choose the reference register of the port budgets as they
are read. Parasitics read before a scene exists never reach it, so every
stage after routing timed its scenes on bare pins. At the top this hid the
wire of every route to the partitions: the trim measured ``clk_scan`` to
``u_port3`` at 318 ps where flat timing reads 506 ps, and the slow port
clock of ``u_port0`` and ``u_port3`` about 40 ps early. The trim and the
routed repair then worked on wrong figures. The flow now reads the
parasitics again once the scenes exist, and stops when the scenes see no
wire on the first clock pin's net (seen to fail on a session without them).

Repair also rebuilt the top's clock trunks to the partitions as data nets,
with buffers of any drive and delay cells among them. The trunks are now
held as built after the tree stage.

A partition's clock share, to which the top pads its routes, counted the
driving cell that the partition's own constraints put on its clock pins
(36 ps on the port clock, 23 ps on the core clock). At the top that driver
is the top's route, already in the pin's arrival, so the insertion delay
came out about 35 ps short in top-11. The share now counts from the first
cells behind each pin.

3. Fixes and runs
=================

**top-11** (placement regions). Besides the parasitic fix, the scan chains
now start and end at AND gates with ``scan_mode`` at both levels, so no
functional path runs between a scan pin and a flop; ``scan_en`` and
``scan_mode`` get buffer trees after stitching, checked for slew at SS and
FF in the final stage; the flow repairs the link pins against budgets
counted from the port clock's insertion target (flow only); and each port's
own logic was held in a region over its partition during global placement,
with placement's own early buffers dropped. The regions lengthened the
one-cycle paths between each port's ordering unit and the register block
and the command and write-data distribution at the centre to about 300 um.
Flat setup failed by 145 ps on 855 endpoints, worst between the register
block and the ordering units. The register block first stood in a region at
the west end, where those paths missed by 1.05 ns at placement.

**top-12** (no regions). The clocks closed: every insertion target and skew
bound is met in every mode, and ``shift`` passes at both corners. Two
classes were left. The top's repair let the scan input routes take 1.3 ns,
because the partitions' timing views serve every mode and still carry the
scan inputs' arcs, whose setup margin hides the route; flat timing ends
these paths at the chain-end gates, 315 ps over the 1 ns bound. The link
outputs missed by 27 ps on 103 endpoints: hold cells put in before the
trim, and a flow budget that took the reference register's mean arrival
where flat timing launches at its late and captures at its early arrival.

**top-13**. Each scan pin's route gets repeaters every 80 um, held as
built. The flow's link budgets take the 5% OCV either side of the
insertion target, and the routed repair stage first takes out hold cells on
paths that miss setup where the path's hold slack through them exceeds
their delay by the hold margin (10 of 25 were taken out). Flat setup
missed by 14.5 ps on 6 endpoints: two paths from an ordering unit into the
register block's error log, 28 cells deep, and four link outputs by up to
6.2 ps. The top had 11.6 ps at global route and -14.4 ps after the routed
repair, whose three rounds were each undone as worse.

**top-14**. Repair before routing keeps 30 ps in hand at the top in place of
10 ps. Flat timing passes every mode and corner, with setup +27.4 ps and
hold +8.2 ps at FF (+24.3 ps at SS). One net of the scan-enable tree kept a
ring of wire that the router's mending step left, because the net was held
under dont_touch; the route checks now let the held nets go while the
markers and rings are mended, and hold them again.

4. Before and after
===================

The figures of the flat check (worst of every mode, setup at SS, hold at SS
and FF), the flat insertion delay at the partitions' registers, and the
flow's cell counts of the routed top (taps and fillers aside, the
partitions counted apart) are listed below. The top's own logic is 32,343
cells at synthesis.

=============================  ==========  ==========  ==========  ==========  ==========
Figure                         top-10      top-11      top-12      top-13      top-14
=============================  ==========  ==========  ==========  ==========  ==========
Flat setup WNS (ps)            -434.3      -144.5      -315.4      -14.5       +27.4
Flat setup failing endpoints   573         855         118         6           0
Flat hold WNS (ps)             -56.6       +3.8        +5.5        +0.6        +8.2
``clk_core`` insertion (ps)    586 to 599  563 to 595  582 to 600  577 to 594  578 to 597
Port clock, fast (ps)          729 to 731  671 to 683  710 to 719  701 to 721  715 to 724
Port clock, slow (ps)          710 to 761  665 to 680  707 to 719  702 to 718  702 to 721
``clk_scan`` skew (ps)         228.4       70.6        55.7        72.9        71.0
Logic cells                    32,924      32,909      33,003      32,845      32,896
Repeaters                      21,801      17,708      20,196      18,515      18,858
Hold cells                     11,096      11,973      7,770       6,543       7,645
Clock tree cells               569         674         516         628         611
Scan trees (and routes)        0           523         546         667         667
=============================  ==========  ==========  ==========  ==========  ==========

The flow's final report of top-10 showed ten paths into the SRAMs' write
addresses missing hold at FF by up to 16.3 ps; the routed repair had timed
them on bare pins. In top-14 flat timing at FF, those paths included, holds
with +8.2 ps at worst.

The release run (``release_1.0.rst``) rebuilt this flow from a clean
checkout with port buffers on the scan pins, and found thirteen scan input
routes over their bound again, because placement's own buffers kept the
route step from adding repeaters. Its fix is in top-16, which passes flat
setup and misses hold by 3.9 ps at FF on three host command endpoints.

5. Not checked
==============

The SRAMs have typical Liberty views only, so every figure on a path into
or out of an SRAM rests on those views at every corner and is an estimate.
The flow's own final report of the top still times the link pins against
the ideal edge of the memory clocks and lists them as misses; flat timing is
the figure that counts for them.
