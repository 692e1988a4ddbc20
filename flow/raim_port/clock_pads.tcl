# ============================================================================
# clock_pads.tcl : partition insertion delays to the specification's split
# ============================================================================

# Each tree takes its whole share behind its scan mux. No pad stands between
# the memory clock pins and the port-clock mux, because every buffer there
# would narrow one phase of the mux output. The scan clock then reaches the
# port tree later than the core tree, and is padded into the core mux by the
# difference, so that it reaches every scan flop together. All figures at SS.
set core_total 280.0
set port_total 500.0

set_mode fast

set core_mux  u_core_clock_mux.u_clock_out
set port_mux  u_port_clock_mux.u_clock_out

# ----------------------------------------------------------------------------
# Behind the scan muxes
# ----------------------------------------------------------------------------

pad_clock $core_mux/Y [sinks_of clk_core] clk_core fast_ss $core_total core_tree_pad
pad_clock $port_mux/Y [sinks_of clk_port] clk_port fast_ss $port_total port_tree_pad

# ----------------------------------------------------------------------------
# Scan clock to both trees
# ----------------------------------------------------------------------------

set_mode shift
set core_scan [mean_arrival [sinks_of clk_scan] clk_scan shift_ss]
set port_scan [mean_arrival [sinks_of clk_port] clk_port shift_ss]
if {$core_scan < $port_scan} {
  set early_entry u_core_clock_mux.u_scan_select/A
  set early_sinks [sinks_of clk_scan]
  set early_clock clk_scan
  set late $port_scan
} else {
  set early_entry u_port_clock_mux.u_scan_select/A
  set early_sinks [sinks_of clk_port]
  set early_clock clk_port
  set late $core_scan
}

# The chain goes on a net of the mux input alone, which it gets first.
set block [ord::get_db_block]
set stage [$block findInst [get_full_name [get_cells -of_objects [get_pins $early_entry]]]]
$stage setDoNotTouch 0
set driver [insert_buffer -load_pins [get_pins $early_entry] -buffer_cell $::env(CLOCK_PAD_CELL) \
  -buffer_name scan_mux_driver -net_name scan_mux_driver_net]
$stage setDoNotTouch 1
set_dont_touch $driver
detailed_placement
estimate_parasitics -placement
pad_clock [get_full_name $driver]/Y $early_sinks $early_clock shift_ss $late scan_mux_pad
set_mode fast
