# ============================================================================
# synth.tcl : synthesis of one level to ASAP7 cells
# ============================================================================

set top     $::env(DESIGN)
set out_dir $::env(LEVEL_DIR)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Macro views come last, because the first library sets the time unit.
read_liberty {*}$::env(SYNTH_LIBS)
set_dont_use $::env(DONT_USE_CELLS)
read_lef $::env(TECH_LEF) {*}$::env(CELL_LEFS)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

foreach dir $::env(RTL_INCLUDE) {
  read_rtl -include $dir
}
foreach module $::env(BLACKBOXES) {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}$::env(RTL_FILES)

# Registers pair by name with the RTL, and constant or twin registers stay,
# so that the equivalence check and the sign-off RTL check can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Constraints and build
# ----------------------------------------------------------------------------

read_sdc -read_dir $::env(SDC_READ_DIR) $::env(SDC_FILE)

file delete -force $out_dir/synth_stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/synth_stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_netlist $out_dir/synth.v
write_register_record $out_dir/synth_registers.tsv
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
