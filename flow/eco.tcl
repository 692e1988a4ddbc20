# ============================================================================
# eco.tcl : timing repair on the routed design
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

load_stage 14_clock_trim
load_scenes 1 extract

set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------

# A level may keep some checks from repair, with its reason.
if {[file exists $::env(FLOW_DIR)/$level/repair_scope.tcl]} {
  source $::env(FLOW_DIR)/$level/repair_scope.tcl
}

# A round repairs setup and hold on the extracted wires, places the changed
# cells, and routes again only the nets that the changes touched.
step routed_repair {
  global_route -start_incremental
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  repair_timing -hold  -hold_margin  $::env(HOLD_MARGIN)
  detailed_placement
  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
    -output_drc           $level_dir/15_eco.drc.rpt
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract
set report_base $level_dir/15_eco
source $::env(FLOW_DIR)/timing_scenes.tcl

save_stage 15_eco
