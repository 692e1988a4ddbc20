# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

load_stage 6_scan_swap
load_constraints

set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

global_placement \
  -timing_driven \
  -routability_driven \
  -density $::env(PLACE_DENSITY)

# Timing-driven placement adds buffers, which join the supplies here.
global_connect
check_macros
check_supplies 0

save_stage 7_place_global
