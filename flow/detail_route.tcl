# ============================================================================
# detail_route.tcl : detailed routing and antenna check
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

load_stage 12_global_route

set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
  -output_drc           $level_dir/13_detail_route.drc.rpt \
  -droute_end_iter      64

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set antennas [check_antennas -report_file $level_dir/13_detail_route.antenna.rpt]
puts "Antenna violations after routing: $antennas"

step route_checks {
  check_placement -verbose
}

save_stage 13_detail_route
