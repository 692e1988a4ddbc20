# ============================================================================
# macros.tcl : hardened blocks and SRAMs
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

load_stage 3_pins
load_constraints

if {[file exists $::env(FLOW_DIR)/$level/macros.tcl]} {
  source $::env(FLOW_DIR)/$level/macros.tcl
}
check_macros

save_stage 4_macros
