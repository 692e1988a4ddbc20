# Cardwell-RAIM

Cardwell-RAIM is the RAIM data path of a mainframe memory controller, built
in ASAP7 for a 1.0 GHz core clock at SS (0.63 V, 100 C). Four identical port
partitions (`raim_port`, placed four times) each serve five memory channels:
CRC check and generation per channel, skew-alignment buffers into the core
clock, a Reed-Solomon decoder that corrects a marked channel plus one symbol,
and the encoder. The top (`raim_top`) holds twelve SRAMs, the ordering of
reads, writes, retries and scrubs, and an asynchronous register port.

![Routed top: four partitions on the south edge, each port's three SRAMs behind the north host pins](doc/images/raim_top_routed.png)

The picture shows the routed top (layers M3 to M7) of release 1.1, drawn by
`make LEVEL=raim_top level-picture`. The SRAMs have no layout in the kit, so
their sites are empty. The placed top with each unit's cells in their own
colours is in `doc/images/raim_top_units.png` (ports 0 to 3 red, green, blue
and orange; command and write-data distribution violet; register block
brown; buffers and shared logic grey).

## Status

Release 1.1 is **not signed off at the top**. It is one `make signoff` run
from a clean checkout at commit `263fc8b` (sign-off runs so-port-7 and
so-top-5, with the figures recorded), described in `runs/release_1.1.rst`.
Every figure below comes from that run unless its row says otherwise.

- The partition `raim_port` is signed off: so-port-7 ends in SIGNOFF PASS in
  every mode at SS, TT and FF.
- The top `raim_top` ends in SIGNOFF OPEN in so-top-5: 28 checks pass, and
  slack is open on the `tool:` row alone.
- Flat timing of the block, which stands in for that row, passes in every
  mode and corner on the same layout (setup +22.3 ps at SS, hold +5.3 ps at
  FF). Insertion delay and skew of every clock, mode and partition, scan
  shift through all 40 chains, the floorplan and scan checks, the rate
  switch on the RTL and on the routed netlists, the four-state reset run,
  the read latency and the hand-off view check pass too.
- The rate switch with SDF delays fails requirement 9 as written: the clock
  cells give every fast-clock cycle a phase under 625 ps at the mux outputs
  (550 ps at SS, 613 ps at FF), switch or not. The two phases add up to the
  1,250 ps period, so 625 ps is met only with no duty-cycle distortion at
  all. The switch adds no shorter pulse, and no port has a data or register
  read error at either corner.

- The commits after `263fc8b` change no RTL and no layout script. They add
  the read latency with every port slow (9 cycles) and the power of both
  levels in the slow and shift modes, measured on the release layout, and
  the documents of this release. They also state when a port's link
  outputs are defined after power-up (the seventh rising edge of
  `clk_mem_fast`), which the checks' far ends now follow, so the timed
  rate switch fails on the phases alone (`runs/rate_switch_power_up.rst`).

Open, each with its figure in `signoff/pending`:

- `raim_top:slack` (a row starting `tool:`): the sign-off command times the
  link pins against the ideal edge of the memory clocks, because their
  registers lie inside the partitions, which the timing views hide. Flat
  timing stands in.
- `rate-switch-sdf`: the phases above.

RTL freeze stands since `ac82e34`, changed twice since with a reason from a
report or a failing check: the chain-end gates (commit `2fba048`) and the
register acknowledge one cycle after the read data (commit `c077d96`, from
the timed rate-switch run). See `runs/runs.rst` and its records for what
each run found and changed.

## Targets and results

The targets against the measured results are listed below, from the run of
release 1.1 at commit `263fc8b`; "sign-off" means the installed sign-off
command.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Whole sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, every mode at SS, TT and FF | so-port-7 |
| Whole sign-off, top | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass; slack open on the link pins only (the `tool:` row) | so-top-5 |
| Setup and hold, partition (sign-off) | >= 0 | setup +51.7 ps, hold +7.7 ps | so-port-7 |
| Setup and hold, flat (own check) | >= 0 | setup +22.3 ps at SS (fast), +31.7 ps in shift; hold +8.0 ps at FF in the functional modes, +5.3 ps in shift | flat check |
| Die area | at most 8,800 um2 (partition), 106,400 um2 (top) | 8,793.7 um2, 106,380 um2 | so-port-7, so-top-5 |
| Cells per partition (estimate) | about 27,000 | 30,161 at synthesis, 37,121 routed | so-port-7 |
| Cells of the top's own logic (estimate) | about 14,000 | 32,374 at synthesis (by unit in the specification, section 6.1.1), 61,043 routed | so-top-5 |
| `ALIGN_DEPTH` | 4 to 8, planned 6 | 4, nearest the estimate | align-4, `d811954` |
| Insertion, `clk_core` | 595 ps within 5% | means 577.8 to 599.1 ps at the partitions, 594.1 ps at the top's registers | insertion check |
| Insertion, port clock | 714 ps within 5% | means fast 700.8 to 716.6 ps, slow 700.8 to 723.7 ps | insertion check |
| Skew per domain | at most 100 ps | `clk_core` 36.9 ps, port clock 10.7 ps, `clk_scan` in shift 32.3 ps | insertion check |
| Pop to read-return SRAM write | at most 14 core cycles | 9 cycles for every codeword, ports fast; 9 cycles with every port slow (RTL, commit after the release) | check-read-latency(-slow) |
| Line drain on a read-return channel | 16 cycles | 16 | so-port-7, so-top-5 |
| Rate switch, RTL and netlists at zero delay | no phase under 625 ps, no data error | 625 ps at every mux output, 1,688 lines without error, on the RTL and on the routed netlists | check-rate-switch(-netlist) |
| Rate switch with SDF delays | no phase under 625 ps, no data error | fail: every fast-clock cycle has a phase under 625 ps at the mux outputs (shortest 550 ps at SS, 613 ps at FF), switch or not; 1,671 lines and every register read without error at both corners | check-rate-switch-sdf |
| Control outputs known after reset | all | 43 of 43 (RTL, four-state) | check-reset-xstate |
| Scan shift | every chain | 40 chains, 41,915 flops, routed netlists | check-scan-shift |
| Mutants caught | 85% of all | partition 27 of 30 (90%), top 28 of 30 (93.3%) | so-port-7, so-top-5 |
| Coverage of lines and branches | at least 90% | partition 99.7% and 99.6%, top 99.9% and 99.8% | so-port-7, so-top-5 |
| Partition utilization | 62% | 62.0% at the floorplan, 69.6% routed | so-port-7 |
| Channels between partitions | at most 8 um | 5.184 um | floorplan |
| Block outline | about 4:1 | 652.3 x 163.1 um (4.00:1) | floorplan |
| SLVT share | at most 35% | partition 0.5%, top's own cells 6.4% | floorplan check |
| Static IR drop | 1% partition, 2% top | partition 0.22%, top 1.91% (estimate) | so-port-7, so-top-5 |
| Power, sustained workload | none | fast: partition 6.8 mW, block 125.4 mW; slow: 5.5 mW, 119.3 mW; shift: 3.3 mW, 56.3 mW (block figures estimates; slow and shift measured after the release on its layout) | so-port-7, so-top-5, signoff-power-modes |
| DRC, LVS | no class beyond a stock block's | partition clean on 36 of 98 windows, top clean on 225 of 1,122 windows that the deck drew; LVS traced (the kit has no deck, the SRAMs no layout) | so-port-7, so-top-5 |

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
| `make check-flat-timing`, `make check-clock-insertion` | Both levels timed flat, and insertion delay and skew per clock, mode and partition |
| `make check-scan-shift LEVEL=... SHIFT_STAGE=final` | A pattern through every scan chain of a routed netlist |
| `make check-rate-switch`, `make check-rate-switch-netlist`, `make check-rate-switch-sdf` | Requirement 9 on the RTL, on the routed netlists at zero delay, and on the routed netlists with SDF delays at SS and FF |
| `make check-reset-xstate`, `make check-read-latency`, `make check-read-latency-slow` | Control outputs known after reset (four-state), and the 14-cycle read latency with every port fast or slow |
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
