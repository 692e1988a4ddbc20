# raim_port: one memory port partition, hardened once and placed four times.
# Limits of the Cardwell-RAIM specification. Port budgets of the partition
# are derived from the top's and stand in the partition's own configuration.

kind = "block"
kit = "asap7"
cells = 54000                  # twice the planned 27,000 cells

[limits]
ir_drop_pct = 1.0              # the partition's share of 3% per rail; the top has 2%

[routing]
top_layer = "M6"

[timing]
max_delay_ns = 1.0             # crossings: the shortest period that they join

# Clocks: uncertainty is [hold, setup], setup 3% of each period
[[timing.clock]]
name = ["clk_core"]
modes = ["fast", "slow"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_port"]
modes = ["fast"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.0375]

[[timing.clock]]
name = ["clk_port"]
modes = ["slow"]
period_ns = 1.667
uncertainty_ns = [0.010, 0.050]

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

# Outline fixed at RTL freeze: the partition's core at 62% utilization
[[goal]]
figure = "die_area_um2"
max = 8800
