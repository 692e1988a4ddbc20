# ============================================================================
# scan_swap.tcl : plain flops replaced by their scan twins
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

load_stage 5_power

set database [ord::get_db]
set block    [ord::get_db_block]
set scan_en  [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The twin keeps the flop's name and its D, CLK and QN nets. SE joins the
# scan enable at once, and SI stays open until the chains are stitched by
# location after global placement.
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  if {[scan_excluded $name]} {
    lappend kept $name
    continue
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$database findMaster $twin] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en
  incr swapped
}

global_connect

puts "Scan: $swapped flops swapped, [llength $kept] kept off the chains"
foreach name [lsort $kept] {
  puts "  kept $name"
}
if {$swapped == 0} {
  fail "no flop was swapped for a scan flop"
}

# The new SE pins join the timing graph only once the constraints are read
# on the changed netlist.
load_constraints
check_supplies

save_stage 6_scan_swap
