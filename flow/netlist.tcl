# ============================================================================
# netlist.tcl : netlists of the stitched design
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

load_stage 8_scan_stitch
write_verilog $level_dir/8_scan_stitch.v

# The functional copy drops the scan outputs, which the RTL drives low until
# the chains are stitched. Their routes are held, and let go here first.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match "$::env(SCAN_OUT_PORT)\\\[*" [$bterm getName]]} {
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $level_dir/8_scan_stitch_functional.v
