# ============================================================================
# clock_pads.tcl : partition insertion delays to the specification's split
# ============================================================================

# The core clock's share is met behind its scan mux, and the port clock's
# tree takes the same delay behind its own, so that clk_scan sees one delay
# to every scan flop. The port clock's larger share lies ahead of its scan
# mux, after the glitch-free stage. All figures at SS.
set core_total 280.0
set port_total 500.0

set_mode fast

set core_mux  u_core_clock_mux.u_clock_out
set port_mux  u_port_clock_mux.u_clock_out
set core_sinks [sinks_of clk_core]
set port_sinks [sinks_of clk_port]

# ----------------------------------------------------------------------------
# Behind the scan muxes
# ----------------------------------------------------------------------------

set core_now [pad_clock $core_mux/Y $core_sinks clk_core fast_ss $core_total core_tree_pad]
set behind_mux [expr {$core_now - [mean_arrival [get_pins $core_mux/Y] clk_core fast_ss]}]

set mux_arrival [mean_arrival [get_pins $port_mux/Y] clk_port fast_ss]
pad_clock $port_mux/Y $port_sinks clk_port fast_ss [expr {$mux_arrival + $behind_mux}] port_tree_pad

# ----------------------------------------------------------------------------
# Ahead of the port's scan mux
# ----------------------------------------------------------------------------

pad_clock u_port_clock_mux.u_rate_or/Y $port_sinks clk_port fast_ss $port_total port_rate_pad

puts [format "Behind each scan mux at SS: %.1f ps" $behind_mux]

# ----------------------------------------------------------------------------
# Scan clock to both muxes
# ----------------------------------------------------------------------------

set_mode shift
set core_scan [mean_arrival [get_pins $core_mux/B1] clk_scan shift_ss]
set port_scan [mean_arrival [get_pins $port_mux/B1] clk_scan shift_ss]
if {$core_scan < $port_scan} {
  set early $core_mux/B1
  set late  $port_scan
} else {
  set early $port_mux/B1
  set late  $core_scan
}
set driver [get_full_name [get_pins -of_objects [get_nets -of_objects [get_pins $early]] -filter "direction == output"]]
if {[llength [get_pins -of_objects [get_nets -of_objects [get_pins $early]]]] == 2} {
  pad_clock $driver [get_pins $early] clk_scan shift_ss $late scan_mux_pad
}
set_mode fast
