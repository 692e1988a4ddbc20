# ============================================================================
# port_clock.sdc : port clock and its mux enable flops
# ============================================================================

# ----------------------------------------------------------------------------
# Port clock
# ----------------------------------------------------------------------------

# The mux output carries the source that the mode selects. The clock is
# combinational, so that its latency never runs through the enable flops.
create_generated_clock -name clk_port -source [get_ports $port_source] \
  -master_clock $port_source -divide_by 1 -combinational \
  [get_pins u_port_clock_mux.u_clock_out/Y]

# Setup 3% of the period
set port_period [get_property [get_clocks $port_source] period]
set_clock_uncertainty -setup [expr {0.03 * $port_period}] [get_clocks clk_port]
set_clock_uncertainty -hold  10                            [get_clocks clk_port]

# ----------------------------------------------------------------------------
# Mux enable flops
# ----------------------------------------------------------------------------

# The enable flops of each source synchronize the rate select and the other
# source's enable, so every path into or out of them is a crossing, also in
# the mode whose port clock comes from the same source. Each is bounded like
# the other crossings, and hold is not checked across it.
set apart_from_fast {clk_core clk_port clk_scan clk_mem_slow}
set apart_from_slow {clk_core clk_port clk_scan clk_mem_fast}

# Into the fast enable flops
set_max_delay 1000 -ignore_clock_latency -from [get_clocks $apart_from_fast] -to [get_clocks clk_mem_fast]
set_false_path -hold                     -from [get_clocks $apart_from_fast] -to [get_clocks clk_mem_fast]

# Out of the fast enable flops
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_mem_fast] -to [get_clocks $apart_from_fast]
set_false_path -hold                     -from [get_clocks clk_mem_fast] -to [get_clocks $apart_from_fast]

# Into the slow enable flops
set_max_delay 1000 -ignore_clock_latency -from [get_clocks $apart_from_slow] -to [get_clocks clk_mem_slow]
set_false_path -hold                     -from [get_clocks $apart_from_slow] -to [get_clocks clk_mem_slow]

# Out of the slow enable flops
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_mem_slow] -to [get_clocks $apart_from_slow]
set_false_path -hold                     -from [get_clocks clk_mem_slow] -to [get_clocks $apart_from_slow]
