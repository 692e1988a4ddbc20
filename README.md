# Cardwell-RAIM

Cardwell-RAIM is the RAIM data path of a mainframe memory controller, built
in ASAP7 for a 1.0 GHz core clock at SS (0.63 V, 100 C). Four identical port
partitions (`raim_port`, placed four times) each serve five memory channels:
CRC check and generation per channel, skew-alignment buffers into the core
clock, a Reed-Solomon decoder that corrects a marked channel plus one symbol,
and the encoder. The top (`raim_top`) holds twelve SRAMs, the ordering of
reads, writes, retries and scrubs, and an asynchronous register port.

![Routed top: four partitions on the south edge, each port's three SRAMs behind the north host pins](doc/images/raim_top_routed.png)

The picture shows the routed top (layers M3 to M7) of release 1.4.2, the
layout of commit `1ccf771`, drawn by
`make LEVEL=raim_top level-picture`. The SRAMs have no layout in the kit, so
their sites are empty. The placed top with each unit's cells in their own
colours and each region outlined is in `doc/images/raim_top_units.png`
(ports 0 to 3 red, green, blue and orange; command and write-data
distribution violet; register block brown; buffers and shared logic grey).

## Status

The last recorded release is **release 1.4.2**, the layout of commit
`1ccf771`, with the parts of `make signoff` run on it
(`runs/release_1.4.2.rst`, which lists the commit at which each part ran).
Both levels were built from empty in a clean checkout of `0008be3`, and the
output sizing stage, with its wider margin, and the finish then ran at
`1ccf771`. It is not signed off at the top. The partition ends in SIGNOFF
PASS (so-port-16). The top ends in SIGNOFF OPEN (so-top-14): 28 checks
pass, and slack is open on five items of the link pins alone, the rows
below that start with `tool:`.

What those rows waive is held by two checks of `make signoff` on the same
layout. `make check-top-slack` finds no failing endpoint of the top outside
the link pins in any mode or corner (worst other endpoint +1.7 ps at FF).
`make check-link-timing` times the link pins flat in the sign-off timer, on
both levels' sign-off netlists and parasitics, and they pass in every mode
at SS and FF: input setup +53.8 ps, input hold +5.8 ps at FF, output setup
+224.4 ps, output hold +92.3 ps. The link pins are therefore met in the
sign-off timer, but not signed off by the sign-off command.

Release 1.4.2 repairs the rule of release 1.4.1 that took back a channel
that skipped an answer: a channel one or two lines late in back-to-back
answers was aligned on the next answer's line, so clean lines came back
uncorrectable and a healthy channel was marked. A line start in step with
a newer answer, on a channel that still owes older ones, now joins that
answer's pop on trial for its line only, erased unless another channel is
erased (specification, section 5.2). The tests `check-late-burst`,
`check-late-two` and `check-late-burst-port` in `make check-repairs` fail
on the RTL before the repair. The top's output sizing stage now takes host
output paths within 45 ps of setup, as flat timing read ten of them below
the stage's own timing by up to 27 ps. Releases 1.4 and 1.4.1 repaired ten
faults (`runs/release_1.4.rst`, `runs/release_1.4.1.rst`). The
partition's die keeps its size of RTL freeze, so its core is 63.5% full at
the floorplan.

Releases, each recorded from a clean checkout of its commit: 1.0 at
`7f504a9`, 1.1 at `263fc8b`, 1.2 at `b558b6f`, 1.3 at `7264740`, 1.3.1 at
`72ae4c1`, 1.3.2 at `337e9de`, 1.4 at `d80bddb`, 1.4.1 at `38c8c75` and
1.4.2 at `1ccf771` (records in `runs/release_*.rst`). The layout of release
1.4.2 is a new run of the flow, so no ECO or metal-change script stands
outside it.

Open (the first two with their figures in `signoff/pending`):

- `raim_top:slack:output_setup/fast/SS`, `fast/TT` and `slow/SS`, and
  `raim_top:slack:hold/fast/*` and `slow/*` (rows starting `tool:`): the
  sign-off command times the link pins against the ideal edge of the
  memory clocks, because their registers lie inside the partitions, which
  the timing views hide. Tried again in the release run, the rows stand
  (1,036 link outputs miss setup by up to 0.56 ns, 948 link inputs miss
  hold by up to 0.58 ns). The two checks above stand in.
- `rate-switch-sdf`: with SDF delays the shortest phase at the port-clock
  mux outputs is 622 ps at SS and 621 ps at FF in release 1.4.2 (release
  1.4.1: 623 and 621 ps), under the 625 ps of requirement 9, with no data,
  register or link error.
- Partition utilization: 63.5% at the floorplan against the 62% of the
  requirements, because the die is held at its size of RTL freeze (the
  8,800 um2 goal) and the repairs of releases 1.4 to 1.4.2 added 100 um2 of
  cells.
- The repeaters and hold cells at the top, 16,069 and 4,421, miss their aims
  (`runs/census_1.4.2.rst`). The rise of the repeaters since release 1.3.2
  (8,360) comes from setup repair at placement within the ports' slices; its
  cause was not traced.
- The block's power in the fast workload, 125.75 mW (estimate), is above
  release 1.2's 124.96 mW.

The aims of release 1.3 are listed below, measured on the routed top of
each release by the census (`runs/census_1.2.rst`, `runs/census_1.3.rst`,
`runs/census_1.3.1.rst`, `runs/census_1.3.2.rst`, `runs/census_1.4.rst`,
`runs/census_1.4.1.rst`, `runs/census_1.4.2.rst`).

| Aim | Release 1.2 | Release 1.3 | Release 1.3.1 | Release 1.3.2 | Release 1.4 | Release 1.4.1 | Release 1.4.2 | Met in 1.4.2 |
|---|---|---|---|---|---|---|---|---|
| Repeaters at the top, at most half of 1.2's | 17,307 | 7,845 | 8,360 | 8,360 | 15,848 | 16,909 | 16,069 | no |
| Hold cells at the top, at most half of 1.2's | 8,377 | 10,013 | 10,027 | 5,313 | 4,567 | 4,344 | 4,421 (block pins 1,651, partition pins 1,144, scan chains 653, SRAM pins 498) | no |
| Cells of each slice inside its region | not held | 29,742 of 29,746 | every one | every one | every one | every one | every one (region check on the routed top) | yes |
| Block power, fast workload, below 1.2's | 124.96 mW | 124.87 mW | 124.84 mW | 124.69 mW | 125.18 mW | 126.19 mW | 125.75 mW (estimate) | no |
| Read latency and line drain | 9 and 16 cycles | 9 and 16 cycles | 9 and 16 cycles | 9 and 16 cycles | 9 and 16 cycles | 9 and 16 cycles | 9 and 16 cycles | yes |
| Timed rate switch no worse than 1.2's | 623 / 620 ps | 622 / 619 ps | 623 / 622 ps | 623 / 622 ps | 622 / 623 ps | 623 / 621 ps | 622 / 621 ps | no (1 ps short at SS) |

RTL freeze stands since `ac82e34`, changed three times before release 1.2
with a reason from a report or a failing check (commits `2fba048`,
`c077d96`, `dcbe9e3`), and for release 1.3 by the slice pipeline, whose
reason is the placement review of release 1.2 (commits `3ac1cdb`, `a6acdde`,
`d28ee07`, `f1e7b13`), and for releases 1.4, 1.4.1 and 1.4.2 by the repairs,
each with its failing input (`runs/release_1.4.rst`, `runs/release_1.4.1.rst`
and `runs/release_1.4.2.rst`, section 1). See `runs/runs.rst` and its records for what each
run found and changed.

## Targets and results

The targets against the measured results of release 1.4.2 are listed below,
from its runs on the layout of commit `1ccf771`; "sign-off" means the
installed sign-off command.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Whole sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, every mode at SS, TT and FF | so-port-16 |
| Whole sign-off, top | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass; slack open on five items of the link pins (the `tool:` rows) | so-top-14 |
| Setup and hold, partition (sign-off) | >= 0 | setup +39.5 ps (clock gate in shift), +58.6 ps (functional); hold +7.6 ps | so-port-16 |
| Setup and hold, top outside the link pins (sign-off) | >= 0 | no failing endpoint; worst other hold +1.7 ps at FF | check-top-slack on so-top-14 |
| Link pins, 40% of the port period outside (sign-off timer, flat) | >= 0 in every mode at SS and FF | input setup +53.8 ps, input hold +5.8 ps, output setup +224.4 ps, output hold +92.3 ps | check-link-timing |
| Setup and hold, flat in the layout tool (own check) | >= 0 | setup +10.3 ps at SS in the functional modes, +135.9 ps in shift; hold +2.7 ps at FF in every mode | flat check |
| Die area | at most 8,800 um2 (partition), 106,400 um2 (top) | 8,793.7 um2, 106,380 um2 | so-port-16, so-top-14 |
| Cells per partition (estimate) | about 27,000 | 31,014 at synthesis, 37,631 routed | so-port-16 |
| Cells of the top's own logic (estimate) | about 14,000 | 35,446 at synthesis, 61,493 routed | so-top-14 |
| `ALIGN_DEPTH` | 4 to 8, planned 6 | 4, nearest the estimate | align-4, `d811954` |
| Insertion, `clk_core` | 595 ps within 5% | means 577.2 to 590.5 ps at the partitions, 619.0 ps at the top's registers | insertion check |
| Insertion, port clock | 714 ps within 5% | means fast 703.6 to 710.8 ps, slow 707.5 to 714.2 ps | insertion check |
| Skew per domain | at most 100 ps | `clk_core` 55.6 ps, port clock 13.6 ps, `clk_scan` in shift 27.7 ps | insertion check |
| Duty cycle at the port-clock mux outputs | (requirement 9, below) | falling minus rising arrival -1.7 to -0.6 ps at SS, +2.8 to +3.9 ps at FF (fast); +0.9 to +1.3 ps and +4.4 to +5.8 ps (slow); every clock, mode and corner in the integration notes, section 4 | clock-duty report |
| Pop to read-return SRAM write | at most 14 core cycles | 9 cycles for every codeword, with every port fast and with every port slow | check-read-latency(-slow) |
| Line drain on a read-return channel | 16 cycles | 16 | so-port-16, so-top-14 |
| Rate switch, RTL and netlists at zero delay | no phase under 625 ps, no data error | 625 ps at every mux output, 1,629 lines without error, on the RTL and on the routed netlists | check-rate-switch(-netlist) |
| Rate switch with SDF delays | no phase under 625 ps, no data error | fail: shortest phase 622 ps at SS and 621 ps at FF at the mux outputs; no data, register or link error at either corner | check-rate-switch-sdf |
| Control outputs known after reset | all | 43 of 43 (RTL, four-state) | check-reset-xstate |
| Scan shift | every chain | 40 chains, 44,600 flops, routed netlists | check-scan-shift |
| Mutants caught | 85% of all | partition 26 of 30 (86.7%), top 28 of 30 (93.3%); the survivors are answered in the specification, section 10.2 | so-port-16, so-top-14 |
| Coverage of lines and branches | at least 90% | partition 99.0% and 98.0%, top 99.4% and 98.7% | so-port-16, so-top-14 |
| Partition utilization | 62% | missed: 63.5% at the floorplan in the die held at its RTL-freeze size, 70.7% routed | floorplan check |
| Channels between partitions | at most 8 um | 5.184 um | floorplan |
| Block outline | about 4:1 | 652.3 x 163.1 um (4.00:1) | floorplan |
| SLVT share | at most 35% | partition 2.2%, top 16.5% of all its cells | floorplan check |
| Static IR drop | 1% partition, 2% top | partition 0.19%, top 1.91% (estimate) | so-port-16, so-top-14 |
| Power, sustained workload | none | fast: partition 6.6 mW, block 125.7 mW; slow: 5.3 mW, 119.5 mW; shift: 3.4 mW, 58.2 mW (block figures estimates; by group in `runs/census_1.4.2.rst`) | so-port-16, so-top-14, signoff-power-modes |
| DRC, LVS | no class beyond a stock block's | partition clean on 36 of 98 windows, top clean on 225 of 1,122 windows that the deck drew; LVS traced (the kit has no deck, the SRAMs no layout) | so-port-16, so-top-14 |

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks on the RTL and testbench
(lock, design, bench, mutants and coverage), the partition's flow through
scan stitching with an equivalence proof against the RTL, early sign-off of
both levels, the floorplan and scan check, the rate-switch, reset and
read-latency simulations, the tests of the release 1.3 review findings, the
tests of the repairs made after release 1.3.2 and of the mutants that the
sign-off bench leaves, the check of the flow's step decisions, and the
check that the generated code masks are current.
Other targets:

| Target | What it does |
|---|---|
| `make` | Both levels to routed GDS, the pictures, and the hand-off views of both levels |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command on each, the project's own checks on the routed design, and the hand-off; `SIGNOFF_FLAGS=--record` renews the recorded figures |
| `make handoff`, `make check-views` | GDS, LEF, timing views for each mode and corner, netlists, SPEF and mode constraints of both levels in `build/handoff`, and the check of each LEF and view against its layout and mode |
| `make raim_port-STAGE` | One level up to one stage: synth, floorplan, pins, macros, power, scan_swap, place_global, scan_stitch, place_detail, clock_tree, clock_repair, global_route, detail_route, clock_trim, eco, input_hold, output_eco, finish |
| `make LEVEL=raim_port level-views level-gds` | A level's LEF, its timing views, and its GDS |
| `make LEVEL=raim_top level-unit-picture` | The placed top with each unit's cells in a colour of its own and the regions outlined |
| `make LEVEL=raim_top level-check-regions [REGION_STAGE=9_place_detail]` | Every cell of each port's slice inside its region on the routed (or placed) top; cells of the distribution and register block outside their boxes are listed |
| `make LEVEL=raim_top census [CENSUS_BUILD=... CENSUS_DIR=...]` | The routed top's cells by unit, repeaters and hold cells by cause, power by group in each mode and clock gating by unit, from a build with its sign-off power runs |
| `make signoff-power-modes` | Power of both levels in the slow and shift modes, each partition's figure counted at the top |
| `make check-top-slack`, `make check-link-timing` | The top's sign-off slack outside the link pins (every failing endpoint that is not a link pin fails it), and the link pins timed flat in the sign-off timer on both levels' sign-off netlists and parasitics, in every mode at SS and FF |
| `make check-flat-timing`, `make check-clock-insertion`, `make report-clock-duty` | Both levels timed flat, insertion delay and skew per clock, mode and partition, and the duty-cycle distortion of every clock path at SS, TT and FF |
| `make check-scan-shift LEVEL=... SHIFT_STAGE=final` | A pattern through every scan chain of a routed netlist |
| `make check-rate-switch`, `make check-rate-switch-netlist`, `make check-rate-switch-sdf` | Requirement 9 on the RTL, on the routed netlists at zero delay, and on the routed netlists with SDF delays at SS and FF |
| `make check-reset-xstate`, `make check-read-latency`, `make check-read-latency-slow` | Control outputs known after reset (four-state), and the 14-cycle read latency with every port fast or slow |
| `make check-review` | The tests of design review rows R18 to R22: credit pools (`check-unit-top`), core reset alone in mid-traffic (`check-core-reset`), a slow port through a core reset (`check-core-reset-slow`), register read-back at the shortest handshake (`check-register-readback`) and a write acknowledge in flight at a core reset (`check-core-reset-write-ack`) |
| `make check-repairs`, `make check-mutants` | The tests of the repairs made after release 1.3.2, each of which fails on the RTL before its repair, and the tests that catch the mutants the sign-off bench leaves (specification, section 10.2) |
| `make model` | The two Murphi models of the ordering rules, six runs (outside CI) |
| `make bench` | The testbench under the sign-off command |
| `make check-make-deps` | The flow's decisions on stand-in outputs in a copy of the sources: nothing redone for a newer date alone, and a changed view, script or RTL file redoes the steps from the first one that reads it (about 35 s) |

Results go under `build/`. A step is redone when the content of one of its
inputs changes, and never for a newer date alone, because each step keeps
the checksums of its inputs in a stamp beside its output. Note that
`make -n` and `make -q` bring these stamps up to date. The project needs
the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD,
OpenSTA (`sta`, for the link pins), KLayout with its Python module,
Verilator, rumur for the models, the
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
