# ============================================================================
# clocks.sdc : block clocks, uncertainty and on-chip variation
# ============================================================================

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clocks at the pins
# ----------------------------------------------------------------------------

create_clock -name clk_core     -period 1000  [get_ports clk_core]
create_clock -name clk_mem_fast -period 1250  [get_ports clk_mem_fast]
create_clock -name clk_mem_slow -period 1667  [get_ports clk_mem_slow]
create_clock -name clk_scan     -period 10000 [get_ports clk_scan]

# Setup 3% of the period
set_clock_uncertainty -setup 30   [get_clocks clk_core]
set_clock_uncertainty -setup 37.5 [get_clocks clk_mem_fast]
set_clock_uncertainty -setup 50   [get_clocks clk_mem_slow]
set_clock_uncertainty -setup 300  [get_clocks clk_scan]

set_clock_uncertainty -hold  10   [get_clocks {clk_core clk_mem_fast clk_mem_slow clk_scan}]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05
