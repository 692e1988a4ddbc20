# ============================================================================
# netlist.tcl : netlists of the stitched design
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

load_stage 8_scan_stitch
write_verilog $level_dir/8_scan_stitch.v

# The functional copy drops the scan outputs, which the RTL leaves tied low.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match "$::env(SCAN_OUT_PORT)\\\[*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $level_dir/8_scan_stitch_functional.v
