# ============================================================================
# raim_top.flat.sdc : partition crossings when the block is timed flat
# ============================================================================

# The top's constraints see each partition through its timing view, which
# holds no path inside it. Timed flat, the partitions' own crossings appear
# in the top's clock names, where the port clock is the memory clock that
# the mode selects. They are bounded here as the partition bounds them.

set memory_clocks [get_clocks {clk_mem_fast clk_mem_slow}]

# ----------------------------------------------------------------------------
# Core and link
# ----------------------------------------------------------------------------

# No register of the top's own runs on a memory clock, so every path
# between the core clock and a memory clock lies in a partition.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to $memory_clocks
set_false_path -hold                     -from [get_clocks clk_core] -to $memory_clocks

set_max_delay 1000 -ignore_clock_latency -from $memory_clocks -to [get_clocks clk_core]
set_false_path -hold                     -from $memory_clocks -to [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Mux enable flops
# ----------------------------------------------------------------------------

# The first enable flop of each source samples the rate select and the other
# source's enable. Flat, the rate select launches on the same memory clock
# that the flop samples on its falling edge, which would time as a half
# cycle. It is a crossing, bounded like the others. The bound names its
# launching clocks, so that the resets, which reach these flops too, keep
# the top's own bound in the functional modes and stay untimed in shift,
# where the tester holds them still.
set enable_inputs [get_pins {u_port*/u_port_clock_mux.u_fast_sync/D u_port*/u_port_clock_mux.u_slow_sync/D}]

set_max_delay 1000 -ignore_clock_latency -from $memory_clocks -to $enable_inputs
set_false_path -hold                     -from $memory_clocks -to $enable_inputs
