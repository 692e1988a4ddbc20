==========================================
Duty cycle at the port-clock muxes
==========================================

1. Starting point
=================

Requirement 9 asks for no phase under 625 ps at the output of each
partition's port-clock mux, and 625 ps is half the fast clock's period. The
timed rate-switch runs of release 1.1 gave 550 ps at SS and 613 ps at FF on
every fast-clock cycle, switch or not. To find where the phase is lost,
``make report-clock-duty`` (``scripts/clock_duty.tcl``) times the routed
block flat with its partitions, one mode and corner a session, and follows
each memory-clock path from the block's pin to every ``u_clock_out/Y``. For
each cell and net it lists the delay of the source's rising and falling
edge and what the stage adds to the falling minus the rising arrival, each
arrival taken midway between its early and late value. It gives the same
figure at the mux outputs and registers of every clock.

On the layout of release 1.1 the path of port 1 in ``fast`` read as below
at SS (excerpt, wires of under 0.1 ps left out). Every buffer passes a
rising edge about 4.5 ps faster than a falling one at SS and 0.5 ps at FF,
and the path holds fourteen of them.

===========================================  ===================  =========  =========  ========
Stage                                        Cell                 Rise (ps)  Fall (ps)  Sum (ps)
===========================================  ===================  =========  =========  ========
wire from the pin (driving cell of the SDC)  (wire)               23.5       21.1       -2.4
``clk_mem_fast_partition_trunk``             BUFx12f              31.7       32.4       -1.7
``u_port1_clk_mem_fast_driver``              BUFx12f              21.4       23.5       +0.3
six insertion pads on the top                BUFx4                24 each    28 to 38   +26.1
``u_port1/clkbuf_0_clk_mem_fast``            BUFx12f              22.3       24.5       +28.2
``u_fast_gate``, ``u_rate_or``               AND2x4, OR2x2        31.5       36.6       +33.3
seven insertion pads ahead of the scan mux   BUFx4                24 each    28.7 each  +65.0
``u_clock_out``                              AO22x2               29.8       28.4       +63.6
===========================================  ===================  =========  =========  ========

The sum at the mux outputs was +49.2 to +63.6 ps at SS, +22.5 to +24.8 ps
at TT and +9.1 to +11.2 ps at FF in ``fast``, and +50.2 to +69.0, +23.0 to
+27.1 and +10.0 to +11.8 ps in ``slow``.

2. Attempts
===========

Three layouts of both levels were built, each with its duty-cycle report,
the timed rate-switch run at SS and FF, the insertion check and flat
timing.

Attempt 1 (both levels rebuilt from commit dcbe9e3 with every pad chain of
both levels made of inverter pairs). The clock muxes of both levels were
rebuilt from NAND2x2 stages in pairs (gate and join, scan select and
output), so that each edge passes once through the pull-down and once
through the pull-up of one cell, and the flow holds them from repair. Every
insertion pad became a pair of INVx4, inserted as two buffers and then
given the inverter. The sum at the mux outputs fell to -1.2 to -0.9 ps at SS
and +1.6 to +4.2 ps at FF. Insertion and skew passed, but flat timing failed
in three places: link outputs missed setup by up to 35.7 ps at SS, and host
pins missed hold by 7.0 ps (functional, FF) and 10.7 ps (shift, FF). The
timer spreads the early and late arrival of a chain of short inverting
stages much further than the 5% derates: the INVx4 pads added 6.1 ps early
and 8.1 ps late each, so a register of port 2 saw 622.1 ps early and 791.1
ps late, against 655.9 and 749.2 ps on the buffers of release 1.1. The
link budgets, which took 5% either side of the mean, no longer held.

Attempt 2 (commit 05afdc1). Pairs were kept only where the duty cycle is
specified: the top's memory-clock routes to the partitions. Every other pad
is a BUFx4 again. The partition lost all pads between its memory clock
pins and the port mux: the port tree now takes its whole share behind the
mux, and the scan clock is padded into the core mux by the difference, so
that it still reaches every scan flop together. The sum at the mux outputs
was +0.4 to +1.0 ps at SS and +2.7 to +5.2 ps at FF. Hold passed in the
functional modes, but link outputs still missed setup by 15.9 ps, and host
read-return outputs missed hold in shift at FF by 4.7 ps. The top's flow
counted the link pins from 678 ps (714 ps less 5%), while flat timing read
the reference register at 639 ps early, so the spare hold cells on those
outputs were not taken out.

Attempt 3 (commit f760e86). Three changes on top of attempt 2. The top's
link budgets count from the early and late arrival measured at the
partition pins plus the partition's own early and late share, which its
layout now records. The spare-hold step and the port hold stage keep a
wider margin on paths to output pins, for the scan flops of the partitions
that the top's constraints cannot see. The driver of each memory-clock
route beside its partition is a pair of the pads' inverter instead of a
BUFx12f. Flat timing passes in every mode and corner, and the sum at the
mux outputs is -1.0 to -0.7 ps at SS and +2.6 to +5.0 ps at FF.

The sum at the mux outputs in ``fast``, from the duty-cycle report, is
listed below in ps for ports 0 to 3.

===========  ===========================  ===========================  ===========================
Layout       SS                           TT                           FF
===========  ===========================  ===========================  ===========================
release 1.1  +49.2 +63.6 +63.5 +54.5      +22.5 +24.8 +24.7 +23.7      +11.2 +9.2 +9.1 +10.8
attempt 1    -0.9 -1.1 -1.0 -1.2          +3.5 +1.4 +1.4 +3.5          +4.1 +1.6 +1.6 +4.2
attempt 2    +0.8 +1.0 +0.4 +0.8          +4.7 +2.9 +2.6 +4.7          +5.2 +3.0 +2.7 +5.2
attempt 3    -1.0 -0.7 -0.8 -0.7          +3.8 +2.1 +2.0 +3.9          +4.9 +2.6 +2.7 +5.0
===========  ===========================  ===========================  ===========================

The shortest high and low phases of the timed runs on the fast clock are
listed below in ps, for ports 0 to 3. The switches of port 1 (fast to slow
and back, four of each) gave the same shortest phases as the steady clock
on every port and layout, so one column serves for all three directions.
Port 1's slow-clock phases were 835 and 832 ps at SS and 836 and 831 ps at
FF in attempt 3, against a half period of 833.5 ps.

===========  ====================================  ====================================
Layout       SS, high / low                        FF, high / low
===========  ====================================  ====================================
release 1.1  681/564 695/550 694/551 685/560       634/613 631/616 632/615 632/615
attempt 1    626/624 624/626 626/624 625/625       632/618 629/621 630/620 630/620
attempt 2    625/625 626/624 628/622 627/623       626/624 626/624 626/624 629/621
attempt 3    624/626 625/625 623/627 623/627       629/621 626/624 628/622 630/620
===========  ====================================  ====================================

The other clock figures of each attempt are listed below: insertion and
skew from the flat check at SS (the means of each part, and the largest
skew of any domain), and the worst flat slack over the modes and corners.

===========  ==========================  ==========================  =========  ==================================
Layout       ``clk_core`` means (ps)     Port clock means (ps)       Skew (ps)  Flat timing (ps)
===========  ==========================  ==========================  =========  ==================================
attempt 1    578.8 to 604.0              696.7 to 717.5              51.6       setup -35.7, hold -7.0, shift -10.7
attempt 2    583.3 to 597.2              682.6 to 711.5              44.8       setup -15.9, shift hold -4.7
attempt 3    580.5 to 591.6              691.7 to 715.5              37.2       setup +1.8, hold +8.3, pass
===========  ==========================  ==========================  =========  ==================================

Every timed run of the three attempts ended with no error besides the
phases: no data, register or link error, and from attempt 2 on the far ends
saw a quiet link from the power-up edge that the interface specification
states (attempt 1 still ran the earlier far-end model, which flagged the
power-up at 7.5 ns).

3. What limits the phase
========================

Attempt 3 is kept, as the only layout that meets every other target. Its
shortest phase is 623 ps at SS and 620 ps at FF, against 550 and 613 ps in
release 1.1. Release 1.2 (commit b558b6f) adds two changes to the input
hold stage for the top's own sign-off and flat hold (``release_1.2.rst``),
which leave the duty-cycle figures at the mux outputs as they are here. What is left at FF on port 0 is listed below (excerpt of the
report, inverter pairs summed).

==========================================  ==================  ========
Stage                                       Cell                Adds (ps)
==========================================  ==================  ========
wire from the pin                           (wire)              -0.5
``clk_mem_fast_partition_trunk``            BUFx12f             +0.7
trunk repeater of the outer ports           BUFx6f (RVT)        +1.2
driver pair beside the partition            INVx4, INVx4        +2.8
pads                                        INVx4 pairs         -0.2
``u_port0/clkbuf_0_clk_mem_fast``           BUFx12f             +1.0
``u_fast_gate``, ``u_rate_or``              NAND2x2 pair        +0.1
``u_rate_select``, ``u_clock_out``          NAND2x2 pair        0.0
==========================================  ==================  ========

The stage that limits the phase is the first inverter of the driver pair,
which takes the slow edges of the long trunk wire (+3.6 ps at FF on port 0,
+2.1 ps on port 1). Behind it come the two buffers that the tree builder
and the repair of long clock wires place on their own, the partition's
input buffer on each memory clock (+1.0 ps) and the repeater of the outer
ports' trunk (+1.2 ps at FF, -0.8 ps at SS). The wire from the pin, which
holds the driving cell that the specification gives every pin, adds -2.4 ps
at SS and -0.5 ps at FF. No one structure brings both corners to zero,
because at SS the phases already fall on either side of 625 ps. The
requirement stays open in ``signoff/pending``.

4. Not checked
==============

* The timed runs start every memory clock at one phase, and the duty-cycle
  report reads mean early and late delays, not the simulator's. The two
  agree within 2 ps.
* The registers' duty cycle behind the mux is reported but not improved:
  the trees are built of buffers, and the port clock reaches its registers
  with +42 ps of distortion at SS and +9 to +11 ps at FF in attempt 3.
* The router leaves eight M6 spacing markers between a VSS strap and the
  abstract of ``u_port0`` in every layout, as in release 1.1. Sign-off DRC
  on the merged GDS judges that spot.
