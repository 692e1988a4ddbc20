# ============================================================================
# units.tcl : unit of every top cell, for the placed picture
# ============================================================================

# Each port's own logic (ordering unit, read-return and write-merge control,
# rate switch), the command and write-data distribution and the register
# block get a unit, which the placed picture colours and the regions hold.
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Unit of every cell
# ----------------------------------------------------------------------------

# Registers and SRAMs carry their unit in their names. A gate has no module
# in its name, so it takes the unit of the cells that read its output, in
# rounds, where at least two thirds of them agree. A gate is placed beside
# what it feeds: the decode in front of a configuration register belongs to
# the register block, the logic behind it to the port that reads it. Nets of
# many pins (resets, enables, the write-data bus) say nothing of a unit and
# are passed over.
proc unit_of_name {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^g_slice\[(\d)\]\.} $name -> port]} {
    return port$port
  }

  # The slices' own registers toward the partition and the register block
  # are declared at the top, one bit a port, or three for a mark.
  if {[regexp {^(cfg_mark_write|rate_now_slice|rate_busy_slice|flush_busy_slice|crc_event_slice)\[(\d)\]} $name -> - port]} {
    return port$port
  }
  if {[regexp {^(cfg_mark|mark_slice)\[(\d+)\]} $name -> - bit]} {
    return port[expr {$bit / 3}]
  }
  if {[string match u_regs.* $name]} {
    return registers
  }
  if {[string match u_host_cmd.* $name] || [string match u_host_wr.* $name]} {
    return distribution
  }
  return ""
}

set unit_fanout_limit 12
set physical_only {}
foreach pattern $::env(PHYSICAL_ONLY_CELLS) {
  lappend physical_only $pattern
}

set unit [dict create]
set open_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set physical 0
  foreach pattern $physical_only {
    if {[string match $pattern [$master getName]]} {
      set physical 1
    }
  }
  if {$physical || [string match PHY_* $name] || [string match TAP_* $name]} {
    continue
  }
  set named [unit_of_name $name]
  if {$named ne "" && ([$master isSequential] || [$master getType] eq "BLOCK")} {
    dict set unit $name $named
  } elseif {[$master getType] ne "BLOCK"} {
    lappend open_cells $inst
  }
}

proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] > $::unit_fanout_limit} {
      continue
    }
    foreach other $pins {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other isInputSignal]} {
        lappend found [$other_inst getName]
      }
    }
  }
  return $found
}

for {set round 0} {$round < 40} {incr round} {
  set assigned {}
  set still_open {}
  foreach inst $open_cells {
    set votes [dict create]
    set total 0
    foreach name [neighbours $inst] {
      if {[dict exists $unit $name]} {
        dict incr votes [dict get $unit $name]
        incr total
      }
    }
    set best ""
    set best_count 0
    dict for {candidate count} $votes {
      if {$count > $best_count} {
        set best $candidate
        set best_count $count
      }
    }
    if {$total > 0 && 3 * $best_count >= 2 * $total} {
      lappend assigned [$inst getName] $best
    } else {
      lappend still_open $inst
    }
  }
  if {[llength $assigned] == 0} {
    break
  }
  foreach {name found} $assigned {
    dict set unit $name $found
  }
  set open_cells $still_open
}

set unit_file [open $level_dir/units.txt w]
set counts [dict create]
dict for {name found} $unit {
  puts $unit_file "$name $found"
  dict incr counts $found
}
close $unit_file
dict for {found count} $counts {
  puts [format "Unit %-14s %6d cells" $found $count]
}
puts [format "Unit %-14s %6d cells" none [llength $open_cells]]
