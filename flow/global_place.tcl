# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

load_stage 6_scan_swap
load_constraints

set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# The unit of every cell, where the level records it
set unit_script $::env(FLOW_DIR)/$level/units.tcl
if {[file exists $unit_script]} {
  source $unit_script
}

# Regions that hold units, where the level has them
set region_script $::env(FLOW_DIR)/$level/regions.tcl
if {[file exists $region_script]} {
  source $region_script
}

global_placement \
  -timing_driven \
  -routability_driven \
  -density $::env(PLACE_DENSITY) \
  -keep_resize_below_overflow $::env(PLACE_KEEP_RESIZE)

# Timing-driven placement adds buffers, which join the supplies here.
global_connect
check_macros
check_supplies 0

save_stage 7_place_global
