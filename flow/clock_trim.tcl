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
# shortened here by whole pads, at the delay that one pad of it now adds.
proc pad_step {prefix clock scene {fallback 0}} {
  set times {}
  foreach pad [get_cells -quiet ${prefix}_*] {
    lappend times [mean_arrival [get_pins [get_full_name $pad]/A] $clock $scene]
  }
  if {[llength $times] < 2 && $fallback > 0} {
    return $fallback
  }
  if {[llength $times] < 2} {
    fail "chain $prefix has fewer than two pads"
  }
  set times [lsort -real $times]
  return [expr {([lindex $times end] - [lindex $times 0]) / ([llength $times] - 1)}]
}

# Takes one pad out of its chain: its loads go back on its input net.
proc drop_pad {pad} {
  set name    [get_full_name $pad]
  set in_net  [get_nets -of_objects [get_pins $name/A]]
  set out_net [get_nets -of_objects [get_pins $name/Y]]
  set loads [get_pins -of_objects $out_net -filter "direction == input"]
  set kept  {}
  foreach cell [get_cells -quiet -of_objects $loads] {
    if {[string match *_pad_* [get_full_name $cell]]} {
      lappend kept $cell
    }
  }
  unset_dont_touch [concat [list $pad] $kept]
  foreach load $loads {
    set load_name [get_full_name $load]
    disconnect_pin $out_net $load
    connect_pin $in_net $load_name
  }
  delete_instance $name
  delete_net $out_net
  if {[llength $kept] > 0} {
    set_dont_touch $kept
  }
}

# Adds pads in front of a chain's loads, or removes pads of the chain, so that the mean arrival at
# the pins measured comes nearest the target; returns the new arrival that
# the count foretells.
proc trim_clock {driver measured clock scene target prefix step} {
  set now   [mean_arrival $measured $clock $scene]
  set count [expr {round(($target - $now) / $step)}]
  set pads  [get_cells -quiet ${prefix}_*]
  if {$count < 0 && -$count > [llength $pads]} {
    set count [expr {-[llength $pads]}]
  }
  # A load that is itself a kept pad is freed while the new pads go in.
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins $driver]] -filter "direction == input"]
  set kept  {}
  foreach cell [get_cells -quiet -of_objects $loads] {
    if {[string match *_pad_* [get_full_name $cell]]} {
      lappend kept $cell
    }
  }
  if {[llength $kept] > 0} {
    unset_dont_touch $kept
  }
  for {set index 0} {$index < $count} {incr index} {
    set name ${prefix}_trim[expr {$index + 1}]
    set pad  [insert_buffer -load_pins $loads -load_pins_on_diff_nets -buffer_cell $::env(CLOCK_PAD_CELL) \
      -buffer_name $name -net_name ${name}_net]
    set_dont_touch $pad
  }
  if {[llength $kept] > 0} {
    set_dont_touch $kept
  }
  for {set index 0} {$index < -$count} {incr index} {
    drop_pad [lindex $pads $index]
  }
  set foretold [expr {$now + $count * $step}]
  puts [format "Trim %-40s %+3d pads of %.1f ps, %s from %.1f to %.1f ps (target %.1f)" \
    $driver $count $step $clock $now $foretold $target]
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
