# ============================================================================
# power.tcl : taps and power grid
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

load_stage 4_macros
load_constraints

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# The halo cuts every row in the channels and gaps between macros, which are
# too short to hold a tap of their own.
tapcell \
  -distance       $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master  $::env(TAP_CELL) \
  -halo_width_x   [lindex $::env(MACRO_HALO) 0] \
  -halo_width_y   [lindex $::env(MACRO_HALO) 1]

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $::env(FLOW_DIR)/$level/grid.tcl
pdngen

check_supplies

save_stage 5_power
