# ============================================================================
# clock_shares.tcl : partition clock latencies for the top's balancing
# ============================================================================

# Mean latency from each clock pin to the registers that it clocks, on the
# extracted wires at SS, in the mode in which the pin clocks them.
proc share {mode clock} {
  set_mode $mode
  return [mean_arrival [sinks_of $clock 1] $clock ${mode}_ss]
}

set shares [open $level_dir/clock_shares.tcl w]
puts $shares "# Written by the partition's finish stage from its extracted layout"
puts $shares [format "set partition_share(clk_core)     %.1f" [share fast clk_core]]
puts $shares [format "set partition_share(clk_mem_fast) %.1f" [share fast clk_port]]
puts $shares [format "set partition_share(clk_mem_slow) %.1f" [share slow clk_port]]
puts $shares [format "set partition_share(clk_scan)     %.1f" [share shift clk_scan]]
set_mode fast
puts $shares [format "set partition_ahead(clk_core)     %.1f" \
  [mean_arrival [get_pins u_core_clock_mux.u_clock_out/Y] clk_core fast_ss]]
close $shares
set_mode fast
