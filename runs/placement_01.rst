===========================
First placement, both levels
===========================

1. What was run
===============

Both levels were built from the RTL of commit d811954 (``ALIGN_DEPTH`` 4)
with the committed fast-mode constraints, by ``make all``: synthesis,
floorplan, pins, macros, power grid, scan swap, global placement, scan
stitch and detailed placement, then the partition's abstract and placed
timing view, which the top reads. The partition then went through
``make ci-flow ci-equivalence ci-floorplan ci-early``. Each tool ran on four
threads. The whole of ``make all`` took 85 s, of which global placement
took 8 s at the partition and 9 s at the top.

The figures at first synthesis are listed below. Synthesis keeps every
register of the RTL, so these counts include constant and twin registers.

=========  =========  ==========  =================  ===============================
Level      Cells      Registers   Area (um2)         Estimate of synthesis
=========  =========  ==========  =================  ===============================
raim_port  32,438     8,459       4,756.3            met with 4 ps to spare
raim_top   32,792     7,066       11,753.7 (SRAMs    missed by 52 ps, from rst_core_n
                                  7,865 of it)       to host_cmd_ready
=========  =========  ==========  =================  ===============================

The partition is 20% over the planned 27,000 cells and the top, with 32,776
cells of its own, 2.3 times the planned 14,000. The top stays within
sign-off's bound of 1.5 times its limit file's 28,000 cells, but only just.

2. Placed timing
================

Slack by clock group after detailed placement is listed below, in ps.
Clocks are ideal, so hold is only a first reading.

=========  ============  ===========  ===========  ===========  ================
Level      Group         Setup WNS    Setup TNS    Hold WNS     Failing (setup)
=========  ============  ===========  ===========  ===========  ================
raim_port  clk_core      +39.7        0            +27.5        0
raim_port  clk_port      +211.2       0            +25.6        0
raim_port  path delay    +286.3       0            n/a          0
raim_top   clk_core      -35.7        -35.7        +26.7        1
raim_top   clk_mem_fast  +302.0       0            +94.4        0
raim_top   path delay    -356.2       -1,850.9     n/a          11
=========  ============  ===========  ===========  ===========  ================

The partition's worst core path runs from the pop register to the syndrome
register, through the erasure mask and seven levels of XOR:

::

  Startpoint: u_pop_control.pop_word[55]$_DFF_P_
  Endpoint: u_decoder.u_syndrome.out_syndrome[12]$_DFF_P_
  ...
       1    1.2   43.2   30.2  168.4 v _41613_/Y (OAI22xp5_ASAP7_75t_L)
       4    3.7  179.0  101.2  333.1 ^ _41715_/Y (OAI22xp33_ASAP7_75t_R)
       2    5.7  218.5  123.0  538.9 ^ _41717_/Y (OAI22xp33_ASAP7_75t_L)
       1    0.6   35.1   35.3  895.1 ^ _41864_/Y (XNOR2xp5_ASAP7_75t_R)
                              39.7   slack (MET)

The 40 ps left there must cover the clock tree's skew, and the next stage
will tell whether it does. The syndrome stage is the one that the
requirements name as a risk, and it is the first candidate for another
pipeline register if it fails after the tree.

At the top the only register path that misses ends at an output:

::

  Startpoint: u_handshake_reset.stage2$_DFF_PN0_
  Endpoint: host_rd3_valid (output port clocked by clk_core)
                             -35.7   slack (VIOLATED)

``host_rdp_valid`` is gated by the core reset on its way out, from the
synchronizer's output and, in the path delay group, from the ``rst_core_n``
pin itself (up to -148.6 ps against 1 ns less the 500 ps output budget).
Synthesis already saw the same shape on ``host_cmd_ready``. Outputs must
come straight from registers, so the gating has to move in front of the
output registers in the RTL.

The other path delay misses run from ``rst_core_n`` (-186 to -356 ps) and
``rst_mem0_n`` to ``rst_mem3_n`` (-118.7 ps each) into the partitions'
reset pins. The placed view of the partition is written with its views SDC,
which has clocks only, so the reset pins carry setup checks against the
port clock of about 1.1 ns, where the partition itself bounds them by a
1 ns maximum delay. These misses belong to the view, not the layout: the
view's constraints need the partition's reset bounds.

3. Other findings
=================

The partition's utilization is 65.2% after placement, against 62% sized at
the floorplan, from port buffers, the scan enable tree and the repairs of
timing-driven placement. SLVT cells are 3.5% of the partition and 3.8% of
the top, far under the limit of 35%.

Two nets of the top break the slew limit after legalization by up to 7 ps
(``u_host_wr.h0_poison$_DFFE_PP_/SI``, 327 ps against 320). They are left
to the repair after the clock tree.

The stitched partition netlist was proved equal to the RTL in 13 s, once
the job let an x of the RTL take any value. The
RTL of the time read past the end of the six-entry alignment buffer, and it
still assigns an x constant. Without that setting three runs of 11 to 14
minutes ended with no answer, one of them on the synthesized netlist alone.

The early sign-off passed on the partition's stitched DEF (lock, placement,
exceptions, constrained, sdc) in 107 s, and on the top's synthesized
netlist in 89 s, where paths into the partitions are not judged for want of
their sign-off views.

4. Not checked
==============

No clock tree has been built, so neither hold nor the clock targets
(insertion, skew) are measured. The slow and shift modes were not timed in
the flow. Nothing was routed. The top was placed against the partition's
placed timing view, which is an estimate. The bench did not pass yet, so
the signed-off function checks were not run on these netlists.
