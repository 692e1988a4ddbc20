# ============================================================================
# floorplan.tcl : netlist, outline, rows and tracks
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_verilog $level_dir/synth.v
link_design $design
load_constraints

# The level's own script measures the netlist and sets die and core.
source $::env(FLOW_DIR)/$level/outline.tcl

initialize_floorplan \
  -die_area  $die \
  -core_area $core \
  -site      $::env(PLACE_SITE)
source $::env(TRACKS_TCL)

# Hardened blocks that set the outline are placed with it.
if {[file exists $::env(FLOW_DIR)/$level/partitions.tcl]} {
  source $::env(FLOW_DIR)/$level/partitions.tcl
}

save_stage 2_floorplan
