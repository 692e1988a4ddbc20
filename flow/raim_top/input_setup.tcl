# ============================================================================
# input_setup.tcl : hold cells made faster on host input paths short of setup
# ============================================================================

# The input hold stage makes hold cells smaller only on paths to output
# pins, and the hold repairs can leave a path from a host input short of the
# setup margin that sign-off's reading of the clock reference needs. In
# top-48, host_wr_be[11] kept +3.1 ps of setup in the top's own reading and
# missed by 0.02 ps in sign-off's. Each hold cell on such a path is given the
# next faster threshold of its size, which keeps its footprint, while the
# top's own hold slack through it keeps the port hold margin, until the
# path reaches the setup margin.
proc faster_thresholds {master} {
  if {![regexp {^(HB[1-4]xp67_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} {
    return {}
  }
  return [lmap faster [lrange {R L SL} [expr {[lsearch {R L SL} $flavour] + 1}] end] {string cat $stem $faster}]
}

set input_block   [ord::get_db_block]
set input_swapped [dict create]
foreach end [find_timing_paths -path_delay max -slack_max $::env(SETUP_MARGIN) -group_path_count 100000 \
    -endpoint_path_count 1] {
  set start [get_full_name [[$end startpoint] pin]]
  if {![string match host_* $start] || [llength [get_ports -quiet $start]] == 0} {
    continue
  }
  # The path's pins run from its endpoint back to its startpoint.
  set pins [[$end path] pins]
  set stop [lindex $pins 0]
  foreach pin $pins {
    if {[get_property $stop slack_max] >= $::env(SETUP_MARGIN)} {
      break
    }
    if {![regexp {^((hold|input_hold_pad_)[0-9]+)/Y$} [get_full_name $pin] -> cell]} {
      continue
    }
    set inst [$input_block findInst $cell]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set kept   $master
    foreach candidate [faster_thresholds $master] {
      $inst swapMaster [[ord::get_db] findMaster $candidate]
      if {[get_property $pin slack_min] < $::env(PORT_HOLD_MARGIN)} {
        $inst swapMaster [[ord::get_db] findMaster $kept]
        break
      }
      set kept $candidate
      if {[get_property $stop slack_max] >= $::env(SETUP_MARGIN)} {
        break
      }
    }
    if {$kept ne $master} {
      dict set input_swapped $cell $kept
    }
  }
  puts [format "Host input %s to %s: setup slack %.1f ps, hold slack %.1f ps" $start [get_full_name $stop] \
          [get_property $stop slack_max] [get_property $stop slack_min]]
}
puts "Hold cells given a faster threshold on host input paths: [dict size $input_swapped]"
