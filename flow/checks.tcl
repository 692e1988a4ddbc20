# ============================================================================
# checks.tcl : stage checks that stop the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Object queries are wrapped while the SDC is read, so that a pattern which
# matches nothing stops the flow instead of leaving a silent gap.
set unmatched_queries {}

proc watch_queries {} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::unwatched_$command
    proc ::$command {args} [string map [list @ $command] {
      set found [::unwatched_@ {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        lappend ::unmatched_queries "@ $args"
      }
      return $found
    }]
  }
}

proc unwatch_queries {} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::unwatched_$command ::$command
  }
}

# Scan inputs that are open between the scan swap and the stitch are no
# gap in the constraints. Neither is a pin of a block whose view also has
# checks against a clock that case analysis stops, as long as another
# clock times it.
proc timed_endpoint {name} {
  set block [ord::get_db_block]
  if {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin]} {
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL" && [[$inst findITerm $pin] getNet] eq "NULL"} {
      return 1
    }
    set object [get_pins -quiet $name]
  } else {
    set object [get_ports -quiet $name]
  }
  if {[llength $object] == 0} {
    return 0
  }
  foreach end [find_timing_paths -to $object -path_delay max -group_path_count 1] {
    if {abs([$end slack]) < 1e-6} {
      return 1
    }
  }
  return 0
}

# A clock pin that the mode's case analysis holds constant is the mode's
# choice, not an unclocked register.
proc held_constant {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    return 0
  }
  expr {[sta::pin_sim_logic_value $pin] in {0 1}}
}

proc check_constraints {} {
  foreach query $::unmatched_queries {
    puts "Error: constraint matches nothing: $query"
  }

  set listing $::level_dir/logs/check_setup.txt
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $listing
  set block [ord::get_db_block]
  set gaps 0
  set stream [open $listing]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> heading]} {
      set current $heading
      continue
    }
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    if {[string match "*unconstrained endpoints*" $current] && [timed_endpoint $name]} {
      continue
    }
    if {[string match "*unclocked*" $current] && [held_constant $name]} {
      continue
    }
    puts "Error: $current: $name"
    incr gaps
  }
  close $stream

  if {[llength $::unmatched_queries] > 0 || $gaps > 0} {
    fail "the constraints leave gaps, see above"
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Before legalization the cells' rail pins miss the rails, so the grid is
# then checked as at the floorplan.
proc check_supplies {{legal 1}} {
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "Error: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        incr loose
      }
    }
  }
  if {$loose > 0} {
    fail "$loose supply pins are unconnected"
  }
  set options [expr {$legal ? {} : {-floorplanning}}]
  foreach net $::env(SUPPLY_NETS) {
    if {[catch {check_power_grid -net $net {*}$options} message]} {
      fail "supply net $net is not one grid: $message"
    }
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc check_macros {} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set grid   [dbu $::env(MACRO_GRID)]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  set faults 0
  foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isFixed]} {
      puts "Error: macro $name is not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "Error: macro $name lies outside the core"
      incr faults
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      puts "Error: macro $name at ([microns $x], [microns $y]) is off the $::env(MACRO_GRID) um grid"
      incr faults
    }
  }

  foreach first $macros {
    foreach second $macros {
      if {[$first getId] >= [$second getId]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        puts "Error: macros [$first getName] and [$second getName] overlap"
        incr faults
      }
    }
  }

  if {$faults > 0} {
    fail "$faults macro placement faults"
  }
}
