# Cardwell-RAIM

Cardwell-RAIM is the RAIM data path of a mainframe memory controller, built
in ASAP7 for a 1.0 GHz core clock at SS (0.63 V, 100 C). Four identical port
partitions (`raim_port`, placed four times) each serve five memory channels:
CRC check and generation per channel, skew-alignment buffers into the core
clock, a Reed-Solomon decoder that corrects a marked channel plus one symbol,
and the encoder. The top (`raim_top`) holds twelve SRAMs, the ordering of
reads, writes, retries and scrubs, and an asynchronous register port.

![Routed top: four partitions on the south edge, each port's three SRAMs behind the north host pins](doc/images/raim_top_routed.png)

The picture shows the routed top (layers M3 to M7), from run top-10 at
commit `8243a3c`, drawn by `make LEVEL=raim_top level-picture`. The SRAMs
have no layout in the kit, so their sites are empty.

## Status

The partition `raim_port` is signed off: its whole sign-off run (so-port-5,
layout port-11 at commit `8fbd1f5`) ends in SIGNOFF PASS, with every mode at
SS, TT and FF. The top `raim_top` is routed to GDS with the four partitions
merged, and its whole run (so-top-3, layout top-10 at commit `8243a3c`) ends
in SIGNOFF OPEN: every check passes but slack, which is open on the link and
scan pins only. The top is therefore not signed off. Its open items stand in
`signoff/pending`, each with its figure, and are listed below.

RTL freeze is declared with this pass, on the RTL as it stands since commit
`ac82e34`. The outline follows from the
measured partition (30,138 cells, 4,551 um2 at synthesis; die 131.3 x 67.0
um) and the SRAM views, which give a top of 652.3 x 163.1 um (4.00:1). From
here on an RTL change needs a reason from a report, a review or a failing
test, written in its commit.

Closed in this pass: clock trees, routing, the ECO stage, fillers and GDS at
both levels, and the partition's LEF and per-corner Liberty views; whole
sign-off runs of both levels; the project's own checks (flat timing, insertion and
skew, scan shift through all 40 chains, SLVT share, floorplan, reset,
read latency, and the rate switch on the RTL and on the routed netlists);
coverage of 99.8% of the top's lines and branches, in CI from the freeze.

Open:

- The top's link pins are timed by the sign-off command against the ideal
  edge of the memory clocks, because their registers lie inside the
  partitions, which the timing views hide (a row starting `tool:`). The
  project's flat timing check times them against the registers instead.
- Flat timing misses setup in the functional modes by up to 434 ps, worst
  on the scan inputs and outputs routed across the block (the partitions
  budget 300 ps for that route), and hold in shift by up to 57 ps across
  the spread of `clk_scan`.
- The slow port clock reaches the outer partitions 47 ps late (760.9 ps
  against 714 ps within 5%), and `clk_scan` spreads 228 ps over the scan
  flops in shift: the trim left the top's routes of those two clocks to the
  partitions unequal, for a cause not yet found.
- The top's own LEF and timing views are not built.

See `runs/runs.rst` and its records for what each run found and changed.

## Targets and results

The targets against the measured results are listed below. Figures come from
the runs named in `runs/runs.rst`, at the commit given; "sign-off" means the
installed sign-off command.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Whole sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, every mode at SS, TT and FF | so-port-5 on port-11, `8fbd1f5` |
| Whole sign-off, top | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, slack open on the link and scan pins only (a `tool:` row) | so-top-3 on top-10, `8243a3c` |
| Setup and hold, partition (sign-off) | >= 0 | setup +50.8 ps, hold +5.7 ps | so-port-5, `8fbd1f5` |
| Setup and hold, flat (own check) | >= 0 | partition alone passes; block misses setup by 434 ps on scan pins across the block, hold in shift by 56.6 ps | flat check on top-10, `8243a3c` |
| Cells per partition (estimate) | about 27,000 | 30,138 at synthesis, 35,990 routed (taps and fillers aside) | port-11, `8fbd1f5` |
| Cells of the top's own logic (estimate) | about 14,000 | 32,320 at synthesis, 69,177 routed | top-10, `8243a3c` |
| `ALIGN_DEPTH` | 4 to 8, planned 6 | 4, nearest the estimate | align-4, `d811954` |
| Insertion, `clk_core` | 595 ps within 5% | 586.4 to 599.4 ps at the partitions, 595.0 ps at the top's registers | flat check on top-10, `8243a3c` |
| Insertion, port clock | 714 ps within 5% | fast 728.8 to 730.7 ps; slow 709.6 to 760.9 ps (u_port0 and u_port3 over) | flat check on top-10, `8243a3c` |
| Skew per domain | at most 100 ps | `clk_core` 52.0 ps, port clock 13.3 ps, `clk_scan` in shift 228.4 ps (over) | flat check on top-10, `8243a3c` |
| Pop to read-return SRAM write | at most 14 core cycles | 9 cycles for every codeword (13,264 measured) | check-read-latency, `8243a3c` |
| Line drain on a read-return channel | 16 cycles | 16 | so-top-3, `8243a3c` |
| Rate switch: shortest clock phase, data errors | at least 625 ps, none | 625 ps, 1,684 lines without error, on the RTL and on the routed netlists (zero delay) | check-rate-switch(-netlist), `8243a3c` |
| Control outputs known after reset | all | 43 of 43 (RTL, four-state) | check-reset-xstate, `8243a3c` |
| Scan shift | every chain | 40 chains, 41,914 flops, routed netlists | check-scan-shift, `8243a3c` |
| Mutants caught | 85% of all | 28 of 30 at both levels | so-port-5, so-top-3 |
| Coverage of lines and branches | at least 90% | top 99.8% and 99.8%, partition 99.7% and 99.6% | so-top-3, so-port-5 |
| Partition utilization | 62% | 61.9% at the floorplan, 68.3% routed with trees and hold cells | port-11, `8fbd1f5` |
| Channels between partitions | at most 8 um | 5.184 um | top-10, `8243a3c` |
| Block outline | about 4:1 | 652.3 x 163.1 um (4.00:1) | top-10, `8243a3c` |
| SLVT share | at most 35% | partition 2.7%, top's own cells 10.2% | floorplan check, `8243a3c` |
| Static IR drop | 1% partition, 2% top | partition 0.24%, top 1.91% | so-port-5, so-top-3 |
| DRC, LVS | no class beyond a stock block's | clean at both levels (the deck draws a sample of windows; SRAMs have no layout), LVS traced | so-port-5, so-top-3 |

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
| `make` | Both levels to routed GDS, with the partition's views and the pictures |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command on each, and the project's own checks on the routed design |
| `make raim_port-STAGE` | One level up to one stage: synth, floorplan, pins, macros, power, scan_swap, place_global, scan_stitch, place_detail, clock_tree, clock_repair, global_route, detail_route, clock_trim, eco, input_hold, finish |
| `make LEVEL=raim_port level-views level-gds` | The partition's LEF, its Liberty view per corner, and its GDS |
| `make check-flat-timing`, `make check-clock-insertion` | Both levels timed flat, and insertion delay and skew per clock, mode and partition |
| `make check-scan-shift LEVEL=... SHIFT_STAGE=final` | A pattern through every scan chain of a routed netlist |
| `make check-rate-switch`, `make check-rate-switch-netlist` | Requirement 9 on the RTL and on the routed netlists |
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
