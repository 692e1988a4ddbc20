# ============================================================================
# clock_shares.tcl : partition clock latencies for the top's balancing
# ============================================================================

# Mean latency from each clock pin to the registers that it clocks, on the
# extracted wires at SS, in the mode in which the pin clocks them. It counts
# from the first cells behind the pin: the arrival there holds the pin's
# driving cell of the partition's own constraints, which at the top is the
# top's route, already in the pin's arrival.
proc entry_arrival {mode port} {
  set loads [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"]
  return [mean_arrival $loads $port ${mode}_ss]
}

proc share {mode clock port} {
  set_mode $mode
  return [expr {[mean_arrival [sinks_of $clock 1] $clock ${mode}_ss] - [entry_arrival $mode $port]}]
}

set shares [open $level_dir/clock_shares.tcl w]
puts $shares "# Written by the partition's finish stage from its extracted layout"
puts $shares [format "set partition_share(clk_core)     %.1f" [share fast clk_core clk_core]]
puts $shares [format "set partition_share(clk_mem_fast) %.1f" [share fast clk_port clk_mem_fast]]
puts $shares [format "set partition_share(clk_mem_slow) %.1f" [share slow clk_port clk_mem_slow]]
puts $shares [format "set partition_share(clk_scan)     %.1f" [share shift clk_scan clk_scan]]

# The early and late shares of the port clock, which the top's link budgets
# use in place of the 5% derates alone, because the timer spreads the two
# further apart through the trees' many stages.
proc share_edges {mode clock port} {
  set_mode $mode
  set loads [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"]
  lassign [mean_arrival_edges [sinks_of $clock 1] $clock ${mode}_ss] sink_early sink_late
  lassign [mean_arrival_edges $loads $port ${mode}_ss] entry_early entry_late
  list [expr {$sink_early - $entry_early}] [expr {$sink_late - $entry_late}]
}
foreach {mode port} {fast clk_mem_fast slow clk_mem_slow} {
  lassign [share_edges $mode clk_port $port] early late
  puts $shares [format "set partition_share_early(%s) %.1f" $port $early]
  puts $shares [format "set partition_share_late(%s)  %.1f" $port $late]
}
set_mode fast
puts $shares [format "set partition_ahead(clk_core)     %.1f" \
  [expr {[mean_arrival [get_pins u_core_clock_mux.u_clock_out/Y] clk_core fast_ss] - [entry_arrival fast clk_core]}]]
close $shares
set_mode fast
