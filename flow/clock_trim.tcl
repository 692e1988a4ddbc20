# ============================================================================
# clock_trim.tcl : insertion delays trimmed on the routed clocks
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

load_stage 13_detail_route
load_scenes 1 extract

set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Pad counts from the extracted clocks
# ----------------------------------------------------------------------------

# The tree's pads were counted on placement estimates, which read the clock
# some 13% slower than the extracted wires. Each chain is lengthened or
# shortened here by whole units, at the delay that one unit of it now adds,
# read from the chain's input to its output.
proc pad_step {prefix clock scene {fallback 0}} {
  set pads  [get_cells -quiet ${prefix}_*]
  set units [expr {[pad_unit $prefix] eq "pair" ? [llength $pads] / 2 : [llength $pads]}]
  set times {}
  foreach pad $pads {
    foreach pin {A Y} {
      set time [rising_arrival [get_pins [get_full_name $pad]/$pin] $clock $scene]
      if {$time ne ""} {
        lappend times $time
      }
    }
  }
  if {$units < 1 && $fallback > 0} {
    return $fallback
  }
  if {$units < 1 || [llength $times] < 2} {
    fail "chain $prefix has no pad to measure"
  }
  set times [lsort -real $times]
  return [expr {([lindex $times end] - [lindex $times 0]) / $units}]
}

# Takes one pad out of its chain: its loads go back on its input net. Held
# loads (pads, clock mux stages) are freed while they move.
proc drop_pad {pad} {
  set block   [ord::get_db_block]
  set name    [get_full_name $pad]
  set in_net  [get_nets -of_objects [get_pins $name/A]]
  set out_net [get_nets -of_objects [get_pins $name/Y]]
  set loads [get_pins -of_objects $out_net -filter "direction == input"]
  set held  {}
  foreach cell [get_cells -quiet -of_objects $loads] {
    set inst [$block findInst [get_full_name $cell]]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  [$block findInst $name] setDoNotTouch 0
  foreach load $loads {
    set load_name [get_full_name $load]
    disconnect_pin $out_net $load
    connect_pin $in_net $load_name
  }
  delete_instance $name
  delete_net $out_net
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}

# Adds units in front of a chain's loads, or removes units of the chain, so
# that the mean arrival at the pins measured comes nearest the target;
# returns the new arrival that the count foretells.
proc trim_clock {driver measured clock scene target prefix step} {
  set unit  [pad_unit $prefix]
  set size  [expr {$unit eq "pair" ? 2 : 1}]
  set now   [mean_arrival $measured $clock $scene]
  set count [expr {round(($target - $now) / $step)}]
  set pads  [get_cells -quiet ${prefix}_*]
  set units [expr {[llength $pads] / $size}]
  if {$count < 0 && -$count > $units} {
    set count [expr {-$units}]
  }
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins $driver]] -filter "direction == input"]
  for {set index 0} {$index < $count} {incr index} {
    insert_pad $loads ${prefix}_trim[expr {$index + 1}] $unit
  }
  for {set index 0} {$index < -$size * $count} {incr index} {
    drop_pad [lindex $pads $index]
  }
  set foretold [expr {$now + $count * $step}]
  puts [format "Trim %-40s %+3d %ss of %.1f ps, %s from %.1f to %.1f ps (target %.1f)" \
    $driver $count $unit $step $clock $now $foretold $target]
  return $foretold
}

global_route -start_incremental
source $::env(FLOW_DIR)/$level/clock_trim.tcl
detailed_placement
check_placement -verbose
global_route -end_incremental

detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
  -output_drc           $level_dir/14_clock_trim.drc.rpt
step route_checks {
  check_placement -verbose
}
global_connect
check_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract
set report_base $level_dir/14_clock_trim
source $::env(FLOW_DIR)/timing_scenes.tcl
if {[file exists $::env(FLOW_DIR)/$level/clock_shares.tcl]} {
  source $::env(FLOW_DIR)/$level/clock_shares.tcl
}

save_stage 14_clock_trim
