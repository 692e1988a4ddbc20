# Cardwell-RAIM

Cardwell-RAIM is the RAIM data path of a mainframe memory controller, built
in ASAP7 for a 1.0 GHz core clock at SS (0.63 V, 100 C). Four identical port
partitions (`raim_port`, placed four times) each serve five memory channels:
CRC check and generation per channel, skew-alignment buffers into the core
clock, a Reed-Solomon decoder that corrects a marked channel plus one symbol,
and the encoder. The top (`raim_top`) holds twelve SRAMs, the ordering of
reads, writes, retries and scrubs, and an asynchronous register port.

![Routed top: four partitions on the south edge, each port's three SRAMs behind the north host pins](doc/images/raim_top_routed.png)

The picture shows the routed top (layers M3 to M7) of release 1.3.2, a
clean checkout of commit `337e9de`, drawn by
`make LEVEL=raim_top level-picture`. The SRAMs have no layout in the kit, so
their sites are empty. The placed top with each unit's cells in their own
colours and each region outlined is in `doc/images/raim_top_units.png`
(ports 0 to 3 red, green, blue and orange; command and write-data
distribution violet; register block brown; buffers and shared logic grey).

## Status

The last recorded release is **release 1.3.2**, one `make signoff` run from
a clean checkout of commit `337e9de` (`runs/release_1.3.2.rst`). It is not
signed off at the top. The partition ends in SIGNOFF PASS (so-port-13). The
top ends in SIGNOFF OPEN (so-top-11): 28 checks pass, and slack is open on
the link pins alone, the rows below that start with `tool:`. Flat timing,
which stands in for those rows, passes on the same layout in every mode
and corner.

Release 1.3 pipelines every path between a port's slice (ordering unit,
read-return and write-merge control, rate switch) and the units that the
four ports share, accepts commands by per-port credits with the scrub's
reserve kept back, and holds each slice in a region over its partition
(specification, sections 6 and 7.4). The interface specification states
every cycle that moved. The locked testbench passes unchanged, and the
tests of the review findings run with `make check-review` (design review
rows R18 to R22). Release 1.3.1 keeps that RTL and the partition's layout
and changes the top's layout flow: the long memory-clock routes to the
outer partitions are repeated by inverter pairs, which brings the timed
rate switch back to release 1.2's figures or better; slice cells that the
repair on global routes moves out of their regions are set back; that
repair no longer takes buffers out, since with them out it took all of its
work back; and scan flops are sized down where slack allows
(`runs/clock_routes_01.rst`). Release 1.3.2 changes only the top's
input hold stage: it takes out each hold cell that the earlier repairs
left where the path keeps its margin without it, read by the layout tool
and by flat timing of the block with its routed partitions, which takes
the top from 10,027 to 5,313 hold cells (`runs/hold_cells_01.rst`).

Releases, each recorded by `make signoff` from a clean checkout of its
commit, which rebuilds it: 1.0 at `7f504a9`, 1.1 at `263fc8b`, 1.2 at
`b558b6f`, 1.3 at `7264740`, 1.3.1 at `72ae4c1` and 1.3.2 at `337e9de`
(records in `runs/release_*.rst`).

Open (the first two with their figures in `signoff/pending`):

- `raim_top:slack:output_setup/*` and `raim_top:slack:hold/*` (rows
  starting `tool:`): the sign-off command times the link pins against the
  ideal edge of the memory clocks, because their registers lie inside the
  partitions, which the timing views hide. Tried again in the release run,
  the rows stand as before (1,036 link outputs miss setup by up to 0.60 ns,
  948 link inputs miss hold by up to 0.59 ns). Flat timing stands in.
- `rate-switch-sdf`: with SDF delays the shortest phase at the port-clock
  mux outputs is 623 ps at SS and 622 ps at FF in releases 1.3.1 and 1.3.2
  (release 1.2: 623 and 620 ps; release 1.3: 622 and 619 ps), under the
  625 ps of requirement 9, with no data, register or link error.
- The hold-cell aim of release 1.3 (below): 5,313 hold cells at the top
  against at most 4,188, missed after three recorded attempts. A later
  clock at the partitions' pins (runs top-22 and top-26,
  `runs/regions_01.rst`, section 3) cut them only from 10,814 to 10,441 in
  the routed top and cost host-input setup, and was taken back. Spare hold
  cells taken out at fixed margins in the layout tool's reading (top-43
  and top-44) left 7,057. Taken out with a flat reading as well (top-45
  and top-46, `runs/hold_cells_01.rst`), they fall to 5,313, the best that
  holds every other target, which release 1.3.2 keeps. The margins limit
  it: paths from the partitions' pins keep 35 ps in the layout tool's
  reading, since sign-off reads them up to 22.8 ps worse, for a cause not
  found; every other path keeps 10 ps. With 10 ps on every path (top-45),
  4,599 remained and sign-off's hold missed by 13.9 ps.

The aims of release 1.3 are listed below, measured on the routed top of
each release by the census (`runs/census_1.2.rst`, `runs/census_1.3.rst`,
`runs/census_1.3.1.rst`, `runs/census_1.3.2.rst`).

| Aim | Release 1.2 | Release 1.3 | Release 1.3.1 | Release 1.3.2 | Met |
|---|---|---|---|---|---|
| Repeaters at the top, at most half of 1.2's | 17,307 | 7,845 | 8,360 | 8,360 | yes |
| Hold cells at the top, at most half of 1.2's | 8,377 | 10,013 | 10,027 | 5,313 (block pins 1,922 mostly link outputs in shift, partition pins 1,450, SRAM pins 763; `runs/census_1.3.2.rst`, section 2) | no |
| Cells of each slice inside its region | not held | 29,742 of 29,746 | every one (`runs/clock_routes_01.rst`, section 2) | every one (region check on the release's routed top) | yes |
| Block power, fast workload, below 1.2's | 124.96 mW | 124.87 mW | 124.84 mW | 124.69 mW (estimate) | yes |
| Read latency and line drain | 9 and 16 cycles | 9 and 16 cycles | 9 and 16 cycles | 9 and 16 cycles | yes |
| Timed rate switch no worse than 1.2's | 623 / 620 ps | 622 / 619 ps | 623 / 622 ps | 623 / 622 ps | yes |

RTL freeze stands since `ac82e34`, changed three times before release 1.2
with a reason from a report or a failing check (commits `2fba048`,
`c077d96`, `dcbe9e3`), and for release 1.3 by the slice pipeline, whose
reason is the placement review of release 1.2 (commits `3ac1cdb`, `a6acdde`,
`d28ee07`, `f1e7b13`). See `runs/runs.rst` and its records for what each
run found and changed.

## Targets and results

The targets against the measured results of release 1.3.2 are listed below,
from its run at commit `337e9de`; "sign-off" means the installed sign-off
command.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Whole sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, every mode at SS, TT and FF | so-port-13 |
| Whole sign-off, top | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass; slack open on the link pins (the `tool:` rows) | so-top-11 |
| Setup and hold, partition (sign-off) | >= 0 | setup +23.1 ps, hold +7.8 ps | so-port-13 |
| Setup and hold, flat (own check) | >= 0 | setup +17.7 ps at SS in the functional modes, +142.9 ps in shift; hold +6.1 ps at FF in the functional modes, +4.2 ps in shift | flat check |
| Die area | at most 8,800 um2 (partition), 106,400 um2 (top) | 8,793.7 um2, 106,380 um2 | so-port-13, so-top-11 |
| Cells per partition (estimate) | about 27,000 | 30,083 at synthesis, 37,201 routed | so-port-13 |
| Cells of the top's own logic (estimate) | about 14,000 | 35,578 at synthesis, 54,782 routed | so-top-11 |
| `ALIGN_DEPTH` | 4 to 8, planned 6 | 4, nearest the estimate | align-4, `d811954` |
| Insertion, `clk_core` | 595 ps within 5% | means 575.7 to 599.7 ps at the partitions, 602.2 ps at the top's registers | insertion check |
| Insertion, port clock | 714 ps within 5% | means fast 703.1 to 715.6 ps, slow 706.9 to 715.4 ps | insertion check |
| Skew per domain | at most 100 ps | `clk_core` 52.2 ps, port clock 15.3 ps, `clk_scan` in shift 48.8 ps | insertion check |
| Duty cycle at the port-clock mux outputs | (requirement 9, below) | falling minus rising arrival -1.6 to -0.8 ps at SS, +2.3 to +3.2 ps at FF (fast); +0.4 to +2.2 ps and +4.2 to +5.3 ps (slow); every clock, mode and corner in the integration notes, section 4 | clock-duty report |
| Pop to read-return SRAM write | at most 14 core cycles | 9 cycles for every codeword, with every port fast and with every port slow | check-read-latency(-slow) |
| Line drain on a read-return channel | 16 cycles | 16 | so-port-13, so-top-11 |
| Rate switch, RTL and netlists at zero delay | no phase under 625 ps, no data error | 625 ps at every mux output, 1,629 lines without error, on the RTL and on the routed netlists | check-rate-switch(-netlist) |
| Rate switch with SDF delays | no phase under 625 ps, no data error | fail: shortest phase 623 ps at SS and 622 ps at FF at the mux outputs, on steady cycles and switches alike; no data, register or link error at either corner | check-rate-switch-sdf |
| Control outputs known after reset | all | 43 of 43 (RTL, four-state) | check-reset-xstate |
| Scan shift | every chain | 40 chains, 43,612 flops, routed netlists | check-scan-shift |
| Mutants caught | 85% of all | partition 27 of 30 (90%), top 29 of 30 (96.7%); the survivors are answered in the specification, section 10.2 | so-port-13, so-top-11 |
| Coverage of lines and branches | at least 90% | partition 99.7% and 99.6%, top 99.9% and 99.5% | so-port-13, so-top-11 |
| Partition utilization | 62% | 62.0% at the floorplan, 70.5% routed | so-port-13 |
| Channels between partitions | at most 8 um | 5.184 um | floorplan |
| Block outline | about 4:1 | 652.3 x 163.1 um (4.00:1) | floorplan |
| SLVT share | at most 35% | partition 0.4%, top's own cells 16.8% | floorplan check |
| Static IR drop | 1% partition, 2% top | partition 0.21%, top 1.91% (estimate) | so-port-13, so-top-11 |
| Power, sustained workload | none | fast: partition 6.5 mW, block 124.7 mW; slow: 5.3 mW, 119.3 mW; shift: 3.4 mW, 57.7 mW (block figures estimates; by group in `runs/census_1.3.2.rst`) | so-port-13, so-top-11, signoff-power-modes |
| DRC, LVS | no class beyond a stock block's | partition clean on 36 of 98 windows, top clean on 225 of 1,122 windows that the deck drew; LVS traced (the kit has no deck, the SRAMs no layout) | so-port-13, so-top-11 |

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
| `make raim_port-STAGE` | One level up to one stage: synth, floorplan, pins, macros, power, scan_swap, place_global, scan_stitch, place_detail, clock_tree, clock_repair, global_route, detail_route, clock_trim, eco, input_hold, finish |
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
