=====================================
Census of the release 1.2 top
=====================================

The top of release 1.2 holds the four ports' own logic (ordering unit,
read-return and write-merge control, rate switch), the shared units (host
command and write-data distribution, register block, clock and scan
control), its twelve SRAMs and the four ``raim_port`` partitions, which are
macros here. This census counts its cells by unit, its repeaters and hold
cells by the step that added them and by the units at their ends, its power
by group in each mode, and the share of each unit's registers behind a clock
gate. Its figures are the reference for the next release, which pipelines
every path between a port's logic and the shared units and holds each port's
logic in a region over its partition. The same target measures that layout.

1. Run
======

The census reads a build folder and writes nothing into it. It ran on the
build of the release run (a clean checkout of commit ``b558b6f``, sign-off
runs so-top-6 and so-port-8 and the power runs of the slow and shift modes),
kept read-only in ``/var/cache/raim/release4/build``, with the command below.
It took 12 s::

  make LEVEL=raim_top census CENSUS_BUILD=/var/cache/raim/release4/build CENSUS_DIR=/var/cache/raim/census

The target runs ``scripts/top_census.tcl`` in the layout tool on the placed
database (``9_place_detail.odb``) and the routed one (``final.odb``), four
threads a session. Each session applies the level's own unit rule
(``flow/raim_top/units.tcl``, the one that global placement runs for the
units picture) to that layout and writes the units, cells and nets. Then
``scripts/top_census.py`` reads those tables, the synthesized netlist, the
component list of every stage's DEF and the files of the sign-off power
runs, and writes ``census.txt``. Without ``CENSUS_BUILD`` it reads ``build``,
and without ``CENSUS_DIR`` it writes ``build/raim_top/census.txt``.

A cell is a repeater or a hold cell when the synthesized netlist does not
hold it and its master is a buffer, inverter or delay cell (BUF, INV, HB).
The name that the flow gave it tells the step, as listed below, and the first
stage database that holds it tells the stage. Hold cells are told apart by
name alone, because repair also uses the HB cells as small buffers. A flow
cell of any other name or master stops the census.

==========================================  ====================================
Name                                        Kind
==========================================  ====================================
``hold*``, ``input_hold_pad_*``             hold cell
``load_slew*``, ``max_length*``, ``wire*``  repeater, electrical repair
``rebuffer*``, ``split*``, ``gain*``        repeater, setup repair
``input*``, ``output*``, ``*_port_buffer``  port buffer
``*_tree_*``, ``*_route_repeat_*``          scan tree or scan route
``clkbuf*``, ``*_pad*``, ``*_driver*``,     clock tree, with the trunk
``*_trunk``, ``top_mux_*``                  repeaters of the tree stage
``remap*``, tie cells                       logic (restructured by repair)
==========================================  ====================================

2. Cells by unit
================

The top's cells by unit are listed below. Repeaters and hold cells take the
unit of the cells that they feed, by the same rule. Other holds the cells
that the rule leaves open, mostly port buffers and the cells between them and
the logic. Macros (12 SRAMs, 4 partitions), 8,734 taps and, when routed,
159,559 decaps and 25,855 fillers are counted apart.

============  ======  ======  =========  =====  ========
Unit          Placed  Routed  Repeaters  Hold   Over own
                              (routed)   cells  partition
============  ======  ======  =========  =====  ========
port0          9,753  10,844      2,759    812     21.2%
port1          9,404  11,047      2,550  1,225     99.2%
port2          9,721  12,112      3,710  1,146     47.4%
port3          9,830  11,490      3,145  1,038     19.1%
distribution   1,248   1,925        427    545
registers      3,117   4,179      1,877     39
other          6,837  10,607      2,839  3,572
clock tree         0     666
total         49,910  62,870     17,307  8,377
============  ======  ======  =========  =====  ========

The last column is the share of a port's routed cells whose origin lies
between its partition's west and east edges. Port 0's and port 3's logic
lies mostly over the partitions next to them, as the placed picture shows.

3. Repeaters and hold cells
===========================

The routed top holds 17,307 repeaters and 8,377 hold cells. The aim of half
those counts is therefore at most 8,653 repeaters and 4,188 hold cells. Port
buffers (2,673), scan-tree cells (833) and clock-tree cells (666) are counted
apart. The flow cells by the stage that added them are listed below. The
stages are the flow's databases: 7 global placement, 8 scan stitch, 9
detailed placement, 10 clock tree, 11 clock repair, 12 global route, 14 clock
trim, 15 ECO and 16 input hold.

====================  =====  =====  =====  =====  =====  ======  ====  =====  =====  ======
Kind                  7      8      9      10     11     12      14    15     16     Total
====================  =====  =====  =====  =====  =====  ======  ====  =====  =====  ======
Repeater, electrical  0      0      74     0      190    6,621   0     514    0      7,399
Repeater, setup       8,808  0      0      0      932    148     0     20     0      9,908
Hold cell             0      0      0      0      1,838  4,994   0     606    939    8,377
Port buffer           0      0      2,673  0      0      0       0     0      0      2,673
Scan tree             0      833    0      0      0      0       0     0      0      833
Clock tree            0      0      0      627    0      0       39    0      0      666
====================  =====  =====  =====  =====  =====  ======  ====  =====  =====  ======

Half the repeaters (8,808) come from timing-driven global placement, which
the flow keeps (``PLACE_KEEP_RESIZE = 1``), and 6,621 more from the electrical
repair on global routes. The placed top held 13,442 repeaters.

The flow's own area report (``final.area.txt``) gives 7,438 hold cells and
1,593 clock-tree cells. Its clock-pad pattern ``_pad_`` also matches the 939
input hold pads, so it counts them as clock tree, and it counts the 12 trunk
repeaters of the tree stage as repeaters (17,319). Every other kind agrees,
and so do the totals. The census figures are the ones to compare with.

4. Paths of the repeaters and hold cells
========================================

Each repeater and hold cell was followed back through the flow's buffers to
its net's driver and forward to its loads, and its path was classed by the
units at those ends. The classes are listed below, with the power of the
repeaters and hold cells in the fast workload.

=====================  =========  =====  ==========
Path                   Repeaters  Hold   Power (mW)
=====================  =========  =====  ==========
Port and shared units  2,475      1      0.476
Within one port        7,584      361    0.063
Port to port           192        0      0.005
Shared units           801        61     0.018
Partition pins         924        2,516  0.156
SRAM pins              2,413      401    0.748
Block pins             2,561      3,998  0.221
Scan chains (SI only)  357        1,039  0.011
Total                  17,307     8,377  1.698
=====================  =========  =====  ==========

These lines of the report give the largest pairs of ends::

  port2 -> port2                          2463   114         0          0
  pin reg -> registers                    1069     0         0          0
  other -> pin host                        158   897       564          0
  partition u_port3 -> pin mem3            244   687       231          0
  partition u_port1 -> port1               126   702         0          0
  port0 -> sram port0                      650   122         0          0
  distribution -> port3                    363     0         0          0

The paths between the ports and the shared units carry 2,475 repeaters and
one hold cell. Of the repeaters, 1,427 sit on paths from the distribution to
the ports (the write data from ``u_host_wr.h1_data`` takes up to 12 a bit),
600 on paths from the ports to the shared units, 280 on paths from the clock
and scan control and the gates that the unit rule leaves open, and 168 on
paths from the register block. The paths inside each port's own logic carry
7,584 repeaters, more than any other class. Nearly every hold
cell sits on a path to or from a pin: the link outputs driven by the
partitions and the host read-return outputs (the 70 ps output hold margin),
the partitions' core-side outputs into the ports' registers, the host inputs
and the scan chains. Pipelining the ports' boundary and placing the ports in
regions will move the repeater count. The hold-cell count will not halve
unless the paths at the pins change too. The register port alone takes
1,069 repeaters, about 31 on each ``reg_`` input, because the register block
is spread along the block away from its pins on the west edge.

5. Power by group
=================

The power is that of the sign-off power runs: every instance's internal,
switching and leakage power from ``power/instances.tsv``, on the routed
netlist with extracted parasitics at TT, with the activity of each mode's
workload in gate simulation annotated on every pin (``+test=workload``,
``+test=workload_slow``, and ``+test=shift`` counted once every chain is full
of random data). Groups are sign-off's own (``power/clocks.log``). The
census checks that its groups add up to each run's clock, sequential,
combinational and macro figures and to its block power. The figures are
listed below, in mW.

===========================  =======  =======  =======
Group                        Fast     Slow     Shift
===========================  =======  =======  =======
Clock tree and pads          3.556    3.515    0.914
Clock gates and muxes        0.151    0.145    0.122
Registers                    4.624    4.408    1.473
Logic                        0.142    0.103    0.320
Repeaters                    1.423    1.066    1.103
Hold cells                   0.275    0.194    0.067
Port buffers and scan trees  0.520    0.373    0.118
Top's own cells              10.692   9.805    4.117
SRAMs, Liberty               55.522   55.481   6.977
SRAMs, allowance             32.000   32.000   32.000
Partitions (4)               26.744   21.520   13.520
Block                        124.958  118.805  56.615
Leakage (included above)     1.609    1.609    1.597
===========================  =======  =======  =======

The block figure of the fast workload is 124.96 mW against the aim's
125.0 mW. The top's own cells draw 10.7 mW of it. Sign-off adds the SRAM
power for IR analysis (``power.macro_mw``: 2 mW for each 128x64 and 4 mW for
each 256x128, 32 mW in all) to the SRAMs' Liberty power in every mode, so
that allowance stands in every block figure. Each partition counts at its own
run's figure (6.686, 5.38 and 3.38 mW), which splits as 1.595, 1.340 and
0.640 mW clock, 3.431, 2.752 and 1.794 mW registers and 1.661, 1.290 and
0.943 mW logic.

Two parts cannot be separated from these files. A register's clock-pin power
is counted with the register, as sign-off reports it per instance, so the
clock tree's share leaves it out. Glitch power is not counted, because the
activity comes from a simulation without cell delays.

6. Clock gating
===============

A register is gated when the clock at its clock pin comes from a clock gate
output through buffers and inverters only. The shares by unit are listed
below. Clock power of a register is its own power in the fast workload plus
an equal share of its leaf clock buffer, in mW.

============  =========  =====  =====  ==========  ============
Unit          Registers  Gated  Share  Gated (mW)  Ungated (mW)
============  =========  =====  =====  ==========  ============
port0         1,570      917    58.4%  0.239       1.065
port1         1,568      917    58.5%  0.223       1.048
port2         1,568      917    58.5%  0.228       1.079
port3         1,572      917    58.3%  0.236       1.076
distribution  400        272    68.0%  0.246       0.221
registers     387        0      0.0%   0.000       0.649
total         7,065      3,940  55.8%  1.172       5.138
============  =========  =====  =====  ==========  ============

An ungated register costs about 1.6 uW and a gated one about 0.26 uW in the
ports. The 110 clock gates serve the pending-write addresses
(``g_addr[*].stored``), the read-return data and the write data at the pins.
The ungated groups with the most clock power, all four ports together, are
listed below. Most are table entries written on allocation.

=======================================  =========  ==========
Register group                           Registers  Clock (mW)
=======================================  =========  ==========
``g_slice[*].u_order.tries``             384        0.629
``g_slice[*].u_order.log_tag``           320        0.503
``u_regs.counter``                       256        0.426
``g_slice[*].u_order.slot_host``         256        0.396
``g_slice[*].u_order.scrub_addr``        104        0.179
``g_slice[*].u_order.retry``             96         0.159
``g_slice[*].u_order.return_slot``       96         0.148
``g_slice[*].u_order.slot_status``       64         0.104
=======================================  =========  ==========

7. Checks and what was not measured
===================================

The census stops with an error on a missing file, a line that it cannot
read, a flow cell of no known step, a DEF whose component count differs from
its list, a power run of another layout or mode, or groups that do not add up
to sign-off's figures. Run on a copy of the build whose fast-mode
``instances.tsv`` had one line cut short, it ended with the line below and
exit code 2 from make, and without the shift power run it reported the
missing ``report.json``::

  census: error: /tmp/cen/bad/signoff/raim_top/power/instances.tsv line 1000 not read: FILLER_104_926	DECAPx10_ASAP7_75t_R	0.0

The unit rule applied to the routed top agrees with the build's own
``units.txt`` (global placement) on 29,894 of 29,924 cells.

Not measured: timing, which the census does not run; regions, which release
1.2 does not have (the share over each partition stands in for them); the
timing path behind each hold cell, of which only the net's ends are known;
the power of the placed layout; the census of the working build
(``make LEVEL=raim_top census`` without ``CENSUS_BUILD``), which was not run.
