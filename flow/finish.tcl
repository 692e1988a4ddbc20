# ============================================================================
# finish.tcl : fillers, extraction and the final views
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

load_stage 17_output_eco
load_scenes 1 extract

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------

# Decaps first, then plain fillers for the gaps that remain
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supplies

# ----------------------------------------------------------------------------
# Parasitics and reports
# ----------------------------------------------------------------------------

extract
write_spef $level_dir/final.spef

set report_base $level_dir/final
source $::env(FLOW_DIR)/timing_scenes.tcl
source $::env(FLOW_DIR)/area_report.tcl

source $::env(FLOW_DIR)/scan_tree.tcl
if {[check_enable_slew] > 0} {
  fail "the scan enable or scan mode tree breaks the slew limit"
}

# A partition records its clock shares, to which the top balances its routes.
if {[file exists $::env(FLOW_DIR)/$level/clock_shares.tcl]} {
  source $::env(FLOW_DIR)/$level/clock_shares.tcl
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_db      $level_dir/final.odb
write_def     $level_dir/final.def
write_verilog $level_dir/final.v
write_verilog -include_pwr_gnd -remove_cells $::env(PHYSICAL_ONLY_CELLS) $level_dir/final.pg.v
