# raim_top: the Cardwell-RAIM block with its four port partitions.
# Limits of the Cardwell-RAIM specification.

kind = "block"
kit = "asap7"
cells = 28000                  # twice the planned 14,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of 3% per rail; each partition has 1%

[routing]
top_layer = "M7"

[power.macro_mw]               # SRAM power for IR analysis
fakeregfile_128x64 = 2.0
fakeram_256x128 = 4.0

[timing]
max_delay_ns = 1.0             # crossings and the register port: the shortest period that they join

# Clocks: uncertainty is [hold, setup], setup 3% of each period
[[timing.clock]]
name = ["clk_core"]
modes = ["fast", "slow"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_mem_fast"]
modes = ["fast", "slow"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.0375]

[[timing.clock]]
name = ["clk_mem_slow"]
modes = ["fast", "slow"]
period_ns = 1.667
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = ["clk_scan"]
modes = ["fast", "slow"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Host pins: [min, max]; hold is checked with no external delay
[[timing.port]]
name = ["host_*"]
modes = ["fast", "slow"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.500]

# Memory-link pins: 40% of the port period
[[timing.port]]
name = ["mem0_*", "mem1_*", "mem2_*", "mem3_*"]
modes = ["fast", "slow"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Scan pins, and any port timed in shift: 40% of the scan period
[[timing.port]]
name = ["scan_*"]
modes = ["fast", "slow", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads of every pin
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput: a line drains from its read-return buffer in 16 core cycles
[[goal]]
figure = "bench_line_drain_cycles"
max = 16

# Outline fixed at RTL freeze: the row of partitions and the SRAM band at 4:1
[[goal]]
figure = "die_area_um2"
max = 106400
