# ============================================================================
# clock_repair.tcl : setup and hold repair behind the clock trees
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

load_stage 10_clock_tree
load_scenes 1 {estimate_parasitics -placement}

set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair in every mode at SS and FF
# ----------------------------------------------------------------------------

# A level may keep some checks from repair, with its reason.
if {[file exists $::env(FLOW_DIR)/$level/repair_scope.tcl]} {
  source $::env(FLOW_DIR)/$level/repair_scope.tcl
}

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold  -hold_margin  $::env(HOLD_MARGIN)

detailed_placement
check_placement -verbose
global_connect
check_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report_base $level_dir/11_clock_repair
source $::env(FLOW_DIR)/timing_scenes.tcl

save_stage 11_clock_repair
