# ============================================================================
# port_crossings.sdc : crossings between clk_core and clk_port
# ============================================================================

# Gray pointers, synchronized flags and synchronized reset copies cross both
# ways between the core and the link. Every such path is bounded to the
# core period without the clock latencies, and hold across it is not checked.

# Core to link
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_port]
set_false_path -hold                     -from [get_clocks clk_core] -to [get_clocks clk_port]

# Link to core
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_port] -to [get_clocks clk_core]
set_false_path -hold                     -from [get_clocks clk_port] -to [get_clocks clk_core]
