# Cardwell-RAIM

Cardwell-RAIM is the RAIM data path of a mainframe memory controller, built
in ASAP7 for a 1.0 GHz core clock at SS (0.63 V, 100 C). Four identical port
partitions (`raim_port`, placed four times) each serve five memory channels:
CRC check and generation per channel, skew-alignment buffers into the core
clock, a Reed-Solomon decoder that corrects a marked channel plus one symbol,
and the encoder. The top (`raim_top`) holds twelve SRAMs, the ordering of
reads, writes, retries and scrubs, and an asynchronous register port.

![Routed top: four partitions on the south edge, each port's three SRAMs behind the north host pins](doc/images/raim_top_routed.png)

The picture shows the routed top (layers M3 to M7) of release 1.2, drawn by
`make LEVEL=raim_top level-picture`. The SRAMs have no layout in the kit, so
their sites are empty. The placed top with each unit's cells in their own
colours is in `doc/images/raim_top_units.png` (ports 0 to 3 red, green, blue
and orange; command and write-data distribution violet; register block
brown; buffers and shared logic grey).

## Status

Release 1.2 is **not signed off at the top**. It is one `make signoff` run
from a clean checkout at commit `b558b6f` (sign-off runs so-port-8 and
so-top-6, with the figures recorded), described in `runs/release_1.2.rst`.
Every figure below comes from that run unless its row says otherwise.

- The partition `raim_port` is signed off: so-port-8 ends in SIGNOFF PASS in
  every mode at SS, TT and FF.
- The top `raim_top` ends in SIGNOFF OPEN in so-top-6: 28 checks pass, and
  slack is open. Its link-pin items are the `tool:` rows as before, and two
  `host_wr_data` inputs also miss setup at SS by up to 0.6 ps in this run.
- Flat timing of the block, which stands in for the tool row, passes in
  every mode and corner on the same layout (setup +4.9 ps at SS, hold
  +7.5 ps at FF). Insertion delay and skew of every clock, mode and
  partition, scan shift through all 40 chains, the floorplan and scan
  checks, the rate switch on the RTL and on the routed netlists, the
  four-state reset run, the read latency and the hand-off view check pass
  too.
- The clock paths were rebuilt to keep the memory clocks' duty cycle (NAND2
  pairs in both clock muxes, inverter pairs on the top's memory-clock
  routes, no pad between a partition's memory clock pins and its port-clock
  mux). The rate switch with SDF delays still misses requirement 9: the
  shortest phase at the mux outputs is 623 ps at SS and 620 ps at FF
  (550 and 613 ps in release 1.1), after three recorded attempts
  (`runs/clock_duty.rst`). The switch adds no shorter pulse, and the timed
  runs show no data, register or link error.
- The interface specification now states when a port's link outputs are
  defined after power-up (the seventh rising edge of `clk_mem_fast`), and
  the far ends of the checks follow it.
- The input hold stage of this release put a delay cell on the top's net to
  the scan clock pin of `u_port0`, because a path from a hardened block
  starts at its clock pin. In `shift` that partition's scan flops are
  clocked about 55 ps after the others (skew 88.1 ps of the 100 ps
  allowed), and flat timing still passes.
- Commit `e9f4dbd`, after the release, ends that stage's walk at a path's
  startpoint. Checked on a working-tree build of the top, not in a release
  run: the scan clock's skew is 37.1 ps, flat timing passes, and the top's
  sign-off slack (`signoff run --only slack,electrical`) is open on the
  link pins alone, without the `host_wr_data` misses. The later commits
  change only documents (`runs/release_1.2.rst`).

Open, each with its figure in `signoff/pending`:

- `raim_top:slack:output_setup/*` and `raim_top:slack:hold/*` (rows
  starting `tool:`): the sign-off command times the link pins against the
  ideal edge of the memory clocks, because their registers lie inside the
  partitions, which the timing views hide. Flat timing stands in.
- `rate-switch-sdf`: the phases above.

RTL freeze stands since `ac82e34`, changed three times since with a reason
from a report or a failing check: the chain-end gates (commit `2fba048`),
the register acknowledge one cycle after the read data (commit `c077d96`,
from the timed rate-switch run) and the cells of both clock muxes (commit
`dcbe9e3`, from the duty-cycle report). See `runs/runs.rst` and its records
for what each run found and changed.

## Targets and results

The targets against the measured results are listed below, from the run of
release 1.2 at commit `b558b6f`; "sign-off" means the installed sign-off
command.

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
both levels, the floorplan and scan check, the rate-switch and reset
simulations, and the check that the generated code masks are current.
Other targets:

| Target | What it does |
|---|---|
| `make` | Both levels to routed GDS, the pictures, and the hand-off views of both levels |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command on each, the project's own checks on the routed design, and the hand-off; `SIGNOFF_FLAGS=--record` renews the recorded figures |
| `make handoff`, `make check-views` | GDS, LEF, timing views for each mode and corner, netlists, SPEF and mode constraints of both levels in `build/handoff`, and the check of each LEF and view against its layout and mode |
| `make raim_port-STAGE` | One level up to one stage: synth, floorplan, pins, macros, power, scan_swap, place_global, scan_stitch, place_detail, clock_tree, clock_repair, global_route, detail_route, clock_trim, eco, input_hold, finish |
| `make LEVEL=raim_port level-views level-gds` | A level's LEF, its timing views, and its GDS |
| `make LEVEL=raim_top level-unit-picture` | The placed top with each unit's cells in a colour of its own |
| `make signoff-power-modes` | Power of both levels in the slow and shift modes, each partition's figure counted at the top |
| `make check-flat-timing`, `make check-clock-insertion`, `make report-clock-duty` | Both levels timed flat, insertion delay and skew per clock, mode and partition, and the duty-cycle distortion of every clock path at SS, TT and FF |
| `make check-scan-shift LEVEL=... SHIFT_STAGE=final` | A pattern through every scan chain of a routed netlist |
| `make check-rate-switch`, `make check-rate-switch-netlist`, `make check-rate-switch-sdf` | Requirement 9 on the RTL, on the routed netlists at zero delay, and on the routed netlists with SDF delays at SS and FF |
| `make check-reset-xstate`, `make check-read-latency`, `make check-read-latency-slow` | Control outputs known after reset (four-state), and the 14-cycle read latency with every port fast or slow |
| `make model` | The two Murphi models of the ordering rules (outside CI) |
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
