# Cardwell-RAIM

Cardwell-RAIM is the RAIM data path of a mainframe memory controller, built
in ASAP7 for a 1.0 GHz core clock at SS (0.63 V, 100 C). Four identical port
partitions (`raim_port`, placed four times) each serve five memory channels:
CRC check and generation per channel, skew-alignment buffers into the core
clock, a Reed-Solomon decoder that corrects a marked channel plus one symbol,
and the encoder. The top (`raim_top`) holds twelve SRAMs, the ordering of
reads, writes, retries and scrubs, and an asynchronous register port.

![Routed top: four partitions on the south edge, each port's three SRAMs behind the north host pins](doc/images/raim_top_routed.png)

The picture shows the routed top (layers M3 to M7) of run top-28, a
working-tree build of commit `783d3c2`, drawn by
`make LEVEL=raim_top level-picture`. The SRAMs have no layout in the kit, so
their sites are empty. The placed top with each unit's cells in their own
colours and each region outlined is in `doc/images/raim_top_units.png`
(ports 0 to 3 red, green, blue and orange; command and write-data
distribution violet; register block brown; buffers and shared logic grey).

## Status

The last recorded release is **release 1.2**, one `make signoff` run from a
clean checkout of commit `b558b6f` (`runs/release_1.2.rst`), which stays
buildable from that commit. Its partition is signed off (so-port-8) and its
top ends in SIGNOFF OPEN on the `tool:` rows and two `host_wr_data` inputs.

**Release 1.3 is not recorded yet.** It pipelines every path between a
port's slice and the shared units and holds each slice in a region over its
partition (architecture plan, section 9; specification, sections 6 and 7.4).
What stands on main:

- RTL of the top: every slice crossing registered at both ends, command
  acceptance by per-port credits with the scrub's reserve kept back, write
  data on a pipelined bus with line offers, the register block registered at
  both ends, the rate request as a strobe, and clock gates on the rarely
  loaded tables. The partition is unchanged. The locked testbench passes
  unchanged (18 runs), with mutants (top 29 of 30 and 19 of 20 control
  mutants; survivors 23 and 95, specification section 10.2) and coverage
  (lines 99.9%, branches 99.5%), in a sign-off run of the bench on commit
  `f1e7b13`.
- The tests of the review findings (`make check-review`, design review rows
  R18 to R22), the specification, interface and ordering documents of the
  new cycles, and the ordering pipeline model following the RTL (six runs of
  `make model` pass).
- The layout in regions (`runs/regions_01.rst`, runs top-17 to top-28) and
  a flow that redoes a step on changed input content alone
  (`make check-make-deps`).

A release run from a clean checkout of commit `5ef80fc` (run table,
release-1.3-a) ended with the partition signed off (so-port-9, SIGNOFF PASS,
27 checks) and the top failing. Its ECO stage took out spare hold cells that
drove output pins, which deleted seven `mem3_*` output pins and the drivers
of 93 more, and the sign-off RTL check could not read the event counters,
one array written on four gated clocks. Commits `f1e7b13` and `783d3c2`
mend both. On the working-tree build of `783d3c2` (run top-28), the top's
structure, equivalence, RTL, gate-simulation, power and IR-drop checks pass
in a sign-off run of those items, its electrical check fails on two pins over the slew
limit at SS (0.336 and 0.332 ns of 0.32), and flat timing misses on three
ends: two host read-return outputs by up to 12.4 ps of setup at SS, and
`host_wr_valid` by 1.2 ps of hold at FF. The release run is to be repeated
once those are closed.

Open, each with its figure in `signoff/pending`:

- `raim_top:slack:output_setup/*` and `raim_top:slack:hold/*` (rows
  starting `tool:`): the sign-off command times the link pins against the
  ideal edge of the memory clocks, because their registers lie inside the
  partitions, which the timing views hide. Flat timing stands in. The
  release run at `5ef80fc` found the rows as before (936 link outputs miss
  setup by up to 0.65 ns, 948 link inputs miss hold by up to 0.58 ns).
- `rate-switch-sdf`: the phases of release 1.2 (623 ps at SS, 620 ps at
  FF), not yet measured on the new layout.

The aims of release 1.3 and where they stand are listed below. Counts are
by the census's name rules on each run's final DEF (the full census needs
the sign-off power runs of a release).

| Aim | Release 1.2 (census-1.2) | Release 1.3 work | Run |
|---|---|---|---|
| Repeaters at the top | 17,307 | 7,853, under the aim of at most 8,653; 13,673 in top-27, so the count moves with the repair behind the tree | top-28 |
| Hold cells at the top | 8,377 | 10,013, over the aim of at most 4,188 (`runs/regions_01.rst`, section 3: link outputs in shift, partition to slice and host inputs at FF, SRAM inputs) | top-28 |
| Cells of each slice inside its region | not held (21% to 99% of each port's cells over its partition) | every one at placement; 4 of 29,746 moved out by the repair on global routes | top-28, `level-check-regions` |
| Block power, fast workload | 124.96 mW (top's own cells 10.69 mW) | top's own cells 11.99 mW and SRAMs 55.53 mW in the sign-off power run of the top; with the partitions at so-port-9's 6.50 mW each and the 32 mW SRAM allowance, about 125.5 mW, over the aim; slow and shift not run | top-28 |
| Top's own logic at synthesis | 32,380 cells | 35,594 cells, 8,762 registers | `d28ee07` |
| Routed cells of the top | 62,870 | 58,883 | top-28 |

RTL freeze stands since `ac82e34`, changed three times before release 1.2
with a reason from a report or a failing check (commits `2fba048`,
`c077d96`, `dcbe9e3`), and for release 1.3 by the slice pipeline, whose
reason is the placement review of release 1.2 (commits `3ac1cdb`, `a6acdde`,
`d28ee07`, `f1e7b13`). See `runs/runs.rst` and its records for what each
run found and changed.

## Targets and results

The targets against the measured results of release 1.2 are listed below,
from its run at commit `b558b6f`; "sign-off" means the installed sign-off
command. They stand until release 1.3 is recorded.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Whole sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, every mode at SS, TT and FF | so-port-8 |
| Whole sign-off, top | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass; slack open on the link pins (the `tool:` rows) and on two `host_wr_data` inputs (-0.6 ps) | so-top-6 |
| Setup and hold, partition (sign-off) | >= 0 | setup +23.1 ps, hold +7.8 ps | so-port-8 |
| Setup and hold, flat (own check) | >= 0 | setup +4.9 ps at SS (fast), +13.8 ps in shift; hold +7.5 ps at FF in the functional modes, +8.3 ps in shift | flat check |
| Die area | at most 8,800 um2 (partition), 106,400 um2 (top) | 8,793.7 um2, 106,380 um2 | so-port-8, so-top-6 |
| Cells per partition (estimate) | about 27,000 | 30,083 at synthesis, 37,201 routed | so-port-8 |
| Cells of the top's own logic (estimate) | about 14,000 | 32,380 at synthesis (by unit in the specification, section 6.1.1), 62,870 routed | so-top-6 |
| `ALIGN_DEPTH` | 4 to 8, planned 6 | 4, nearest the estimate | align-4, `d811954` |
| Insertion, `clk_core` | 595 ps within 5% | means 580.5 to 591.6 ps at the partitions, 587.8 ps at the top's registers | insertion check |
| Insertion, port clock | 714 ps within 5% | means fast 691.7 to 706.0 ps, slow 701.1 to 715.5 ps | insertion check |
| Skew per domain | at most 100 ps | `clk_core` 31.2 ps, port clock 15.3 ps, `clk_scan` in shift 88.1 ps | insertion check |
| Duty cycle at the port-clock mux outputs | (requirement 9, below) | falling minus rising arrival -1.0 to -0.7 ps at SS, +2.6 to +5.0 ps at FF (fast); +0.7 to +0.9 ps and +3.9 to +6.2 ps (slow); every clock, mode and corner in the integration notes, section 4 | clock-duty report |
| Pop to read-return SRAM write | at most 14 core cycles | 9 cycles for every codeword, with every port fast and with every port slow | check-read-latency(-slow) |
| Line drain on a read-return channel | 16 cycles | 16 | so-port-8, so-top-6 |
| Rate switch, RTL and netlists at zero delay | no phase under 625 ps, no data error | 625 ps at every mux output, 1,688 lines without error, on the RTL and on the routed netlists | check-rate-switch(-netlist) |
| Rate switch with SDF delays | no phase under 625 ps, no data error | fail: shortest phase 623 ps at SS and 620 ps at FF at the mux outputs, on steady cycles and switches alike; no data, register or link error at either corner | check-rate-switch-sdf |
| Control outputs known after reset | all | 43 of 43 (RTL, four-state) | check-reset-xstate |
| Scan shift | every chain | 40 chains, 41,915 flops, routed netlists | check-scan-shift |
| Mutants caught | 85% of all | partition 27 of 30 (90%), top 28 of 30 (93.3%); the six survivors are answered in the specification, section 10.2 | so-port-8, so-top-6 |
| Coverage of lines and branches | at least 90% | partition 99.7% and 99.6%, top 99.8% and 99.8% | so-port-8, so-top-6 |
| Partition utilization | 62% | 62.0% at the floorplan, 70.5% routed | so-port-8 |
| Channels between partitions | at most 8 um | 5.184 um | floorplan |
| Block outline | about 4:1 | 652.3 x 163.1 um (4.00:1) | floorplan |
| SLVT share | at most 35% | partition 0.4%, top's own cells 7.2% | floorplan check |
| Static IR drop | 1% partition, 2% top | partition 0.21%, top 1.91% (estimate) | so-port-8, so-top-6 |
| Power, sustained workload | none | fast: partition 6.7 mW, block 125.0 mW; slow: 5.4 mW, 118.8 mW; shift: 3.4 mW, 56.6 mW (block figures estimates) | so-port-8, so-top-6, signoff-power-modes |
| DRC, LVS | no class beyond a stock block's | partition clean on 36 of 98 windows, top clean on 225 of 1,122 windows that the deck drew; LVS traced (the kit has no deck, the SRAMs no layout) | so-port-8, so-top-6 |

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks on the RTL and testbench
(lock, design, bench, mutants and coverage), the partition's flow through
scan stitching with an equivalence proof against the RTL, early sign-off of
both levels, the floorplan and scan check, the rate-switch, reset and
read-latency simulations, the tests of the release 1.3 review findings, the
check of the flow's step decisions, and the check that the generated code
masks are current.
Other targets:

| Target | What it does |
|---|---|
| `make` | Both levels to routed GDS, the pictures, and the hand-off views of both levels |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command on each, the project's own checks on the routed design, and the hand-off; `SIGNOFF_FLAGS=--record` renews the recorded figures |
| `make handoff`, `make check-views` | GDS, LEF, timing views for each mode and corner, netlists, SPEF and mode constraints of both levels in `build/handoff`, and the check of each LEF and view against its layout and mode |
| `make raim_port-STAGE` | One level up to one stage: synth, floorplan, pins, macros, power, scan_swap, place_global, scan_stitch, place_detail, clock_tree, clock_repair, global_route, detail_route, clock_trim, eco, input_hold, finish |
| `make LEVEL=raim_port level-views level-gds` | A level's LEF, its timing views, and its GDS |
| `make LEVEL=raim_top level-unit-picture` | The placed top with each unit's cells in a colour of its own and the regions outlined |
| `make LEVEL=raim_top level-check-regions [REGION_STAGE=9_place_detail]` | Every cell of each port's slice inside its region on the routed (or placed) top; cells of the distribution and register block outside their boxes are listed |
| `make LEVEL=raim_top census [CENSUS_BUILD=... CENSUS_DIR=...]` | The routed top's cells by unit, repeaters and hold cells by cause, power by group in each mode and clock gating by unit, from a build with its sign-off power runs |
| `make signoff-power-modes` | Power of both levels in the slow and shift modes, each partition's figure counted at the top |
| `make check-flat-timing`, `make check-clock-insertion`, `make report-clock-duty` | Both levels timed flat, insertion delay and skew per clock, mode and partition, and the duty-cycle distortion of every clock path at SS, TT and FF |
| `make check-scan-shift LEVEL=... SHIFT_STAGE=final` | A pattern through every scan chain of a routed netlist |
| `make check-rate-switch`, `make check-rate-switch-netlist`, `make check-rate-switch-sdf` | Requirement 9 on the RTL, on the routed netlists at zero delay, and on the routed netlists with SDF delays at SS and FF |
| `make check-reset-xstate`, `make check-read-latency`, `make check-read-latency-slow` | Control outputs known after reset (four-state), and the 14-cycle read latency with every port fast or slow |
| `make check-review` | The tests of design review rows R18 to R22: credit pools (`check-unit-top`), core reset alone in mid-traffic (`check-core-reset`), a slow port through a core reset (`check-core-reset-slow`), register read-back at the shortest handshake (`check-register-readback`) and a write acknowledge in flight at a core reset (`check-core-reset-write-ack`) |
| `make model` | The two Murphi models of the ordering rules, six runs (outside CI) |
| `make bench` | The testbench under the sign-off command |
| `make check-make-deps` | The flow's decisions on stand-in outputs in a copy of the sources: nothing redone for a newer date alone, and a changed view, script or RTL file redoes the steps from the first one that reads it (about 35 s) |

Results go under `build/`. A step is redone when the content of one of its
inputs changes, and never for a newer date alone, because each step keeps
the checksums of its inputs in a stamp beside its output. Note that
`make -n` and `make -q` bring these stamps up to date. The project needs
the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD,
KLayout with its Python module, Verilator, rumur for the models, the
machine's `signoff` command, and the synthesis, layout, simulation and
equivalence tools listed in [tools/README.rst](tools/README.rst), which also
says which tool runs each step.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, wrappers), `port/` (partition), `top/`, `macros/` (SRAM models) |
| `tb/` | Top-level testbench, far-end model and reference model |
| `tests/` | Unit testbenches, the project's own checks, ordering test cases |
| `model/` | Murphi models of the ordering rules |
| `constraints/` | SDC per mode (fast, slow, shift) at both levels, views and flat timing |
| `flow/` | Layout scripts, one per stage, and per-level settings |
| `tools/` | Everything that names a particular tool |
| `scripts/` | GDS merge, floorplan and scan check, flat timing and insertion, chain lists, check of the flow's step decisions |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `designs/` | Design descriptions read by the sign-off command |
| `doc/` | Specification, interface, ordering rules, review table, integration notes |
| `runs/` | Table of runs, their records, and the sign-off record |
