# Cardwell-RAIM

Cardwell-RAIM is the RAIM data path of a mainframe memory controller, built
in ASAP7 for a 1.0 GHz core clock at SS (0.63 V, 100 C). Four identical port
partitions (`raim_port`, placed four times) each serve five memory channels:
CRC check and generation per channel, skew-alignment buffers into the core
clock, a Reed-Solomon decoder that corrects a marked channel plus one symbol,
and the encoder. The top (`raim_top`) holds twelve SRAMs, the ordering of
reads, writes, retries and scrubs, and an asynchronous register port.

![Placed top: four partitions on the south edge, each port's three SRAMs behind the north host pins](doc/images/raim_top_placed.png)

The picture shows the top after detailed placement (no clock tree or routing
yet), from run top-02 at commit `46b3f14`.

## Status

Nothing is signed off. The RTL is complete at full size, its testbench
passes every run under the sign-off command, and both levels are placed on
their floorplans. Clock trees, routing, GDS and a whole sign-off run are the
next work. Every open item stands in `signoff/pending` with its reason.
RTL freeze has not been declared.

Closed so far: the specification, interface and ordering rules (both
ordering models pass `make model`), the full RTL, the testbench with its
reference model, the constraints of all three modes at both levels, the
flow through detailed placement, and the rate-switch and reset checks at
RTL. Open: clock trees, routing and GDS at both levels, the partition's
timing views, sign-off, coverage, insertion and skew,
IR drop, and the link-pin budgets at the top (see `signoff/pending`).

The targets against the measured results are listed below. Figures come from
the runs named in `runs/runs.rst`, at the commit given.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Cells per partition (estimate) | about 27,000 | 29,864 at `ALIGN_DEPTH` 4 (synthesis) | port-03, `46b3f14` |
| Cells of the top's own logic (estimate) | about 14,000 | 32,792 (synthesis) | top-01, `9eb5356` |
| `ALIGN_DEPTH` | 4 to 8, planned 6 | 4, nearest the estimate | align-4, `d811954` |
| Setup at SS, `clk_core`, placed, partition | WNS >= 0 | +49.3 ps (ideal clocks) | port-03, `46b3f14` |
| Setup at SS, `clk_core`, placed, top | WNS >= 0 | +72.6 ps (ideal clocks) | top-02, `46b3f14` |
| Line drain on a read-return channel | 16 cycles | 16 (testbench workload run) | `bench`, `ac82e34` |
| Testbench runs under the sign-off command | all pass | 11 of 11 (17 of 17 items) | `bench`, `ac82e34` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 26 of 30, and 19 of 20 | `mutants`, `70a97cd` |
| Pop to read-return SRAM write | at most 14 core cycles | 9 by design, held by RTL assertions | unit tests, `46b3f14` |
| Rate switch: shortest clock phase | at least 625 ps | 625 ps, 1,684 lines without error (RTL) | check-rate-switch, `d26b53b` |
| Control outputs known after reset | all | 43 of 43 (RTL, four-state) | check-reset-xstate, `d26b53b` |
| Partition utilization | 62% | 61.9% at the floorplan, 65.3% placed | port-03, `46b3f14` |
| Channels between partitions | at most 8 um | 5.184 um | top-02, `46b3f14` |
| Block outline | about 4:1 | 652.3 x 163.1 um (4.00:1) | top-02, `46b3f14` |
| Insertion, skew, IR drop, SLVT share, hold at FF | see the specification | not yet measured (no clock tree) | |

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks on the RTL and testbench, the
partition's flow through scan stitching with an equivalence proof against
the RTL, early sign-off of both levels, the floorplan and scan check, and
the rate-switch and reset simulations. Other targets:

| Target | What it does |
|---|---|
| `make` | Both levels through detailed placement, with pictures |
| `make raim_port-STAGE` | One level up to one stage (synth, floorplan, pins, macros, power, scan_swap, place_global, scan_stitch, place_detail) |
| `make model` | The two Murphi models of the ordering rules (outside CI) |
| `make bench` | The testbench under the sign-off command |
| `make check-rate-switch`, `make check-reset-xstate` | The project's own simulations |

Results go under `build/`. The project needs the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Verilator, rumur for the
models, the machine's `signoff` command, and the synthesis, layout,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
which also says which tool runs each step.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, wrappers), `port/` (partition), `top/`, `macros/` (SRAM models) |
| `tb/` | Top-level testbench, far-end model and reference model |
| `tests/` | Unit testbenches, the project's own checks, ordering test cases |
| `model/` | Murphi models of the ordering rules |
| `constraints/` | SDC per mode (fast, slow, shift) at both levels |
| `flow/` | Layout scripts, one per stage, and per-level settings |
| `tools/` | Everything that names a particular tool |
| `scripts/` | The floorplan and scan check |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `designs/` | Design descriptions read by the sign-off command |
| `doc/` | Specification, interface, ordering rules, review table, integration notes |
| `runs/` | Table of runs and their records |
