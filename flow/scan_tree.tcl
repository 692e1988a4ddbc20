# ============================================================================
# scan_tree.tcl : scan enable and scan mode buffer trees
# ============================================================================

# Both ports are constant under case analysis in every mode, so timing
# repair never sees their nets. scan_en still switches between shift and
# capture on the tester, and scan_mode between test and function. Each
# gets a tree built here by location, level by level: the loads are cut
# into strips by x and runs by y, and every run of SCAN_TREE_FANOUT pins
# gets one buffer at its centre.

# A hardened block's pin gets a buffer of its own beside it. In a run of
# registers its buffer stood at their centre, in another region 61 um from
# the pin, and broke the slew limit there (run top-25).
proc cluster_by_location {pins fanout} {
  set located {}
  set clusters {}
  foreach pin $pins {
    lassign [pin_location $pin] x y
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} {
      lappend clusters [list [list $x $y $pin]]
    } else {
      lappend located [list $x $y $pin]
    }
  }
  set strips [expr {max(1, int(ceil(sqrt(double([llength $located]) / $fanout))))}]
  set per_strip [expr {int(ceil(double([llength $located]) / $strips))}]
  set by_x [lsort -real -index 0 $located]

  for {set strip 0} {$strip < $strips} {incr strip} {
    set members [lrange $by_x [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]
    set by_y [lsort -real -index 1 $members]
    for {set first 0} {$first < [llength $by_y]} {incr first $fanout} {
      lappend clusters [lrange $by_y $first [expr {$first + $fanout - 1}]]
    }
  }
  return $clusters
}

# A cell's centre, or on a hardened block the pin's own shape, since a
# block's centre lies far from its pins
proc pin_location {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
  }
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc held {cell} {
  [[ord::get_db_block] findInst [get_full_name $cell]] isDoNotTouch
}

# Buffers and inverter pairs that placement put on the net are taken out,
# so that the tree sees every load by its place. Returns the loads that
# read the net inverted, which are left without a driver.
proc drop_buffers {net} {
  set inverted {}
  set moved {}
  set cells {}
  set nets {}
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry current polarity
    foreach load [get_pins -quiet -of_objects $current -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      set added [string match rebuffer* [get_full_name $cell]]
      if {[regexp {^(BUF|HB)} $master] && ![held $cell]} {
        set flip 0
      } elseif {[regexp {^INV} $master] && $added && ![held $cell]} {
        set flip 1
      } else {
        if {$polarity} {
          lappend inverted [get_full_name $load]
        } elseif {$current ne $net} {
          lappend moved [get_full_name $load]
        }
        continue
      }
      set out_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      lappend cells $cell
      lappend nets $out_net
      lappend pending [list $out_net [expr {$polarity ^ $flip}]]
    }
  }
  foreach cell $cells {
    delete_instance [get_full_name $cell]
  }
  foreach dropped $nets {
    delete_net $dropped
  }
  foreach pin $moved {
    connect_pin [get_full_name $net] $pin
  }
  return $inverted
}

proc build_tree {net name} {
  set fanout $::env(SCAN_TREE_FANOUT)
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set level 0
  set total 0
  while {[llength $loads] > $fanout} {
    set buffers {}
    set index 0

    # Buffers above the first level drive other buffers spread over up to
    # a partition's width, so they are the stronger cell.
    set cell [expr {$level == 0 ? $::env(SCAN_TREE_BUFFER) : $::env(SCAN_TREE_TRUNK_BUFFER)}]
    foreach cluster [cluster_by_location $loads $fanout] {
      set x 0.0
      set y 0.0
      set pins {}
      foreach member $cluster {
        lassign $member member_x member_y pin
        set x [expr {$x + $member_x / [llength $cluster]}]
        set y [expr {$y + $member_y / [llength $cluster]}]
        lappend pins $pin
      }
      set buffer_name ${name}_tree_${level}_${index}
      set buffer [insert_buffer -load_pins $pins -buffer_cell $cell \
        -location [list $x $y] -buffer_name $buffer_name -net_name ${buffer_name}_net]
      hold_in_region $buffer $x $y
      lappend buffers $buffer
      incr index
    }
    incr total [llength $buffers]
    set loads [get_pins -of_objects $buffers -filter "direction == input"]
    incr level
  }

  # Wires longer than SCAN_TREE_SPAN get repeaters. The tree is then held
  # as built, because area recovery would else shrink its buffers to delay
  # cells, untimed as they are under case analysis.
  set repeaters [repeat_long_wires $net $name]
  foreach buffer [get_cells -quiet ${name}_tree_*] {
    set_dont_touch $buffer
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  }
  set_dont_touch $net
  puts "Tree of $name: $repeaters repeaters on long wires"
  puts "Tree of $name: $total buffers in $level levels, [llength $loads] loads on the root net"
}

proc driver_location {net} {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] > 0} {
    return [pin_location $driver]
  }
  set port [get_ports -quiet -of_objects $net]
  set box [[lindex [[[ord::get_db_block] findBTerm [get_full_name $port]] getBPins] 0] getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Repeaters in series in front of every load farther from its driver than
# the span, spaced evenly on the straight line between them. Returns their
# count.
proc repeat_long_wires {root name} {
  set span $::env(SCAN_TREE_SPAN)
  set count 0
  set nets [list $root]
  foreach buffer [get_cells -quiet ${name}_tree_*] {
    lappend nets [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  }
  foreach net $nets {
    lassign [driver_location $net] x0 y0
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      lassign [pin_location $load] x1 y1
      set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      set stages [expr {int(ceil($distance / $span)) - 1}]
      set target $load
      for {set stage $stages} {$stage >= 1} {incr stage -1} {
        set share [expr {double($stage) / ($stages + 1)}]
        set buffer_name ${name}_tree_repeat_$count
        set x [expr {$x0 + $share * ($x1 - $x0)}]
        set y [expr {$y0 + $share * ($y1 - $y0)}]
        set repeater [insert_buffer -load_pins [list $target] -buffer_cell $::env(SCAN_TREE_BUFFER) \
          -location [list $x $y] -buffer_name $buffer_name -net_name ${buffer_name}_net]
        hold_in_region $repeater $x $y
        set target [get_pins -of_objects $repeater -filter "direction == input"]
        incr count
      }
    }
  }
  return $count
}

# The port's net, one inverted net for the loads that read it through an
# odd number of the inverters taken out, and every net behind an inverter or
# buffer of the netlist that these drive, such as the scan-mode inverters of
# the clock muxes and reset synchronizers, which synthesis shares between
# wrappers placed far apart. Each such inverter or buffer is held, because
# area recovery would else shrink it, untimed as it is under case analysis.
proc build_enable_tree {port} {
  set net [get_nets -of_objects [get_ports $port]]
  set inverted [drop_buffers $net]
  set pending [list $net]
  if {[llength $inverted] > 0} {
    make_instance ${port}_inverter $::env(SCAN_TREE_INVERTER)
    make_net ${port}_inverted
    connect_pin [get_full_name $net] ${port}_inverter/A
    connect_pin ${port}_inverted ${port}_inverter/Y
    foreach pin $inverted {
      connect_pin ${port}_inverted $pin
    }
    lassign [pin_location [lindex [get_pins $inverted] 0]] x y
    place_inst -name ${port}_inverter -location [list $x $y]
    set_dont_touch [get_cells ${port}_inverter]
    lappend pending [get_nets ${port}_inverted]
  }

  set index 0
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    set next {}
    foreach load [get_pins -quiet -of_objects $current -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set cell_name [get_full_name $cell]
      if {[regexp {^(INV|BUF)} [get_property $cell ref_name]] && ![string match ${port}_* $cell_name]} {
        lappend next $cell
      }
    }
    build_tree $current [expr {$index == 0 ? $port : "${port}_net$index"}]
    incr index
    foreach cell $next {
      set_dont_touch $cell
      lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
  }
}

# Slew on the trees at every corner, against the kit's transition limit
# less the flow's slew margin. The ports are set free for the check, and
# held again as the modes hold them: low in function, high in shift.
proc check_enable_slew {} {
  set limit [expr {$::env(MAX_TRANSITION) * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]
  set worst 0.0
  set worst_pin ""
  set misses 0
  foreach mode $::env(MODES) {
    set_mode $mode
    foreach port $::env(SCAN_TREE_PORTS) {
      unset_case_analysis [get_ports $port]
    }
    foreach corner {ss ff} {
      set_scene ${mode}_$corner
      foreach port $::env(SCAN_TREE_PORTS) {
        foreach pin [enable_tree_pins $port] {
          set slew [get_property $pin slew_max]
          if {![string is double -strict $slew]} {
            fail "no slew at [get_full_name $pin] in ${mode}_$corner"
          }
          if {$slew > $worst} {
            set worst $slew
            set worst_pin "[get_full_name $pin] in ${mode}_$corner"
          }
          if {$slew > $limit} {
            incr misses
          }
        }
      }
    }
    foreach port $::env(SCAN_TREE_PORTS) {
      set_case_analysis [expr {$mode eq "shift"}] [get_ports $port]
    }
  }
  set_mode fast
  puts [format "Scan trees: worst slew %.1f ps at %s, %d pins over %.1f ps" $worst $worst_pin $misses $limit]
  return $misses
}

proc enable_tree_pins {port} {
  set pins {}
  set nets [list [get_nets -of_objects [get_ports $port]]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        lappend pins $pin
        set cell [get_cells -of_objects $pin]
        set cell_name [get_full_name $cell]
        if {[string match *_tree_* $cell_name] || [regexp {^(INV|BUF|HB)} [get_property $cell ref_name]]} {
          lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
      }
    }
    set nets $next
  }
  return $pins
}

# ----------------------------------------------------------------------------
# Scan pin routes
# ----------------------------------------------------------------------------

# The scan pins stand on one edge, and a chain end may lie across the block
# from its pin. Each such route gets repeaters every SCAN_TREE_SPAN, held as
# built, so that in shift and under the functional modes' bound it is as
# fast as its length allows whatever the partitions' views say of it. A
# route without repeaters leaves the port's own net free for its port
# buffer; on a route with them, the first repeater is the port's buffer.
proc port_location {port} {
  set box [[lindex [[[ord::get_db_block] findBTerm [get_full_name $port]] getBPins] 0] getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc repeat_port_route {port name} {
  set span $::env(SCAN_TREE_SPAN)
  set net [get_nets -of_objects $port]
  lassign [port_location $port] port_x port_y
  set count 0
  set held {}
  set repeaters {}
  if {[get_property $port direction] eq "input"} {
    # Buffers that placement put on the route go first, so that the
    # repeaters start from the port.
    if {[llength [drop_buffers $net]] > 0} {
      fail "a scan route from [get_full_name $port] passes an odd number of inverters"
    }
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      lassign [pin_location $load] x1 y1
      set stages [expr {int(ceil((abs($x1 - $port_x) + abs($y1 - $port_y)) / $span)) - 1}]
      set target $load
      for {set stage $stages} {$stage >= 1} {incr stage -1} {
        set share [expr {double($stage) / ($stages + 1)}]
        set x [expr {$port_x + $share * ($x1 - $port_x)}]
        set y [expr {$port_y + $share * ($y1 - $port_y)}]
        set repeater [insert_buffer -load_pins [list $target] -buffer_cell $::env(SCAN_TREE_BUFFER) \
          -location [list $x $y] -buffer_name ${name}_repeat_$count -net_name ${name}_repeat_${count}_net]
        hold_in_region $repeater $x $y
        set target [get_pins -of_objects $repeater -filter "direction == input"]
        lappend held [get_nets -of_objects $target]
        lappend repeaters $repeater
        incr count
      }
    }
  } else {
    lassign [pin_location [get_pins -of_objects $net -filter "direction == output"]] x0 y0
    set stages [expr {int(ceil((abs($port_x - $x0) + abs($port_y - $y0)) / $span)) - 1}]
    set current $net
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set share [expr {double($stage) / ($stages + 1)}]
      set x [expr {$x0 + $share * ($port_x - $x0)}]
      set y [expr {$y0 + $share * ($port_y - $y0)}]
      set repeater [insert_buffer -net $current -buffer_cell $::env(SCAN_TREE_BUFFER) \
        -location [list $x $y] -buffer_name ${name}_repeat_$count -net_name ${name}_repeat_${count}_net]
      hold_in_region $repeater $x $y
      set current [get_nets -of_objects [get_pins -of_objects $repeater -filter "direction == output"]]
      lappend held $current
      lappend repeaters $repeater
      incr count
    }
  }
  foreach repeater $repeaters {
    set_dont_touch $repeater
  }
  set port_net [get_full_name [get_nets -of_objects $port]]
  foreach held_net $held {
    if {$count > 0 || [get_full_name $held_net] ne $port_net} {
      set_dont_touch $held_net
    }
  }
  return $count
}
