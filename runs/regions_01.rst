=====================================================
Top in regions: top-17 to top-28
=====================================================

Release 1.3 registers every path between a port's slice and the shared
units, so each slice can sit over its own partition. These runs hold the
units in regions and count the repeaters and hold cells that the top then
needs. Counts are taken from each stage's DEF by the census's name rules
(hold cells ``hold*`` and ``input_hold_pad_*``, repeaters ``load_slew*``,
``max_length*``, ``wire*``, ``rebuffer*``, ``split*`` and ``gain*`` on a
buffer, inverter or delay cell), without the sign-off power runs that the
full census needs. Release 1.2 ends with 17,307 repeaters and 8,377 hold
cells (``census_1.2.rst``), so the aims are at most 8,653 and 4,188.

1. Regions
==========

``flow/raim_top/regions.tcl`` makes one inclusive region for each slice, in
the room above its partition between the write-merge SRAM and the
read-return pair, halos kept. It gives the distribution a region of two
boxes under the host command and write-data pins, cut from the inner
corners of slices 1 and 2, and the register block the room west of the
partition row. Every cell that the unit rule gives to a unit joins that
unit's group. The regions in microns are listed below.

==============  ===============================================================
Unit            Boxes (west, south, east, north)
==============  ===============================================================
port0           (75.040, 75.600, 175.824, 162.000)
port1           (211.552, 75.600, 312.336, 138.000), (211.552, 138.000,
                293.160, 162.000)
distribution    (293.160, 138.000, 312.336, 162.000), (348.064, 138.000,
                359.160, 162.000)
port2           (348.064, 75.600, 448.848, 138.000), (359.160, 138.000,
                448.848, 162.000)
port3           (484.576, 75.600, 585.360, 162.000)
registers       (1.080, 1.080, 53.136, 162.000)
==============  ===============================================================

The legalizer keeps every cell of no group out of every region, inclusive
ones too, and so do the steps that place a new cell at once (buffer
insertion and the clock tree builder). The flow therefore:

- puts a new scan-tree or scan-route cell that lands inside a region, or up
  to 20 um from one, into that region's group at the point that the tree
  asked for;
- adds every cell that repair left inside a region to that region's group
  before each legal placement;
- keeps none of the buffers of timing-driven global placement
  (``PLACE_KEEP_RESIZE = 0``) and repairs setup after placement instead;
- releases the regions before the clock tree, after which legal placement
  moves a cell only a little.

The register block had a region of its own in release 1.2 as well. Its
group lost every flop at the scan swap, which replaces the flops, so it held
16 cells and kept every other cell out of the west room. Release 1.2's
register block was therefore never held, which its units picture shows.

2. Runs
=======

The runs are listed below. Each is the top alone on the partition of this
release, built by ``make raim_top-finish`` in a working tree, and each
counts at its last stage.

=======  ==================================================  ===========  =========  ==========  ============================================
Run      Change                                              Last stage   Hold       Repeaters   Outcome
=======  ==================================================  ===========  =========  ==========  ============================================
top-17   regions through every stage                         global       5,909      8,147       tree of 1,018 buffers outside the regions,
                                                             route                               skew 166 ps, slew 525 ps at an SRAM clock
                                                                                                 pin; stopped
top-18   regions released before the clock tree              input hold   9,637      22,449      skew 31 ps; noise repair added 8,171
                                                                                                 buffers on global routes; scan-enable
                                                                                                 tree over the slew limit (412 ps)
top-19   regions released before the scan trees              placement    n/a        5,101       168 unit cells outside their regions after
                                                                                                 setup repair; stopped
top-20   setup repair on failing paths alone                 clock        n/a        n/a         that repair changed nothing at placement
                                                             repair                              (-474 ps) and behind the tree (-727 ps);
                                                                                                 stopped
top-21   noise repair off from the floorplan                 placement    n/a        5,825       crossings to the register block not cut,
                                                                                                 placed setup -586 ps; stopped
top-22   noise repair off on global routes only, partition   input hold   8,799      13,811      scan-enable tree still over the slew limit
         clock 20 ps late, scan-tree cells in regions                                            at the partition pins
top-23   as top-22 with the even partition clock share       final        10,814     14,555      flat setup -93.1 ps on five scan inputs
top-24   as top-22, scan-route cells taken into regions      clock        n/a        n/a         scan routes still aimed at the partitions'
         up to 20 um                                         repair                              centres; stopped
top-25   as top-24, scan routes aimed at the partition pins  input hold   8,628      14,204      a partition's scan-enable buffer stood 61 um
                                                                                                 off in the register block's region (272.5 ps
                                                                                                 of slew on six pins)
top-26   as top-25, each partition pin with a tree buffer    final        10,441     13,293      flat setup -10.2 ps on 41 host inputs; one
         of its own                                                                              port-1 cell moved to the pin strip by repair
top-27   as top-26 with the even partition clock share       final        10,104     13,673      flat timing passes; the ECO had deleted
                                                                                                 seven mem3 output pins (section 4)
top-28   as top-27 on commit 783d3c2 (counters, ECO)         final        10,013     7,853       see section 4
=======  ==================================================  ===========  =========  ==========  ============================================

Placed at SS in top-22 and after, setup is met with 8,046 repeaters, where
release 1.2 placed 13,442, and every cell of every unit lies inside its
region (``make LEVEL=raim_top level-check-regions REGION_STAGE=9_place_detail``).

3. Causes
=========

**Repeaters.** Release 1.2 took 8,808 repeaters from timing-driven global
placement and 6,621 from the electrical repair on global routes. The regions
end the first: the placed top needs no setup repeaters before the tree. The
second was the layout tool's noise repair, which buffered 10,200 nets into
or over the partitions at global route for no sign-off limit (top-18). It
is now off from global route on (``NOISE_REPAIR = 0``). It stays on in
placement, where it also cuts the long crossings to the register block
(top-21). What remains is the setup repair behind the clock tree, which
sizes the whole netlist for area and slack and adds about 6,500 buffers to
close some 90 failing ends. Its option to repair failing paths alone made
no change at all (top-20). On the tree-stage database of top-22, a margin
of 10 ps in place of 30 ps, keeping cells from shrinking, and barring new
buffers (an option that it ignored) each still added 8,077 to 8,377
buffers, against 8,410 with the flow's settings.

**Hold cells.** A hold scan of the tree stage at FF alone (top-18) gave the
short ends by class, listed below with the padding each class needs.

==========================  ========  =================  ===========
Start and end               Ends      Padding (ns)       Worst (ps)
==========================  ========  =================  ===========
partition to slice          1,513     35.8               -47.6
slice to SRAM               2,280     26.3               -24.9
host pins to distribution   606       24.8               -68.4
slice to slice              1,035     5.3                -19.4
partition to link pins      120       0.9                -14.0
==========================  ========  =================  ===========

The partitions' core-side registers launch ahead of their tree's mean, so
their paths into the slices need hold padding at FF, while every path the
other way keeps over 20 ps of hold and both ways keep 150 ps of setup at
SS. Runs top-22 and top-26 gave the partitions' clock pins 20 ps more than
the even share, which the 5% insertion window allows. At global route that
took the hold cells of those paths from 3,428 to 2,855 and those of the top
from 10,998 to 8,879 (top-22 against top-23), but at the end the top still
held 10,441 against 10,814. It also moved the flat mean arrival of
``clk_core`` later, against which the host inputs are timed, and 41 of them
missed flat setup by up to 10.2 ps (top-26). The offset was taken back. The link
outputs take the most hold cells once routed (3,104 in top-22): in
``shift`` their registers inside the partitions are clocked ahead of the
scan clock's mean arrival, and flat timing judges them against that mean.
The host inputs need their padding against the mean arrival of
``clk_core``, and the SRAM inputs their own hold requirement.

4. Result
=========

Top-27 is the layout of the release run at commit ``5ef80fc``, whose
``final.def`` it matches byte for byte. Flat timing passed on it in every
mode and corner (setup +13.4 ps at SS, hold +7.8 ps at FF), but the release
run's sign-off of the top found seven ``mem3_*`` output pins missing from
the routed netlist and 93 more undriven. The ECO stage takes out hold cells
that a path short of setup can spare, and one that drove a pin took the
pin's net, and the pin with it, when its net was deleted. Those outputs were
therefore not timed. The sign-off RTL check also stopped on the register
block's event counters, one array written on four gated clocks, which reads
as a memory of four write clocks. Commit ``f1e7b13`` gives each counter a
register of its own, and commit ``783d3c2`` keeps a hold cell that drives a
pin.

Top-28 is the top of commit ``783d3c2``, built in a working tree on the
partition of this release. Its figures are listed below.

===============================  ======================================================
Check                            Result
===============================  ======================================================
Sign-off structure, equivalence  pass (``signoff run --only`` with those items, plus
RTL, gate simulation             lock, size, placement, slack and electrical)
Sign-off slack                   open on the ``tool:`` rows alone
Sign-off electrical              fail: two pins over the slew limit at SS, 0.336 and
                                 0.332 ns of 0.32 ns
Flat timing                      fail on three ends: setup -12.4 ps at SS on two host
                                 read-return outputs, hold -1.2 ps at FF on
                                 ``host_wr_valid``; every other end passes
Regions                          every slice cell inside its region at placement; four
                                 of 29,746 moved out by the repair on global routes
Repeaters, hold cells            7,853 and 10,013 (aims at most 8,653 and 4,188)
Routed cells, cell area, SLVT    58,883; 8,476.8 um2 with taps; 12.3% of the top's
                                 own cells
===============================  ======================================================

The repeater count moved from 13,673 in top-27 to 7,853 with the one RTL
change of ``f1e7b13``, nearly all of it in the setup repair behind the tree
(6,638 against 310 setup repeaters), so it is not settled at the aim. The
hold cells stay near 10,000 in every run, for the causes of section 3. The
release run is to be repeated once the three flat ends and the two slew
pins are closed, by an ECO on the routed database.

5. Region check
===============

``make LEVEL=raim_top level-check-regions`` reads the unit boxes
(``regions.txt``) and the units of the placed cells (``units.txt``) that
global placement wrote, and fails if a cell of a slice lies outside its
region on the stage named (``REGION_STAGE``, by default the routed top). The
cells of the distribution and the register block outside their boxes are
listed. It was seen to fail on a bad input: counting the SRAMs, which stand
beside the regions, it failed on the 12 of them, and on top-19 it failed on
168 cells.
