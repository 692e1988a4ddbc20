==========================================
Release run of 1.3 at commit 5ef80fc
==========================================

This run was to record release 1.3. It is not the release: the partition
ends in SIGNOFF PASS, but the top failed sign-off on output pins that the
flow's ECO stage had deleted, and on the RTL check, which could not read
the register block's event counters. Both are mended after it. Release 1.2
stays the last recorded release.

1. Run
======

The run is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit ``5ef80fc``, with an empty build folder. It built the partition
(port-15) and the top (release-1.3-a) to GDS and ran the sign-off command on
each. It was stopped during the top's sign-off, once its failures were
read, so the project's own checks of ``make signoff`` did not run and no
figure of it was recorded. The partition's ``final.def`` equals that of the
working-tree build of the partition byte for byte, and the top's equals
that of top-27.

==============  ==================================================================  ========
Part            Verdict                                                             Run
==============  ==================================================================  ========
``raim_port``   SIGNOFF PASS: 27 checks pass, setup +23.1 ps, hold +7.8 ps, power   so-port-9
                6.50 mW in the fast workload
``raim_top``    failed: structure and equivalence fail, and the RTL, power, IR      so-top-7
                and gate-simulation checks could not run; slack open on the
                ``tool:`` rows; lock, size, placement, design, grid, bench,
                coverage, mutants, parasitics, electrical, macros, corners,
                crossings, LVS, routing and DRC pass; the SDC, clock,
                exception and constraint checks were cut off when the run was
                stopped
==============  ==================================================================  ========

The top's failures in its log read::

  fail ports: only in the synthesised netlist: mem3_tx_valid[0], mem3_cmd_write, mem3_cmd_addr[0], mem3_cmd_addr[1], mem3_cmd_addr[24] and 2 more
  fail outputs: 93 of 1628 outputs differ from the synthesised netlist: mem3_cmd_addr[3], mem3_cmd_addr[4], ...
  error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...
  error run: the final netlist lacks the RTL's ports mem3_cmd_write, mem3_rate

2. Causes and fixes
===================

The ECO stage (``flow/eco.tcl``) takes out the hold cells that a path short
of setup can spare, moving their loads to the cell's input net and deleting
the cell and its output net. A hold cell that drove an output pin had the
pin on that net, and deleting the net deleted the pin. The stage check of
the pins per stage shows ``mem3_cmd_write`` present up to global route and
gone from stage 15 on. Commit ``783d3c2`` keeps every hold cell that drives a
pin.

The event counters of the register block were one array, and each element
was written behind its own clock gate. The sign-off RTL check reads such an
array as a memory with four write clocks, which it cannot map to registers.
Commit ``f1e7b13`` gives each counter a register of its own. The locked
testbench passes on it with mutants (29 of 30, 19 of 20 control) and
coverage.

3. After the fixes
==================

The top of commit ``783d3c2`` (top-28 in ``regions_01.rst``) passes the
structure, equivalence, RTL and gate-simulation checks, and fails the
electrical check on two pins and flat timing on three ends. The release run
is to be repeated once those are closed.
