# ============================================================================
# abstract.tcl : LEF abstract of a routed level
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

load_stage final

# Every layer that the level uses is closed over its whole outline, so the
# level above routes over it only above its top routing layer.
write_abstract_lef -bloat_occupied_layers $level_dir/$design.lef
