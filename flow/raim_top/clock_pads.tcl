# ============================================================================
# clock_pads.tcl : equal clock arrival at the four partitions
# ============================================================================

# One hardened view serves all four partitions, so each partition's clock
# pins are given a driver of their own and padded to the arrival that makes
# the flat insertion delay the specification's. The top's own registers
# take the same total, and in shift the scan clock reaches every register
# of both levels together. All figures at SS.
source $::env(PARTITION_SHARES)

set core_total 595.0
set port_total 714.0

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------

# Scene in which each pin is measured
set pin_scene(clk_core)     fast_ss
set pin_scene(clk_mem_fast) fast_ss
set pin_scene(clk_mem_slow) slow_ss
set pin_scene(clk_scan)     shift_ss

set pin_target(clk_core)     [expr {$core_total - $partition_share(clk_core)}]
set pin_target(clk_mem_fast) [expr {$port_total - $partition_share(clk_mem_fast)}]
set pin_target(clk_mem_slow) [expr {$port_total - $partition_share(clk_mem_slow)}]

# Each clock gets a trunk driver beside its pin, and each partition pin a
# driver beside it. The long wires between them are repeated like any long
# clock wire.
set block [ord::get_db_block]
proc place_beside {name x y} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
}

proc pin_centre {bterm_or_iterm} {
  set box [$bterm_or_iterm getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
proc inside_core {x y} {
  lassign $::core_box x0 y0 x1 y1
  list [expr {min(max($x, $x0 + 2.0), $x1 - 2.0)}] [expr {min(max($y, $y0 + 1.0), $y1 - 1.0)}]
}

# A route of inverter pairs is repeated by inverter pairs too, evenly, so
# that no wire between two of its stages is longer than trunk_segment. The
# first inverter of each driver pair then takes an edge as sharp as the
# nearest partitions' do. A long wire's slow edge would otherwise reach it
# (some 50 ps of wire ahead of the two outer partitions' drivers in
# release 1.3), and an inverter turns a slow input edge into an unequal
# delay of its two output edges, which shortens one phase of the clock.
# The repeaters of a pair cancel each other's inequality, and no buffer of
# repair_clock_nets is needed on the route. The inner partitions' drivers
# sit some 70 um from the trunk driver, the outer ones some 206 um.
set trunk_segment 75.0
proc repeat_route {trunk load prefix} {
  set block [ord::get_db_block]
  lassign [[$block findInst $trunk] getLocation] x0 y0
  lassign [[$block findInst [lindex [split $load /] 0]] getLocation] x1 y1
  set length [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  set count [expr {int(ceil($length / $::trunk_segment)) - 1}]
  if {$count % 2} {
    incr count
  }
  set net ${trunk}_net
  for {set i 1} {$i <= $count} {incr i} {
    set repeater ${prefix}_$i
    make_instance $repeater $::env(CLOCK_PAD_INVERTER)
    make_net ${repeater}_net
    connect_pin $net $repeater/A
    connect_pin ${repeater}_net $repeater/Y
    set fraction [expr {double($i) / ($count + 1)}]
    place_beside $repeater [microns [expr {round($x0 + ($x1 - $x0) * $fraction)}]] [microns [expr {round($y0 + ($y1 - $y0) * $fraction)}]]
    set net ${repeater}_net
  }
  connect_pin $net $load
  puts [format "Route %s: %.0f um, %d repeaters" $prefix $length $count]
}

foreach clock $partition_clocks {
  set trunk ${clock}_partition_trunk
  make_instance $trunk $::env(CLOCK_ROOT)
  make_net ${trunk}_net
  connect_pin $clock $trunk/A
  connect_pin ${trunk}_net $trunk/Y
  lassign [pin_centre [$block findBTerm $clock]] x y
  place_beside $trunk {*}[inside_core $x $y]

  foreach partition $::env(PARTITIONS) {
    # On a route padded with inverter pairs the driver is one pair of the
    # pads' inverter too, since a buffer there would narrow the high phase.
    set driver ${partition}_${clock}_driver
    if {[pad_unit ${partition}_${clock}_pad] eq "pair"} {
      make_instance ${driver}_input $::env(CLOCK_PAD_INVERTER)
      make_instance $driver $::env(CLOCK_PAD_INVERTER)
      make_net ${driver}_input_net
      connect_pin ${driver}_input_net ${driver}_input/Y
      connect_pin ${driver}_input_net $driver/A
    } else {
      make_instance $driver $::env(CLOCK_ROOT)
      connect_pin ${trunk}_net $driver/A
    }
    make_net ${driver}_net
    connect_pin ${driver}_net $driver/Y
    connect_pin ${driver}_net $partition/$clock
    set iterm [[$block findInst $partition] findITerm $clock]
    lassign [pin_centre $iterm] x y
    set partition_box [[$block findInst $partition] getBBox]
    if {$y > [microns [expr {([$partition_box yMin] + [$partition_box yMax]) / 2}]]} {
      set y [expr {$y + 3.0}]
    } else {
      set y [expr {$y - 3.0}]
    }
    place_beside $driver {*}[inside_core $x $y]
    if {[llength [get_cells -quiet ${driver}_input]] > 0} {
      place_beside ${driver}_input {*}[inside_core $x $y]
      repeat_route $trunk ${driver}_input/A ${clock}_trunk_${partition}
    }
  }
}
detailed_placement
repair_clock_nets
detailed_placement

# The trunks are held as built. Repair would otherwise buffer them again as
# data nets, with cells of any drive, and unbalance the four arrivals.
proc trunk_cells {net} {
  set found {}
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[string match *_driver* [get_full_name $cell]] || [get_property $cell is_macro]} {
      continue
    }
    lappend found $cell
    set found [concat $found [trunk_cells [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]]
  }
  return $found
}
foreach clock $partition_clocks {
  set trunk_net [get_nets ${clock}_partition_trunk_net]
  set repeaters [trunk_cells $trunk_net]
  set_dont_touch [get_cells ${clock}_partition_trunk]
  set_dont_touch $trunk_net
  foreach repeater $repeaters {
    set_dont_touch $repeater
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $repeater -filter "direction == output"]]
  }
  foreach partition $::env(PARTITIONS) {
    set_dont_touch [get_cells ${partition}_${clock}_driver*]
  }
  puts "Trunk of $clock: [llength $repeaters] repeaters held"
}
estimate_parasitics -placement

# Every clock reaches the four partitions together: at the arrival that
# gives the flat insertion target, or as late as it reaches the farthest
# partition where that is later. The scan clock has no insertion target.
set pin_target(clk_scan) 0.0
foreach clock {clk_core clk_mem_fast clk_mem_slow clk_scan} {
  set_mode [lindex [split $pin_scene($clock) _] 0]
  foreach partition $::env(PARTITIONS) {
    set arrival [mean_arrival [get_pins $partition/$clock] $clock $pin_scene($clock)]
    set pin_target($clock) [expr {max($pin_target($clock), $arrival)}]
  }
  puts [format "Partition pins of %-14s at %.1f ps" $clock $pin_target($clock)]
}

foreach clock {clk_core clk_mem_fast clk_mem_slow clk_scan} {
  set_mode [lindex [split $pin_scene($clock) _] 0]
  foreach partition $::env(PARTITIONS) {
    set pin [get_pins $partition/$clock]
    set driver [get_full_name [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    pad_clock $driver [list $pin] $clock $pin_scene($clock) $pin_target($clock) ${partition}_${clock}_pad
  }
}

# ----------------------------------------------------------------------------
# The top's own registers
# ----------------------------------------------------------------------------

set mux        u_core_clock_mux.u_clock_out
set core_entry u_core_clock_mux.u_core_select/A
set scan_entry u_core_clock_mux.u_scan_select/A
set_mode fast
set sinks [sinks_of clk_core]

# Behind the scan mux, the same delay as the partitions' own trees
set behind_target [expr {$partition_share(clk_core) - $partition_ahead(clk_core)}]
set mux_arrival [mean_arrival [get_pins $mux/Y] clk_core fast_ss]
pad_clock $mux/Y $sinks clk_core fast_ss [expr {$mux_arrival + $behind_target}] top_tree_pad

# Ahead of the mux, the rest of the core clock's total
# The mux stage is held, and is freed while its input net changes.
foreach {input entry} [list core $core_entry scan $scan_entry] {
  set stage [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [get_pins $entry]]]]
  $stage setDoNotTouch 0
  set driver [insert_buffer -load_pins [get_pins $entry] -buffer_cell $::env(CLOCK_ROOT) \
    -buffer_name top_mux_${input}_driver -net_name top_mux_${input}_net]
  $stage setDoNotTouch 1
  set_dont_touch $driver
}
detailed_placement
estimate_parasitics -placement

proc driver_of {pin} {
  get_full_name [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
}
pad_clock [driver_of $core_entry] $sinks clk_core fast_ss $core_total top_core_pad

# In shift, as late as the partitions' scan flops
set_mode shift
set scan_sinks [sinks_of clk_scan]
pad_clock [driver_of $scan_entry] $scan_sinks clk_scan shift_ss \
  [expr {$pin_target(clk_scan) + $partition_share(clk_scan)}] top_scan_pad
set_mode fast
