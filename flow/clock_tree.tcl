# ============================================================================
# clock_tree.tcl : clock trees and insertion-delay padding
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

load_stage 9_place_detail
load_scenes 0
release_regions

set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# A level may take some clock pins out of the trees first, to clock them by
# routes of its own after the trees are built.
if {[file exists $::env(FLOW_DIR)/$level/clock_plan.tcl]} {
  source $::env(FLOW_DIR)/$level/clock_plan.tcl
}

# One tree behind each clock mux serves every mode. Its buffers are balanced
# at SS and must also meet hold at FF. Clock nets keep the default rule: a
# wide root wire cannot enter the clock pins at the die's edge.
step clock_tree {
  clock_tree_synthesis \
    -buf_list $::env(CLOCK_BUFFERS) \
    -root_buf $::env(CLOCK_ROOT) \
    -apply_ndr none \
    -sink_clustering_enable
  repair_clock_nets
}
set ::clock_tree_built 1
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------

# Pads the net driven by a pin, one unit at a time, until the mean arrival
# at the pins measured reaches the target. Each pad goes in front of the
# net's loads, so a driver that is kept from repair stays as it is.
proc pad_clock {driver measured clock scene target prefix} {
  set unit  [pad_unit $prefix]
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins $driver]] -filter "direction == input"]
  set count 0
  set now   [mean_arrival $measured $clock $scene]
  set step  0.0
  while {$target - $now > $step / 2} {
    insert_pad $loads ${prefix}_[incr count] $unit
    detailed_placement
    estimate_parasitics -placement
    set before $now
    set now  [mean_arrival $measured $clock $scene]
    set step [expr {$now - $before}]
    if {$step <= 0} {
      fail "padding $driver adds no delay"
    }
  }
  puts [format "Pad %-40s %3d %ss, %s at %.1f ps (target %.1f)" $driver $count $unit $clock $now $target]
  return $now
}

source $::env(FLOW_DIR)/$level/clock_pads.tcl

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_clock_latency -digits 1 > $level_dir/10_clock_tree.latency.txt
report_clock_skew -digits 1 >> $level_dir/10_clock_tree.latency.txt

save_stage 10_clock_tree
