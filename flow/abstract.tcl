# ============================================================================
# abstract.tcl : LEF abstract and slow timing view of the placed partition
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

load_stage 9_place_detail

# Every layer that the partition uses is closed over its whole outline, so
# the top routes over it only above its top routing layer.
write_abstract_lef -bloat_occupied_layers $level_dir/$design.lef

# The view comes from placement with ideal clocks, so the top can time paths
# into and out of the partition before its tree and routes exist. Its own
# constraints have clocks only, and no driving cells that would count into
# every arc.
read_sdc $::env(VIEW_SDC_FILE)
source $::env(RC_TCL)
estimate_parasitics -placement
write_timing_model -library_name ${design}_placed $level_dir/$design.placed.lib
