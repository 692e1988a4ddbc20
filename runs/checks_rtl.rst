=====================================================
Rate-switch and four-state reset simulations, RTL
=====================================================

1. What was run
===============

Both checks ran on the RTL of the working tree at commit d811954, which held
uncommitted edits to the decoder, encoder and ordering unit, with the kit
cells of the clock muxes taken from their behavioral models. Each ran in the
four-state simulator on two threads pinned to two cores, through
``make -f tools/checks.mk check-rate-switch`` and ``check-reset-xstate``
with seed 1. The rate-switch run was then repeated with seeds 2 to 8. A run
took 2.9 s (rate switch) and 1.5 s (reset), compilation included.

Both benches drive every input of ``raim_top`` to a known value. Each port
has its own far-end model, which answers in command order, checks the CRC of
every write frame and the link rules of the interface specification,
section 5.4, and stores the lines that it receives. The host model writes
random full lines to 16 lines of each port and checks every read beat
against the latest write accepted before the read.

2. Rate-switch simulation
=========================

Port 1 is switched from fast to slow and back four times, eight switches in
all, while all four ports carry reads and writes. Each switch starts with a
write of ``RATE`` through the register port, at a moment when every port has
reads waiting, and ends when ``RATE_STATUS`` shows the new rate and no busy
bit. Every high and low phase at ``u_portN/u_port_clock_mux/u_clock_out/Y``
is timed from the release of the link resets to the end of the run, and any
phase under 625 ps fails. A phase is counted under the rate whose enable flop
is set at both of its edges, and otherwise under the switch.

The phases seen with seed 1 are listed below, in ps.

======  ======  ======  =============  ============
Port    Mode    Phases  Shortest high  Shortest low
======  ======  ======  =============  ============
0       fast    31,864  625            625
1       fast    17,758  625            625
1       slow    10,548  834            833
1       switch  8       none           2,290
2       fast    31,864  625            625
3       fast    31,864  625            625
======  ======  ======  =============  ============

Traffic and data with seed 1 are listed below. Every line matched what was
written, with status good, and at the end every port read zero in
``CRC_COUNT``, ``RETRY_COUNT``, ``CE_COUNT`` and ``UE_COUNT`` and no mark.
No far end saw a write CRC failure, an answer past 192 port cycles, or a
change of ``memp_rate`` with a command outstanding.

======  ======  ======  =============
Port    Reads   Writes  Lines checked
======  ======  ======  =============
0       401     118     401
1       445     125     445
2       426     130     426
3       412     155     412
======  ======  ======  =============

The eight seeds are compared below. The switch time runs from the start of
the ``RATE`` write to the status read that shows it done, so it includes up
to about 30 ns of polling. Port 1's far end answered link commands during 58
of the 64 switches, so the drain was exercised.

====  =============  ===================  ================  ======
Seed  Lines checked  Shortest switch low  Switch time (ns)  Result
====  =============  ===================  ================  ======
1     1,684          2,290 ps             89.6 to 226.0     pass
2     1,755          1,893 ps             35.2 to 199.5     pass
3     1,619          1,883 ps             34.4 to 226.7     pass
4     1,611          1,884 ps             90.3 to 229.3     pass
5     1,634          1,897 ps             61.6 to 119.4     pass
6     1,665          1,891 ps             63.8 to 146.6     pass
7     1,608          1,923 ps             89.6 to 118.6     pass
8     1,727          1,884 ps             63.8 to 144.7     pass
====  =============  ===================  ================  ======

The host command channel is shared, and ``host_cmd_ready`` falls while any
port's tables are full. A port whose commands wait during its switch can
therefore stall the other three for a while, which is why a switch waits
for reads on every port before it starts.

3. Four-state reset simulation
==============================

All resets are held low from time zero to 100 ns with every clock running,
and the 43 control outputs of ``raim_top`` (179 bits: every ready, valid,
first, last, status, ack, start, rate and link command output) are checked
from 50 ns to the end. The run then takes the power-on release, a core reset
alone of 40 ns in mid-traffic followed by a register access, and a link reset
alone of 40 ns on each port in turn. Each change of an output is checked, and
each core clock edge is a sample. Read tag and data, link data and
``reg_rdata`` are also checked while their valid or ack is high, and the
handshakes must stay low while ``rst_core_n`` is low.

The check fails on the RTL. The outputs that were unknown are listed below.

================================  ===========  ===========  =======
Output                            First (ns)   Last (ns)    Samples
================================  ===========  ===========  =======
``mem0_cmd_write``, ``_addr``     50.71        430.71       454
``mem1_cmd_write``, ``_addr``     50.71        430.71       454
``mem2_cmd_write``, ``_addr``     50.71        430.71       454
``mem3_cmd_write``, ``_addr``     50.71        430.71       454
================================  ===========  ===========  =======

``mem_cmd_write`` and ``mem_cmd_addr`` are loaded in ``raim_link_transmit``
only when a command is taken, and have no reset. They stay unknown through
the reset and the 256-cycle quiet time after it, until each port sends its
first link command at 430.71 ns. No other output was ever unknown, and no
qualified field, handshake or far-end rule failed.

To confirm the cause, a scratch copy of ``raim_link_transmit.sv`` in the
build folder gave the two registers a synchronous reset to zero (27 flops
per port). The RTL itself was not changed. The results before and after are
compared below.

============================  ===============  ==================
Figure                        RTL              Scratch copy
============================  ===============  ==================
Control outputs unknown       8 of 43          0 of 43
Samples with an unknown       381 of 6,140     0 of 6,140
Last unknown sample           430.71 ns        1.71 ns
Lines returned                427              427
Result                        fail             pass
============================  ===============  ==================

The fix belongs in ``raim_link_transmit.sv``: either reset the two registers
or accept them as fields qualified by ``memp_cmd_valid`` and say so in the
interface specification.

4. Each check seen failing
==========================

Each check was run on bad inputs, selected with ``CHECK_PLUSARGS``, and on
broken set-ups. The outcomes are listed below.

===============================================  ==================================================
Bad input                                        Outcome
===============================================  ==================================================
``+fault=mux_bypass``: port 1's clock gates      fail, 11 errors: high phases down to 0 ps and
take the select directly, without the enable     low phases down to 142 ps on port 1, the first
handshake                                        a 150 ps high phase at 2,176.055 ns
Scratch copy of the clock mux with the same      fail, the same 11 errors
change, in place of the RTL file
``+fault=write_data``: one write to port 2       fail, 6 errors: port 2 line 0x3 beat 3 returned
leaves with bit 77 of beat 3 flipped             with the flipped bit on each of its six reads
``+fault=far_end_stall``: port 3's far end       fail, 26 errors: traffic on port 3 stopped
stops taking commands                            after its last line at 2,142.21 ns, and four
                                                 switches found a port with no reads waiting
``+fault=x_output``: ``mem2_cmd_valid`` forced   fail, ``mem2_cmd_valid`` unknown from 1,125.79 to
unknown for 5 ns                                 1,130.71 ns, besides the outputs of section 3
Handshake forced high in a core reset (scratch   fail, ``host_cmd_ready`` high on five core edges
copy of the bench)                               of the reset
Simulator not on the path                        fail, the missing command named in the summary
                                                 line
Missing bench file, or no design description     fail, the missing file named in the summary line
Wall-clock limit of 1 s                          fail, "time-out after 1 s"
Bench file with a syntax error                   fail, exit code 1, no verdict
===============================================  ==================================================

5. Not run and open points
==========================

* Both checks ran on RTL only. The pulse check on RTL shows that the mux
  logic never cuts a phase in zero-delay simulation. It says nothing about
  phases shortened by gate delays, which needs the routed netlist with
  delays. The monitor reaches the mux by the instance names
  ``u_port_clock_mux/u_clock_out``, ``u_fast_hold`` and ``u_slow_hold``,
  and the paths may need changing for a flattened netlist.
* Only port 1 was switched, and only one port at a time. Partial writes,
  scrubs, channel faults, marks and link resets during a switch were not
  exercised, so the hold of CRC marking during a switch is unchecked.
* The far-end model takes its clock from ``memp_rate``, as a PHY would, and
  answers with no channel skew, as ``ALIGN_DEPTH`` 4 requires.
* The reset check's window starts 50 ns into the power-on reset. The
  interface specification gives no minimum reset width, so that start is a
  choice of the bench.
* The checks were not run under Verilator.

6. After the fix
================

The link command's write flag and address registers of
``raim_link_transmit`` now reset with the link domain. Both checks were run
again on the committed RTL with seed 1:

======================  ======  ==================================================
Check                   Result  Figures
======================  ======  ==================================================
``check-reset-xstate``  PASS    43 control outputs known in 6,140 samples
``check-rate-switch``   PASS    1,684 lines, shortest phase 625 ps, 8 switches
======================  ======  ==================================================
