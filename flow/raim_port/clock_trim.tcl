# ============================================================================
# clock_trim.tcl : partition clock shares on the routed trees
# ============================================================================

# The same split as at the tree, on the extracted wires: each tree's share
# behind its scan mux, and the scan clock into the earlier tree padded to
# the later one.
set core_total 280.0
set port_total 500.0

set_mode fast
set core_mux u_core_clock_mux.u_clock_out
set port_mux u_port_clock_mux.u_clock_out

set step [pad_step core_tree_pad clk_core fast_ss]
trim_clock $core_mux/Y [sinks_of clk_core] clk_core fast_ss $core_total core_tree_pad $step

set step [pad_step port_tree_pad clk_port fast_ss]
trim_clock $port_mux/Y [sinks_of clk_port] clk_port fast_ss $port_total port_tree_pad $step

# The scan pads were counted on the trees before their trim. They stand on
# the mux input that the tree stage found earlier.
set_mode shift
set driver [get_full_name [get_cells scan_mux_driver*]]
set core_entry_driver [get_cells -of_objects [get_pins -of_objects \
  [get_nets -of_objects [get_pins u_core_clock_mux.u_scan_select/A]] -filter "direction == output"]]
if {[string match scan_mux_* [get_full_name $core_entry_driver]]} {
  set early_sinks [sinks_of clk_scan]
  set early_clock clk_scan
  set late [mean_arrival [sinks_of clk_port] clk_port shift_ss]
} else {
  set early_sinks [sinks_of clk_port]
  set early_clock clk_port
  set late [mean_arrival [sinks_of clk_scan] clk_scan shift_ss]
}
set step [pad_step scan_mux_pad $early_clock shift_ss 24.0]
trim_clock $driver/Y $early_sinks $early_clock shift_ss $late scan_mux_pad $step
set_mode fast
