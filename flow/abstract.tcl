# ============================================================================
# abstract.tcl : LEF abstract of the routed partition
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

load_stage final

# Every layer that the partition uses is closed over its whole outline, so
# the top routes over it only above its top routing layer.
write_abstract_lef -bloat_occupied_layers $level_dir/$design.lef
