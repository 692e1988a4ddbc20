# ============================================================================
# views.tcl : timing view of the routed partition at one corner
# ============================================================================

# Each corner runs in a session of its own with only that corner's cells
# loaded, so that no view takes another corner's delays.
source $::env(FLOW_DIR)/setup.tcl

load_stage final

# The view's own constraints have clocks only, and no driving cells that
# would count into every arc. One view serves all three modes.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC_FILE)
source $::env(RC_TCL)
read_spef $level_dir/final.spef

set corner $::env(VIEW_CORNER)
write_timing_model -library_name ${design}_$corner $level_dir/$design.$corner.lib
