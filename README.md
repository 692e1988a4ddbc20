# Cardwell-RAIM

Cardwell-RAIM is the RAIM data path of a mainframe memory controller, built
in ASAP7 for a 1.0 GHz core clock at SS (0.63 V, 100 C). Four identical port
partitions (`raim_port`, placed four times) each serve five memory channels:
CRC check and generation per channel, skew-alignment buffers into the core
clock, a Reed-Solomon decoder that corrects a marked channel plus one symbol,
and the encoder. The top (`raim_top`) holds twelve SRAMs, the ordering of
reads, writes, retries and scrubs, and an asynchronous register port.

![Routed top: four partitions on the south edge, each port's three SRAMs behind the north host pins](doc/images/raim_top_routed.png)

The picture shows the routed top (layers M3 to M7) of release 1.4.3, the
layout of commit `1842d69`, drawn by
`make LEVEL=raim_top level-picture`. The SRAMs have no layout in the kit, so
their sites are empty. The placed top with each unit's cells in their own
colours and each region outlined is in `doc/images/raim_top_units.png`
(ports 0 to 3 red, green, blue and orange; command and write-data
distribution violet; register block brown; buffers and shared logic grey).

## Status

The last recorded release is **release 1.4.3**, the layout of commit
`1842d69`, with the parts of `make signoff` run on it
(`runs/release_1.4.3.rst`, which lists the commit at which each part ran).
Both levels were built from empty in a clean checkout of `89a1440`, and the
top's output stage, which now also takes host input paths short of setup,
and the finish then ran at `1842d69`. It is signed off at neither level.
The partition ends in SIGNOFF OPEN (so-port-17): 26 checks pass, and the
mutant check is open, as the sign-off bench catches 25 of 30 drawn mutants,
one short of its bar. The top ends in SIGNOFF OPEN (so-top-15): 27
checks pass, slack is open on five items of the link pins alone, the rows
below that start with `tool:`, and the levels check is open because the
partition is.

What those rows waive is held by two checks of `make signoff` on the same
layout. `make check-top-slack` finds no failing endpoint of the top outside
the link pins in any mode or corner (worst other endpoint +3.4 ps at FF).
`make check-link-timing` times the link pins flat in the sign-off timer, on
both levels' sign-off netlists and parasitics, and they pass in every mode
at SS and FF: input setup +104.1 ps, input hold +2.1 ps at FF, output setup
+191.7 ps, output hold +113.1 ps. The link pins are therefore met in the
sign-off timer, but not signed off by the sign-off command.

Release 1.4.3 repairs the rules by which a channel that owes answers is
paired with answers and taken back. In release 1.4.2 a channel that the
port had already seen late joined the next answer's line beside a marked
channel, so lines whose codewords differ only in those two channels came
back corrected with another line's data; a read whose answer had no beats
on the only aligned channel never returned; and a channel that skipped an
answer and then led the others within the skew window was never taken back.
A channel whose line has come outside the window of every answer is now
held late, and its starts in step with a newer answer are dropped. Any
other channel whose start comes in step with the newest answer, before or
after its leading start, is taken back on probation: erased whenever no
other channel is, and a line that uses it and fails to decode is read
again (specification, section 5.2). The tests `check-late-codeword`,
`check-skip-return` and `check-lead-skip` in `make check-repairs` fail on
the RTL of release 1.4.2. The repairs of releases 1.4 to 1.4.2 are
recorded in `runs/release_1.4.rst`, `runs/release_1.4.1.rst` and
`runs/release_1.4.2.rst`.
The partition's die keeps its size of RTL freeze, so its core is 63.6% full
at the floorplan.

Releases, each recorded from a clean checkout of its commit: 1.0 at
`7f504a9`, 1.1 at `263fc8b`, 1.2 at `b558b6f`, 1.3 at `7264740`, 1.3.1 at
`72ae4c1`, 1.3.2 at `337e9de`, 1.4 at `d80bddb`, 1.4.1 at `38c8c75`, 1.4.2
at `1ccf771` and 1.4.3 at `1842d69` (records in `runs/release_*.rst`). The
layout of release 1.4.3 is a new run of the flow, whose output stage took
the host input paths at `1842d69`, so no ECO or metal-change script stands
outside it.

Open (the first three with their figures in `signoff/pending`):

- `raim_top:slack:output_setup/fast/SS`, `fast/TT` and `slow/SS`, and
  `raim_top:slack:hold/fast/*` and `slow/*` (rows starting `tool:`): the
  sign-off command times the link pins against the ideal edge of the
  memory clocks, because their registers lie inside the partitions, which
  the timing views hide. Tried again in the release run, the rows stand
  (1,036 link outputs miss setup by up to 0.59 ns, 948 link inputs miss
  hold by up to 0.59 ns). The two checks above stand in.
- `raim_port:mutants:all`: the sign-off bench catches 25 of the 30 mutants
  drawn over all modules, one short of the bar of 26. Three survivors are
  answered in earlier releases, and the two that the repair brings fail
  `check-late-burst-port` and `check-rejoin-leading` in CI (specification,
  section 10.2). The locked sign-off bench has no channel late by a line in
  back-to-back answers.
- `rate-switch-sdf`: with SDF delays the shortest phase at the port-clock
  mux outputs is 621 ps at SS and 620 ps at FF in release 1.4.3 (release
  1.4.2: 622 and 621 ps), under the 625 ps of requirement 9, with no data,
  register or link error.
- Flat timing of the block misses hold at FF by up to 5.1 ps on 36 host
  input paths into `u_host_wr` and `u_host_cmd` (4.5 ps on 32 in shift),
  which the sign-off command passes. Flat timing takes a partition's early
  register as the reference of the host pins, and `host_wr_valid` has no
  setup room for a slower hold cell (`runs/release_1.4.3.rst`, section 3).
- Partition utilization: 63.6% at the floorplan against the 62% of the
  requirements, because the die is held at its size of RTL freeze (the
  8,800 um2 goal) and the repairs since release 1.4 added cells.
- The repeaters and hold cells at the top, 14,855 and 5,382, miss their
  aims (`runs/census_1.4.3.rst`), one inverter of port 2's slice lies
  outside its region, and the block's power in the fast workload,
  127.47 mW (estimate), is above release 1.2's 124.96 mW.
- Listed misses, tests that fail on the design as it stands (`make
  check-misses`, outside CI): `check-late-unseen`, a channel late by one
  line from the first of a run of back-to-back answers and never seen late,
  whose lines return corrected with the previous line's data beside a
  marked channel when the two lines' codewords differ only in those
  channels, as the pins cannot tell it from a channel that skipped; and
  `check-lead-skip-window`, a channel that skipped and leads by the whole
  window at depth 8, which is taken back one line late at the fast rate
  (specification, section 5.2).

The aims of release 1.3 are listed below, measured on the routed top of
each release by the census (`runs/census_1.2.rst` to `runs/census_1.4.3.rst`).

| Aim | Release 1.2 | Release 1.3 | Release 1.3.1 | Release 1.3.2 | Release 1.4 | Release 1.4.1 | Release 1.4.2 | Release 1.4.3 | Met in 1.4.3 |
|---|---|---|---|---|---|---|---|---|---|
| Repeaters at the top, at most half of 1.2's | 17,307 | 7,845 | 8,360 | 8,360 | 15,848 | 16,909 | 16,069 | 14,855 | no |
| Hold cells at the top, at most half of 1.2's | 8,377 | 10,013 | 10,027 | 5,313 | 4,567 | 4,344 | 4,421 | 5,382 (block pins 1,774, partition pins 1,643, scan chains 935, SRAM pins 520) | no |
| Cells of each slice inside its region | not held | 29,742 of 29,746 | every one | every one | every one | every one | every one | 29,731 of 29,732 (one inverter of port 2 outside; region check on the routed top) | no |
| Block power, fast workload, below 1.2's | 124.96 mW | 124.87 mW | 124.84 mW | 124.69 mW | 125.18 mW | 126.19 mW | 125.75 mW | 127.47 mW (estimate) | no |
| Read latency and line drain | 9 and 16 cycles | 9 and 16 cycles | 9 and 16 cycles | 9 and 16 cycles | 9 and 16 cycles | 9 and 16 cycles | 9 and 16 cycles | 9 and 16 cycles | yes |
| Timed rate switch no worse than 1.2's | 623 / 620 ps | 622 / 619 ps | 623 / 622 ps | 623 / 622 ps | 622 / 623 ps | 623 / 621 ps | 622 / 621 ps | 621 / 620 ps | no (2 ps short at SS) |

RTL freeze stands since `ac82e34`, changed three times before release 1.2
with a reason from a report or a failing check (commits `2fba048`,
`c077d96`, `dcbe9e3`), and for release 1.3 by the slice pipeline, whose
reason is the placement review of release 1.2 (commits `3ac1cdb`, `a6acdde`,
`d28ee07`, `f1e7b13`), and for releases 1.4 to 1.4.3 by the repairs, each
with its failing input (`runs/release_1.4.rst` to `runs/release_1.4.3.rst`,
section 1). See `runs/runs.rst` and its records for what each run found and
changed.

## Targets and results

The targets against the measured results of release 1.4.3 are listed below,
from its runs on the layout of commit `1842d69`; "sign-off" means the
installed sign-off command.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Whole sign-off, partition | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass; mutants open, 25 of 30 caught over all modules (bar 26) | so-port-17 |
| Whole sign-off, top | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass; slack open on five items of the link pins (the `tool:` rows), levels open as the partition is | so-top-15 |
| Setup and hold, partition (sign-off) | >= 0 | setup +16.5 ps (clock gate in shift), +55.2 ps (functional); hold +7.3 ps | so-port-17 |
| Setup and hold, top outside the link pins (sign-off) | >= 0 | no failing endpoint; worst other +3.4 ps (FF, shift), +3.7 ps at SS | check-top-slack on so-top-15 |
| Link pins, 40% of the port period outside (sign-off timer, flat) | >= 0 in every mode at SS and FF | input setup +104.1 ps, input hold +2.1 ps, output setup +191.7 ps, output hold +113.1 ps | check-link-timing |
| Setup and hold, flat in the layout tool (own check) | >= 0 | setup +20.3 ps at SS in the functional modes, +35.2 ps in shift; hold missed: -5.1 ps at FF on 36 host input paths (functional), -4.5 ps on 32 (shift) | flat check |
| Die area | at most 8,800 um2 (partition), 106,400 um2 (top) | 8,793.7 um2, 106,380 um2 | so-port-17, so-top-15 |
| Cells per partition (estimate) | about 27,000 | 30,862 at synthesis, 37,996 routed | so-port-17 |
| Cells of the top's own logic (estimate) | about 14,000 | 35,446 at synthesis, 61,629 routed | so-top-15 |
| `ALIGN_DEPTH` | 4 to 8, planned 6 | 4, nearest the estimate | align-4, `d811954` |
| Insertion, `clk_core` | 595 ps within 5% | means 578.0 to 595.9 ps at the partitions, 602.8 ps at the top's registers | insertion check |
| Insertion, port clock | 714 ps within 5% | means fast 702.7 to 708.6 ps, slow 705.5 to 712.5 ps | insertion check |
| Skew per domain | at most 100 ps | `clk_core` 50.0 ps, port clock 17.2 ps, `clk_scan` in shift 54.0 ps | insertion check |
| Duty cycle at the port-clock mux outputs | (requirement 9, below) | falling minus rising arrival -2.2 to -1.6 ps at SS, +2.6 to +3.7 ps at FF (fast); +1.1 to +2.2 ps and +4.4 to +5.8 ps (slow); every clock, mode and corner in the integration notes, section 4 | clock-duty report |
| Pop to read-return SRAM write | at most 14 core cycles | 9 cycles for every codeword, with every port fast and with every port slow | check-read-latency(-slow) |
| Line drain on a read-return channel | 16 cycles | 16 | so-port-17, so-top-15 |
| Rate switch, RTL and netlists at zero delay | no phase under 625 ps, no data error | 625 ps at every mux output, 1,629 lines without error, on the RTL and on the routed netlists | check-rate-switch(-netlist) |
| Rate switch with SDF delays | no phase under 625 ps, no data error | fail: shortest phase 621 ps at SS and 620 ps at FF at the mux outputs; no data, register or link error at either corner | check-rate-switch-sdf |
| Control outputs known after reset | all | 43 of 43 (RTL, four-state) | check-reset-xstate |
| Scan shift | every chain | 40 chains, 44,624 flops, routed netlists | check-scan-shift |
| Mutants caught | 85% of all | missed in the partition: 25 of 30 (83.3%), 18 of 20 in control logic; top 27 of 30 (90.0%), 16 of 20 in control logic; the survivors are answered by project tests in the specification, section 10.2 | so-port-17, so-top-15 |
| Coverage of lines and branches | at least 90% | partition 98.9% and 98.1%, top 99.4% and 98.8% | so-port-17, so-top-15 |
| Partition utilization | 62% | missed: 63.6% at the floorplan in the die held at its RTL-freeze size, 71.6% routed | floorplan check |
| Channels between partitions | at most 8 um | 5.184 um | floorplan |
| Block outline | about 4:1 | 652.3 x 163.1 um (4.00:1) | floorplan |
| SLVT share | at most 35% | partition 3.9%, top 18.2% of all its cells | floorplan check |
| Static IR drop | 1% partition, 2% top | partition 0.20%, top 1.91% (estimate) | so-port-17, so-top-15 |
| Power, sustained workload | none | fast: partition 7.1 mW, block 127.5 mW; slow: 5.7 mW, 120.9 mW; shift: 3.6 mW, 58.7 mW (block figures estimates; by group in `runs/census_1.4.3.rst`) | so-port-17, so-top-15, signoff-power-modes |
| DRC, LVS | no class beyond a stock block's | partition clean on 36 of 98 windows, top clean on 225 of 1,122 windows that the deck drew; LVS traced (the kit has no deck, the SRAMs no layout) | so-port-17, so-top-15 |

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
| `make check-misses` | The listed misses, tests that fail on the design as it stands (outside CI): `check-lead-skip-window` and `check-late-unseen`, the latter at two depths |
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
