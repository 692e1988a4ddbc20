====================================================
Port margins of the top's last repair (top-29, top-30)
====================================================

Run top-28 (working-tree build of commit ``783d3c2``) failed two checks by
small amounts. The sign-off electrical check found two pins over the slew
limit at SS, and the flat timing check missed setup on two host read-return
outputs and hold on one host input. Both runs below start from top-28's
ECO database and redo only the input hold stage and the finish, so that
placement, clock tree and routing stay as they were.

1. Failures of top-28
=====================

The sign-off electrical check read::

  fail slew/fast/SS: 2 pins over; worst _46616_/B1 0.3361 ns (at most 0.32), load_slew119508/Y 0.3316 ns (at most 0.32)

The net is 75 um long and is driven by a delay cell (``HB1xp67``) that the
repair had used as a repeater. The layout tool read 309.8 ps at the same
pin, so sign-off's extraction gives this net about 8% more slew. No other
pin of the top is above 288 ps in the layout tool's reading.

Flat timing read these ends (mode fast)::

  setup  -12.4 ps  SS  g_slice[2].u_read_return.host_data[106] -> host_rd2_data[106]
  setup   -7.6 ps  SS  g_slice[1].u_read_return.host_data[91]  -> host_rd1_data[91]
  hold    -1.2 ps  FF  host_wr_valid -> u_host_wr.beat[3]

The top alone passes the same output paths with 47.3 and 61.9 ps. The
difference is the reference register of the port budget. The top's own
reference is one of its registers, whose clock path shares most of the tree
with the launching register, which earns 53 to 63 ps of reconvergence
credit. Flat timing takes the reference among the partitions' registers,
which share only the clock root, so the credit is lost. Both paths also
carry a delay cell used as a repeater (38.9 and 87.5 ps at SS).

On the input, the top alone reads 26.0 ps of hold at FF. The flat
reference of ``clk_core`` lies 27.2 ps earlier (316.6 against 343.8 ps),
because the partitions' core-clock registers are clocked ahead of the
top's. The path's setup slack at SS is 59.8 ps, under the 80 ps of setup
room that an input hold pad needs, so the stage gave it no pad.

2. Changes
==========

The input hold stage (``flow/input_hold.tcl``) gains three steps, each
switched on by the level's settings in ``flow/raim_top/port_hold.tcl``:

- Inputs captured by ``clk_core`` keep 40 ps of hold in place of 25. A path
  that a pad cannot serve for want of setup room gets larger hold cells,
  each kept while the setup slack through it stays above the setup margin.
- Paths to output pins are timed without the reconvergence credit. Each
  repeater on a path under the setup margin gets one size up (a delay cell
  becomes a buffer), kept while the hold slack through it stays above the
  output hold margin.
- The driver of every pin above 90% of the slew limit gets one size up.

The partition sets none of these, so its layout is unchanged.

3. Results
==========

Run top-29 had the output and slew steps and the 40 ps input margin. The
pads were the same as in top-28 (314, 103 and 12 in three rounds), because
no short path had the setup room for one, so the hold miss stayed. Run
top-30 added the larger hold cells (22 cells grown).

The stage log of top-30 reads::

  Hold cells made larger on input paths still short of the margin: 22
  Output path to host_rd2_data[106]: setup slack -5.4 ps without the credit, 31.8 ps after
  Output path to host_rd1_data[91]: setup slack -0.3 ps without the credit, 51.9 ps after
  Repeaters made stronger on output paths: 9
  Slew at _46616_/B1: 309.7 ps, driver load_slew119508 now BUFx2_ASAP7_75t_SL
  Drivers made stronger for slew over 288 ps: 1, left: 0

The figures before and after are listed in the table below.

======================================  ==============  ==============  ==============
Check                                   top-28          top-29          top-30
======================================  ==============  ==============  ==============
Flat setup, SS (fast and slow modes)    -12.4 ps        +25.0 ps        +25.0 ps
Flat hold, FF (functional modes)        -1.2 ps         -1.2 ps         +5.1 ps
Flat hold, FF (shift)                   +4.6 ps         +4.6 ps         +8.3 ps
Sign-off electrical                     fail (2 pins)   pass            pass
Hold cells, repeaters                   10,013, 7,853   10,013, 7,853   10,013, 7,853
======================================  ==============  ==============  ==============

Sign-off of the electrical and slack items passed the electrical check (19
of 19 items) on top-29 and top-30 and left slack open on the ``tool:`` rows
only. On top-30 the structure and equivalence checks passed as well. The
cell counts do not move, because the steps change cells' sizes and add
none. The release run from a clean checkout is the sign-off of top-30's
flow.
