==========================================
Rate-switch simulation, routed netlists
==========================================

1. What was run
===============

The rate-switch bench ran on the routed netlists of both levels
(``build/raim_top/final.v`` with ``build/raim_port/final.v`` for the four
partition instances), with the kit's RVT cell models, wrappers for the LVT
and SLVT cells, and the SRAM models listed in ``designs/raim_top.json``. The
layout came from the working tree at commit 6a289bc, whose top-level flow
scripts held uncommitted edits. The specify blocks were left out, so every
cell switched in zero time. ``scan_mode``, ``scan_en`` and ``scan_in`` were
tied low at the top's pins. The run was started with
``make check-rate-switch-netlist`` on three cores and three threads, and the
RTL run (``make check-rate-switch``) was repeated beside it with the same
bench files.

The bench is the one of ``checks_rtl.rst``. Compiled with the ``NETLIST``
define, it reaches the mux by the escaped instance names that the netlist
keeps (``\u_port_clock_mux.u_clock_out``, ``u_fast_hold`` and
``u_slow_hold`` in ``u_port0`` to ``u_port3``). Every other check uses the
top's ports and the bench's own models, so all of them run on the netlist:
the phase limit at each mux output, an unknown value at a mux output, the
host's check of every read line, the far-end link rules and write CRC, the
progress of every port with reads waiting, the end of each switch in
``RATE_STATUS`` and ``memp_rate``, and the zero error counters and marks at
the end.

2. Cause and fix of the first attempt
=====================================

The first attempt stopped before simulation. ``scripts/cell_wrappers.py``
found no RVT model for the LVT and SLVT decap and filler cells of the
routed netlist (``no RVT model for DECAPx1_ASAP7_75t_L ...``), because the
kit's ``empty.v`` defines only the RVT versions, with no port list. The
script now writes an empty module for each such cell. It also read the
kit's ``dff.v``, which defines ``DFFHQNx1_ASAP7_75t_R`` a second time with
an ``output reg`` port, and stopped on it for any netlist that holds an LVT
or SLVT version of that flop (the top's synthesized netlist holds 440). It
now reads only the model files that the simulation reads. With both changes the partition's ``final.v`` also passes
the scan shift simulation (8 chains, 8,713 flops).

3. Results
==========

Both runs passed with seed 1. Their figures are listed below, phases in ps.

==========================  ==============  ==============
Figure                      RTL             Netlist
==========================  ==============  ==============
Lines checked               1,684           1,684
Switches                    8               8
Shortest phase, any port    625             625
Port 1 slow, high and low   834, 833        834, 833
Port 1 in a switch, low     1,888           1,888
Errors                      0               0
Wall time                   3.6 s           51 s
==========================  ==============  ==============

The verdict lines were these::

    check-rate-switch: PASS (1684 lines checked, shortest phase 625 ps, 8 switches)
    check-rate-switch-netlist: PASS (1684 lines checked, shortest phase 625 ps, 8 switches)

Seeds 2 to 4 also passed at both levels, with a shortest phase of 625 ps
and the same line count at both levels (1,755, 1,568 and 1,599).

4. Seen failing
===============

The netlist run was given the bad inputs below.

==============================================  ===============================================
Bad input                                       Outcome
==============================================  ===============================================
``CHECK_PLUSARGS=+pulse_limit_ps=626``, above   fail, 112,790 errors, every phase of every
the measured shortest phase                     port from 41.055 ns on
``CHECK_PLUSARGS=+fault=mux_bypass``, port 1's  fail, 12 errors, high phases down to 0 ps
gates driven straight from the rate select      at 2,198.555 ns, the same as on the RTL
Mux output cell renamed in a copy of the        fail, exit code 1, the path to
partition's netlist                             ``u_port_clock_mux.u_clock_out`` not found
Missing netlist (``RATE_STAGE=9_place_detail``  fail, the missing file named
and the top before its finish stage)
Platform without cell models                    fail, the missing ``empty.v`` named
Design description without SRAM models          fail, "no SRAM models"
Wall-clock limit of 5 s                         fail, "time-out after 5 s"
==============================================  ===============================================

5. Not checked
==============

* The cells switched in zero time, so the run shows that the netlist's mux
  and data path behave as the RTL does, but not that cell and wire delays
  leave every phase at 625 ps or more. That needs a run with delays
  annotated from the extracted layout, which was not made.
* Only port 1 was switched, one port at a time, as in the RTL run.
* The run is not part of CI, because CI stops before routing.
