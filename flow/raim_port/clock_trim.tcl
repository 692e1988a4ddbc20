# ============================================================================
# clock_trim.tcl : partition clock shares on the routed trees
# ============================================================================

# The same split as at the tree, on the extracted wires: the core clock's
# share behind its scan mux, the same delay behind the port's scan mux, and
# the rest of the port clock's share ahead of it.
set core_total 280.0
set port_total 500.0

set_mode fast
set core_mux   u_core_clock_mux.u_clock_out
set port_mux   u_port_clock_mux.u_clock_out
set core_sinks [sinks_of clk_core]
set port_sinks [sinks_of clk_port]

set step [pad_step core_tree_pad clk_core fast_ss]
set core_now [trim_clock $core_mux/Y $core_sinks clk_core fast_ss $core_total core_tree_pad $step]
set behind_mux [expr {$core_now - [mean_arrival [get_pins $core_mux/Y] clk_core fast_ss]}]

set port_mux_arrival [mean_arrival [get_pins $port_mux/Y] clk_port fast_ss]
set port_now [mean_arrival $port_sinks clk_port fast_ss]
set step [pad_step port_tree_pad clk_port fast_ss]
set port_now [trim_clock $port_mux/Y $port_sinks clk_port fast_ss \
  [expr {$port_mux_arrival + $behind_mux}] port_tree_pad $step]

# The chain ahead of the mux is measured through the pads just counted.
set step [pad_step port_rate_pad clk_mem_fast fast_ss]
set shortfall [expr {$port_total - $port_now}]
set ahead_now [mean_arrival [get_pins $port_mux/A1] clk_mem_fast fast_ss]
trim_clock u_port_clock_mux.u_rate_or/Y [get_pins $port_mux/A1] clk_mem_fast fast_ss \
  [expr {$ahead_now + $shortfall}] port_rate_pad $step
