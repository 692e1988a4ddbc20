===============================
Whole sign-off runs, first pass
===============================

1. Partition
============

Five whole runs of the sign-off command were made on the routed partition,
each after the fix that the one before called for. Apart from rows of the
pending list under which nothing failed any more, they failed on the items
below.

==========  ===========  ==================================================
Run         Layout       Items that failed
==========  ===========  ==================================================
so-port-1   port-08      crossings (a shift-only entry named a flop that no
                         searched mode reaches), setup -37 ps (``scan_in[2]``
                         into a link-domain chain, slowed by input hold
                         cells), gatesim (every run from all ones fired an
                         RTL assertion before the first reset edge), mutants
                         25 of 30 (85% needed)
so-port-2   port-09      mutants 25 of 30
so-port-3   port-10      constrained: no bound on the shift paths from the
                         reset pins into the mux enable flops
so-port-4   port-10,     electrical: four pins of a reset net at 420 ps of
            resets held  slew (320 ps allowed); crossings: the shift-only
            in shift     entry still named the resets
so-port-5   port-11      none: SIGNOFF PASS
==========  ===========  ==================================================

The fixes were, in order: the crossing entry, the 80 ps setup rule for input
hold cells, resets that start released and fall just after time zero in the
testbench, a scan-mode run and a resend bound in the bench (28 of 30
mutants), case analysis that holds the resets released in shift in place of
an exception that left those paths unbounded, and margins of 20% of slew
and 10% of capacitance in every electrical repair. so-port-5 was run with
``--record``, which wrote the partition's row of ``runs/signoff.csv``. Its
closing lines are these:

::

  PASS  slack        57 of 57 items passed
  PASS  clocks       24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS raim_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

2. Top
======

Three whole runs were made on the top. so-top-1 (top-07, on port-09)
failed on rows of the pending list that no longer matched and on the items
below. so-top-2 (top-08, on port-11) was stopped after its electrical and
slack checks, which found the scan-enable tree at 430 ps of slew. so-top-3
(top-10, on port-11) was run with ``--record``.

===================  =======================================================
Item (so-top-1)      Cause
===================  =======================================================
structure            seven inputs that no logic reads (``host_wr_last``,
                     ``reg_wdata[31:26]``), now listed with their reasons
crossings            the scan inputs into the partitions' scan inputs in the
                     functional modes, now listed
slack                the link pins against the ideal edge of the memory
                     clocks (948 hold and 1,046 output misses), the scan
                     outputs' 1 ns bound read through the partitions' views,
                     and 6 host command inputs missing setup by up to 5.4 ps
levels               the partition had no passing whole run
===================  =======================================================

In so-top-3 every check passes but slack, whose failures are all on the
link pins and the scan outputs, which the pending list's ``tool:`` row
covers:

::

  OPEN  slack        49 of 60 items passed
        fail output_setup/fast/SS: -0.96854 ns, u_port0/mem_tx_data[63] to mem0_tx_data[63]; 1062 of 1675 endpoints miss
        fail hold/fast/SS: -0.58013 ns, mem0_rx_data[33] to u_port0/mem_rx_data[33]; 948 of 17043 endpoints miss
  PASS  electrical   19 of 19 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  clocks       15 of 15 items passed
  PASS  levels       1 of 1 items passed
  SIGNOFF OPEN raim_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Its figures include a static IR drop of 1.91% (2% allowed at the top), no
DRC violation, a clock skew of 36.3 ps and 124.7 mW of power in the
workload. The run wrote the top's row of ``runs/signoff.csv``.

3. Flat checks on top-07
========================

The project's own flat checks read top-07 and port-09 with their SPEF
files. Flat timing passed in shift and at FF, and missed setup at SS in the
functional modes by up to 510 ps on link inputs of ``u_port2`` and
``u_port3``, on scan inputs routed across the block and on scan outputs.
Insertion delay missed its target on every clock (``clk_core`` 660 to 744
ps at the partitions against 595 ps, the port clock 762 to 827 ps against
714 ps), and ``clk_scan`` spread by 182 ps in shift. Both rest on the flow's
figures of the time, which were read on estimates; top-08 is the rebuild
with the extraction read back.

4. Flat checks on top-10
========================

The flat timing check on the finished levels (top-10 with port-11) gave the
table below. The partition alone passes every mode and corner, with its
clock shares within their windows.

::

  Flat timing of raim_top on extracted parasitics (ps). Setup at the fast corner is not judged.
  
  mode   corner  setup WNS  setup TNS  hold WNS  hold TNS  failing endpoints  result
  fast   slow       -434.3   -57473.7      17.0       0.0                573  FAIL (setup)
  fast   fast        208.6        0.0       6.4       0.0                  0  pass
  slow   slow       -434.3   -10216.5      17.0       0.0                 79  FAIL (setup)
  slow   fast        208.6        0.0       1.8       0.0                  0  pass
  shift  slow         16.5        0.0     -47.7   -2084.3                130  FAIL (hold)
  shift  fast        446.0        0.0     -56.6   -9417.1                200  FAIL (hold)

The worst setup misses in the functional modes are on scan inputs and
outputs routed between the west edge and the partitions, which the
partitions' constraints allow 300 ps. The check reports only the worst ten
paths, so the causes of the other failing endpoints (541 on the fast memory
clock) are not broken down yet. The hold misses in shift follow the 228 ps spread
of ``clk_scan`` over the scan flops, which the insertion check reports with
the slow port clock's 760.9 ps at the outer partitions. Both stand in the
pending list.
