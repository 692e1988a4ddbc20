# ============================================================================
# scan_stitch.tcl : scan chains by clock tree and location
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

load_stage 7_place_global

set block  [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# ----------------------------------------------------------------------------
# Clock tree of each scan flop
# ----------------------------------------------------------------------------

# A tree is named by the first driver that is no buffer, inverter or clock
# gate: the scan clock mux in front of each tree, or a clock port.
proc clock_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]} [[$inst getMaster] getName]]} {
    dict lappend flops [clock_root [[$inst findITerm CLK] getNet]] $inst
  }
}
if {[dict size $flops] > $chains} {
  fail "[dict size $flops] clock trees need more than $chains chains"
}

# ----------------------------------------------------------------------------
# Chains per tree
# ----------------------------------------------------------------------------

# Every tree gets one chain, and the rest go by the largest share of flops.
set total 0
dict for {root members} $flops {
  set total [expr {$total + [llength $members]}]
}
set shares [dict create]
set left   [expr {$chains - [dict size $flops]}]
dict for {root members} $flops {
  set exact [expr {double($left) * [llength $members] / $total}]
  dict set shares $root [expr {1 + int($exact)}]
  dict set remainders $root [expr {$exact - int($exact)}]
}
set given 0
dict for {root count} $shares {
  incr given $count
}
foreach {root remainder} [lsort -stride 2 -index 1 -real -decreasing $remainders] {
  if {$given >= $chains} {
    break
  }
  dict incr shares $root
  incr given
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# A flop whose output reaches nothing but the D pin of one other flop of
# the tree, through at most a few gates that each have a single reader (a
# synchronizer's first stage and its reset gate, or a shift register), is
# followed by that flop. No chain then ends on a first stage, and the chain
# adds no reader to it.
proc single_reader {inst members} {
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return ""
    }
    set readers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend readers $iterm
      }
    }
    if {[llength $readers] != 1} {
      return ""
    }
    set reader [lindex $readers 0]
    set next   [$reader getInst]
    if {[$next findITerm CLK] ne "NULL"} {
      if {[[$reader getMTerm] getName] ne "D" || ![dict exists $members [$next getName]]} {
        return ""
      }
      return $next
    }
    set net "NULL"
    foreach iterm [$next getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# Flops are ordered in a snake over bands of rows, each band as tall as the
# chain pitch, then cut into equal chains at group boundaries. Where the
# level holds units in regions, the snake covers one region's span at a
# time, west to east, rising in one and falling in the next, so that a
# chain crosses between regions once and not in every band.
set band [dbu $::env(SCAN_BAND)]

set zones {}
foreach region [$block getRegions] {
  set west {}
  set east {}
  foreach box [$region getBoundaries] {
    lappend west [$box xMin]
    lappend east [$box xMax]
  }
  lappend zones [list [tcl::mathfunc::min {*}$west] [tcl::mathfunc::max {*}$east]]
}
set zones [lsort -integer -index 0 $zones]

proc zone_of {x} {
  set best 0
  set best_distance ""
  set index 0
  foreach zone $::zones {
    lassign $zone west east
    set distance [expr {$x < $west ? $west - $x : ($x > $east ? $x - $east : 0)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

set ordered_chains {}
dict for {root members} $flops {
  set by_name [dict create]
  foreach inst $members {
    dict set by_name [$inst getName] $inst
  }

  set follows [dict create]
  set followed [dict create]
  # A flop whose only reader is another flop keeps that flop next in its
  # chain, on the same wire, unless the two lie in different regions.
  foreach inst $members {
    set next [single_reader $inst $by_name]
    if {$next ne "" && [zone_of [lindex [$inst getLocation] 0]] != [zone_of [lindex [$next getLocation] 0]]} {
      set next ""
    }
    if {$next ne "" && ![dict exists $followed [$next getName]]} {
      dict set follows [$inst getName] $next
      dict set followed [$next getName] 1
    }
  }

  set groups {}
  foreach inst $members {
    if {[dict exists $followed [$inst getName]]} {
      continue
    }
    set group [list $inst]
    set seen [dict create [$inst getName] 1]
    set name [$inst getName]
    while {[dict exists $follows $name]} {
      set next [dict get $follows $name]
      set name [$next getName]
      if {[dict exists $seen $name]} {
        break
      }
      dict set seen $name 1
      lappend group $next
    }
    lassign [[lindex $group 0] getLocation] x y
    set zone [zone_of $x]
    set row  [expr {$y / $band}]
    set key  [expr {$row % 2 ? -$x : $x}]
    lappend groups [list $zone [expr {$zone % 2 ? -$row : $row}] $key $group]
  }
  set groups [lsort -integer -index 2 $groups]
  set groups [lsort -integer -index 1 $groups]
  set groups [lsort -integer -index 0 $groups]

  set count [dict get $shares $root]
  set target [expr {double([llength $members]) / $count}]
  set chain {}
  set done 0
  foreach entry $groups {
    set group [lindex $entry 3]
    if {[llength $chain] >= $target && $done < $count - 1} {
      lappend ordered_chains [list $root $chain]
      set chain {}
      incr done
    }
    lappend chain {*}$group
  }
  lappend ordered_chains [list $root $chain]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc remove_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set readers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr readers
      }
    }
    if {$driver eq "" || $readers > 0} {
      return
    }
    set inst [$driver getInst]
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc distance {inst box} {
  lassign [$inst getLocation] x y
  expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}
}

set report [open $level_dir/scan_chains.txt w]
puts $report [format "%-6s %-44s %6s  %-s" chain tree flops "first .. last"]
set index 0
foreach entry $ordered_chains {
  lassign $entry root chain
  set port_index [expr {$::env(SCAN_FIRST_CHAIN) + $index}]
  set scan_out [$block findBTerm "$::env(SCAN_OUT_PORT)\[$port_index\]"]

  # The chain runs toward its scan output pin.
  set pin_box [lindex [[lindex [$scan_out getBPins] 0] getBoxes] 0]
  if {[distance [lindex $chain 0] $pin_box] < [distance [lindex $chain end] $pin_box]} {
    set chain [lreverse $chain]
  }

  # Each chain runs between the two gates that hold its ends low outside
  # scan mode.
  set gate_index [expr {$port_index - $::env(SCAN_FIRST_CHAIN)}]
  set in_gate  [$block findInst "u_scan_ends.g_chain\[$gate_index\].u_in_gate"]
  set out_gate [$block findInst "u_scan_ends.g_chain\[$gate_index\].u_out_gate"]
  if {$in_gate eq "NULL" || $out_gate eq "NULL"} {
    fail "no chain-end gates for chain $port_index"
  }
  set head [$in_gate findITerm Y]
  if {[$head getNet] eq "NULL"} {
    $head connect [odb::dbNet_create $block "scan_head_$port_index"]
  }

  set previous [$head getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
  }

  set tail [$out_gate findITerm A]
  set old [$tail getNet]
  $tail disconnect
  remove_dangling $old
  $tail connect $previous

  puts $report [format "%-6d %-44s %6d  %s .. %s" $port_index $root [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
close $report

if {$index != $chains} {
  fail "stitched $index chains, $chains planned"
}

# ----------------------------------------------------------------------------
# Scan enable and scan mode trees
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scan_tree.tcl
foreach port $::env(SCAN_TREE_PORTS) {
  build_enable_tree $port
}

set repeaters 0
foreach port [get_ports [list $::env(SCAN_IN_PORT)* $::env(SCAN_OUT_PORT)*]] {
  regsub -all {[^A-Za-z0-9]+} [get_full_name $port] _ name
  incr repeaters [repeat_port_route $port [string trimright $name _]_route]
}
puts "Scan pin routes: $repeaters repeaters"

load_constraints

save_stage 8_scan_stitch
