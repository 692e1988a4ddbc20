# ============================================================================
# global_route.tcl : global routing and repair on routed estimates
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

load_stage 11_clock_repair
load_scenes 1 {estimate_parasitics -placement}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# A quarter of every layer is held back for the detailed router's vias and
# pin access, which the kit's tight M2 and M3 pitches need.
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

global_route \
  -congestion_report_file $level_dir/12_global_route.congestion.rpt
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------------

# A level may keep some checks from repair, with its reason.
if {[file exists $::env(FLOW_DIR)/$level/repair_scope.tcl]} {
  source $::env(FLOW_DIR)/$level/repair_scope.tcl
}

# Repair of wires that their neighbours may disturb ends here where a level
# turns it off, and later stages keep the setting from the database.
if {!$::env(NOISE_REPAIR)} {
  step noise_repair_off {}
}

# A level may give the setup repair here options of its own.
set route_setup_options {}
if {[file exists $::env(FLOW_DIR)/$level/route_repair.tcl]} {
  source $::env(FLOW_DIR)/$level/route_repair.tcl
}

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$route_setup_options
repair_timing -hold  -hold_margin  $::env(HOLD_MARGIN)
detailed_placement

# A level with regions takes back the cells that repair moved out of them.
if {[file exists $::env(FLOW_DIR)/$level/region_return.tcl]} {
  source $::env(FLOW_DIR)/$level/region_return.tcl
}
check_placement -verbose

# Repair moves cells, so the routes are brought up to date.
global_route -start_incremental
global_route -end_incremental \
  -congestion_report_file $level_dir/12_global_route.congestion.rpt

global_connect
check_supplies

estimate_parasitics -global_routing
set report_base $level_dir/12_global_route
source $::env(FLOW_DIR)/timing_scenes.tcl

save_stage 12_global_route
