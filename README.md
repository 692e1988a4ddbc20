# Cardwell-RAIM

Cardwell-RAIM is the RAIM data path of a mainframe memory controller, built
in ASAP7 for a 1.0 GHz core clock at SS (0.63 V, 100 C). Four identical port
partitions (`raim_port`, placed four times) each serve five memory channels:
CRC check and generation per channel, skew-alignment buffers into the core
clock, a Reed-Solomon decoder that corrects a marked channel plus one symbol,
and the encoder. The top (`raim_top`) holds twelve SRAMs, the ordering of
reads, writes, retries and scrubs, and an asynchronous register port.

![Routed top: four partitions on the south edge, each port's three SRAMs behind the north host pins](doc/images/raim_top_routed.png)

The picture shows the routed top (layers M3 to M7) of layout top-14, drawn by
`make LEVEL=raim_top level-picture`. The SRAMs have no layout in the kit, so
their sites are empty. The placed top with each unit's cells in their own
colours is in `doc/images/raim_top_units.png` (ports 0 to 3 red, green, blue
and orange; command and write-data distribution violet; register block
brown; buffers and shared logic grey).

## Status

Release 1.0 is **not signed off at the top**. It is one `make signoff` run
from a clean checkout at commit `7f504a9` (runs so-port-6 and so-top-4, with
the figures recorded), described in `runs/release_1.0.rst`.

- The partition `raim_port` is signed off: so-port-6 ends in SIGNOFF PASS in
  every mode at SS, TT and FF.
- The top `raim_top` ends in SIGNOFF FAIL in so-top-4: 27 checks pass, slack is
  open on the `tool:` row alone, and the exceptions check fails because two
  bounds on the scan outputs match no path now that the chain-end gates hold
  them low. Those bounds are removed after the release (`532b4b6`), which has
  not been run through sign-off.
- Flat timing of the block fails only on thirteen scan input routes (301 ps
  over their 1 ns bound). Fixed after the release (`660400c`, `b9d9e10`): a
  rebuild of the top at `b9d9e10` (top-16, not signed off) passes flat setup
  in every mode (+8.9 ps) and misses hold by 3.9 ps at FF on three
  `host_cmd_valid` endpoints.
- The top's two unmatched bounds are removed after the release (`532b4b6`);
  on the release layout the exceptions, constrained and sdc checks then pass.
- The rate switch with SDF delays fails requirement 9 as written: the clock
  cells give every fast-clock cycle a phase under 625 ps at the mux outputs,
  switch or not; the switch itself adds no shorter pulse and no memory-port
  data error. One register read goes wrong at SS (see below).
- The hand-off check failed in the release on the partition's functional
  views, whose scan pins the chain-end gates cut off; the check takes such
  ports since `380ef30`, and passes on the release's partition views.

Closed since the first routed pass: flat timing of every other path in every
mode and corner; insertion delay and skew of every clock, mode and
partition; the top's scan-enable and scan-mode trees; chain ends held by
`scan_mode`; the top's LEF and timing views for every mode and corner and
the hand-off folder; the rate switch with SDF delays as a check; assertions
of the mux enable properties; one harness for the check benches.

Open, each with its figure in `signoff/pending`:

- `raim_top:slack` (a row starting `tool:`): the sign-off command times the
  link pins against the ideal edge of the memory clocks, because their
  registers lie inside the partitions, which the timing views hide. Flat
  timing stands in.
- `flat-timing`: the thirteen scan input routes above, and the 3.9 ps of
  hold in the rebuild with their fix.
- `rate-switch-sdf`: the phases above.
- Not a check of its own: with SDF delays `reg_rdata` reaches the pins after
  `reg_ack` (up to 128 ps at SS on layout top-10), so one register read of
  the timed rate-switch run returns a wrong value. Nothing bounds that skew
  against the interface's rule that the data are valid while `reg_ack` is
  high.

RTL freeze stands since `ac82e34`, changed once since with a reason from a
report (the chain-end gates, commit `2fba048`). See `runs/runs.rst` and its
records for what each run found and changed.

## Targets and results

The targets against the measured results are listed below. Unless a row
says otherwise, figures come from the release run at commit `7f504a9` (the
layout of top-14 with its partition, rebuilt from a clean checkout), with
sign-off runs so-port-6 and so-top-4; "sign-off" means the installed
sign-off command.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Whole sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, every mode at SS, TT and FF | so-port-6 |
| Whole sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 27 checks pass; slack open on the link pins only (the `tool:` row); exceptions fail on two bounds that match no path (removed after the release) | so-top-4 |
| Setup and hold, partition (sign-off) | >= 0 | setup +46.6 ps, hold +6.4 ps | so-port-6 |
| Setup and hold, flat (own check) | >= 0 | setup -301.0 ps on 13 scan input routes, +22.0 ps in shift, every other path met; hold +6.8 ps at FF, +25.9 ps at SS | flat check |
| Die area | at most 8,800 um2 (partition), 106,400 um2 (top) | 8,793.7 um2, 106,380 um2 | so-port-6, floorplan |
| Cells per partition (estimate) | about 27,000 | 30,161 at synthesis, 36,021 routed | so-port-6 |
| Cells of the top's own logic (estimate) | about 14,000 | 32,343 at synthesis (by unit in the specification, section 6.1.1), 63,031 routed | release |
| `ALIGN_DEPTH` | 4 to 8, planned 6 | 4, nearest the estimate | align-4, `d811954` |
| Insertion, `clk_core` | 595 ps within 5% | 584.9 to 590.4 ps at the partitions, 604.6 ps at the top's registers | insertion check |
| Insertion, port clock | 714 ps within 5% | fast 706.8 to 718.9 ps, slow 701.1 to 723.8 ps | insertion check |
| Skew per domain | at most 100 ps | `clk_core` 49.4 ps, port clock 12.8 ps, `clk_scan` in shift 41.8 ps | insertion check |
| Pop to read-return SRAM write | at most 14 core cycles | 9 cycles for every codeword | check-read-latency |
| Line drain on a read-return channel | 16 cycles | 16 | so-port-6, so-top-4 |
| Rate switch, RTL and netlists at zero delay | no phase under 625 ps, no data error | 625 ps at every mux output, 1,685 lines without error, on the RTL and on the routed netlists | check-rate-switch(-netlist) |
| Rate switch with SDF delays | no phase under 625 ps, no data error | fail: every fast-clock cycle has a phase under 625 ps at the mux outputs (shortest 543 ps at SS, 608 ps at FF), switch or not; no memory-port data error; one register read wrong at SS | check-rate-switch-sdf |
| Control outputs known after reset | all | 43 of 43 (RTL, four-state) | check-reset-xstate |
| Scan shift | every chain | 40 chains, 41,914 flops, routed netlists | check-scan-shift |
| Mutants caught | 85% of all | partition 27 of 30 (90%), top 28 of 30 (93.3%) | so-port-6, so-top-4 |
| Coverage of lines and branches | at least 90% | partition 99.7% and 99.6%, top 99.8% and 99.8% | so-port-6, so-top-4 |
| Partition utilization | 62% | 62.0% at the floorplan, 68.8% routed | so-port-6 |
| Channels between partitions | at most 8 um | 5.184 um | floorplan |
| Block outline | about 4:1 | 652.3 x 163.1 um (4.00:1) | floorplan |
| SLVT share | at most 35% | partition 0.5%, top's own cells 7.1% | release |
| Static IR drop | 1% partition, 2% top | partition 0.28%, top 1.91% | so-port-6, so-top-4 |
| DRC, LVS | no class beyond a stock block's | partition clean; top DRC clean on the 225 windows that the deck drew of 1,122, LVS traced (SRAMs have no layout) | so-port-6, so-top-4 |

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
| `make check-flat-timing`, `make check-clock-insertion` | Both levels timed flat, and insertion delay and skew per clock, mode and partition |
| `make check-scan-shift LEVEL=... SHIFT_STAGE=final` | A pattern through every scan chain of a routed netlist |
| `make check-rate-switch`, `make check-rate-switch-netlist`, `make check-rate-switch-sdf` | Requirement 9 on the RTL, on the routed netlists at zero delay, and on the routed netlists with SDF delays at SS and FF |
| `make check-reset-xstate`, `make check-read-latency` | Control outputs known after reset (four-state), and the 14-cycle read latency |
| `make model` | The two Murphi models of the ordering rules (outside CI) |
| `make bench` | The testbench under the sign-off command |

Results go under `build/`. The project needs the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, KLayout with its Python
module, Verilator, rumur for the models, the machine's `signoff` command,
and the synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step.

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
| `scripts/` | GDS merge, floorplan and scan check, flat timing and insertion, chain lists |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `designs/` | Design descriptions read by the sign-off command |
| `doc/` | Specification, interface, ordering rules, review table, integration notes |
| `runs/` | Table of runs, their records, and the sign-off record |
