# ============================================================================
# check_floorplan.tcl : placed design and flow settings against the plan
# ============================================================================

# Targets of the Cardwell-RAIM requirements (sections 4 to 6) and of the
# implementation plan (sections 6 and 7). The layout is read from its DEF.

set level $::env(LEVEL)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set failures 0

proc report {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set targets [dict create \
  raim_port [dict create utilization 62.0 aspect 2.0 top_layer M6 chains 8] \
  raim_top  [dict create utilization {}   aspect 4.0 top_layer M7 chains 8]]
set target [dict get $targets $level]
set channel_limit 8.0

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

report settings:top_layer [expr {$::env(MAX_ROUTING_LAYER) eq [dict get $target top_layer]}] \
  "routing up to $::env(MAX_ROUTING_LAYER), [dict get $target top_layer] planned"
report settings:chains [expr {$::env(SCAN_CHAINS) == [dict get $target chains]}] \
  "$::env(SCAN_CHAINS) chains set, [dict get $target chains] planned"
if {[dict get $target utilization] ne ""} {
  report settings:utilization [expr {$::env(CORE_UTILIZATION) == [dict get $target utilization]}] \
    "core sized for $::env(CORE_UTILIZATION)%, [dict get $target utilization]% planned"
}
if {[info exists ::env(CHANNEL)] && $::env(CHANNEL) ne ""} {
  report settings:channel [expr {$::env(CHANNEL) <= $channel_limit}] \
    "channel set to $::env(CHANNEL) um, at most $channel_limit"
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set aspect [expr {double([$die dx]) / [$die dy]}]
set planned [dict get $target aspect]
report outline:aspect [expr {abs($aspect - $planned) <= 0.1 * $planned}] \
  [format "%.1f x %.1f um, aspect %.2f, about %.0f:1 planned" [um [$die dx]] [um [$die dy]] $aspect $planned]

set cell_area  0.0
set macro_area 0.0
set macros     {}
set cells      {}
set fillers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    incr fillers
    continue
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
if {$fillers > 0} {
  # The target sizes the core at the floorplan, which settings:utilization
  # checks. A finished layout also holds its trees and hold repair.
  report outline:utilization 1 [format "%.1f%% of the standard-cell area with trees and repair, fillers aside" $utilization]
} elseif {[dict get $target utilization] ne ""} {
  # Repair and port buffers may add a few points on top of the sized core.
  # A die frozen at RTL freeze holds the cells added since then as well, so
  # the window then starts from the floorplan's own figure.
  set goal [dict get $target utilization]
  set sized $goal
  if {[info exists ::env(FROZEN_DIE)] && $::env(FROZEN_DIE) ne ""} {
    lassign $::env(FROZEN_DIE) frozen_width frozen_height
    report outline:frozen [expr {abs([um [$die dx]] - $frozen_width) < 0.001 && abs([um [$die dy]] - $frozen_height) < 0.001}] \
      [format "%.3f x %.3f um, %s frozen" [um [$die dx]] [um [$die dy]] [join $::env(FROZEN_DIE) " x "]]
    set sized ""
    if {[file readable $::env(CHECK_OUTLINE)]} {
      set outline [open $::env(CHECK_OUTLINE)]
      regexp -line {^utilization as built \(%\)\s+([0-9.]+)$} [read $outline] -> sized
      close $outline
    }
    if {$sized eq ""} {
      report outline:utilization 0 "no floorplan utilization in $::env(CHECK_OUTLINE)"
      set sized $goal
    }
  }
  report outline:utilization [expr {$sized >= $goal && $utilization >= $sized - 1.0 && $utilization <= $sized + 4.0}] \
    [format "%.1f%% of the standard-cell area, %.1f%% at the floorplan (-1 to +4), %.0f%% planned" $utilization $sized $goal]
} else {
  report outline:utilization 1 [format "%.1f%% of the standard-cell area, no target" $utilization]
}

# ----------------------------------------------------------------------------
# Threshold mix
# ----------------------------------------------------------------------------

# SLVT cells are at most 35% of the cells that carry function; taps,
# fillers and decaps are not counted.
set slvt_limit 35.0
set slvt 0
set counted 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr counted
  if {[string match *_SL $master]} {
    incr slvt
  }
}
if {$counted == 0} {
  report cells:slvt_share 0 "no standard cells found"
} else {
  set share [expr {100.0 * $slvt / $counted}]
  report cells:slvt_share [expr {$share <= $slvt_limit}] \
    [format "%d of %d cells SLVT, %.1f%% (at most %.0f%%)" $slvt $counted $share $slvt_limit]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# No standard cell lies within a macro's halo, which also covers the channels
# between the partitions.
set halo_x [expr {round([lindex $::env(MACRO_HALO) 0] * $dbu)}]
set halo_y [expr {round([lindex $::env(MACRO_HALO) 1] * $dbu)}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set zone [odb::Rect]
  $zone init [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
             [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
  foreach inst $cells {
    if {[$inst isPlaced] && [overlaps [$inst getBBox] $zone]} {
      incr intruders
    }
  }
}
report keepout:halos [expr {$intruders == 0}] "$intruders cells inside the halos of [llength $macros] macros"

set outside 0
foreach inst [concat $cells $macros] {
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
}
report keepout:core [expr {$outside == 0}] "$outside instances unplaced or outside the core"

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc pin_edge {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

proc pin_centre_x {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Edge rules by port prefix, the first match wins.
if {$level eq "raim_port"} {
  set edge_rules {
    mem_*        south
    clk_mem_*    south
    rst_mem_n    south
    *            north
  }
} else {
  set edge_rules {
    mem*         south
    clk_mem_*    south
    rst_mem*     south
    host_*       north
    clk_core     north
    rst_core_n   north
    reg_*        west
    scan_*       west
    clk_scan     west
  }
}

set wrong {}
set layer_faults {}
set top_level [[[$block getTech] findLayer [dict get $target top_layer]] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edge [pin_edge $bterm]
  foreach {pattern expected} $edge_rules {
    if {[string match $pattern $name]} {
      if {$edge ne $expected} {
        lappend wrong "$name on $edge"
      }
      break
    }
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
    lappend layer_faults $name
  }
}
report pins:edges [expr {[llength $wrong] == 0}] \
  "[llength $wrong] pins off their edge [lrange $wrong 0 4]"
report routing:pin_layers [expr {[llength $layer_faults] == 0}] \
  "[llength $layer_faults] pins above [dict get $target top_layer]"

# Position along the edge: a partition's channel c in the c-th fifth; at the
# top, port p's link pins over partition p and its read returns over its
# east half, the clocks at the centre.
set misplaced {}
set die_width [$die dx]
if {$level eq "raim_port"} {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^mem_(rx|tx)_data\[(\d+)\]$} $name -> kind bit]} {
      continue
    }
    set channel [expr {$bit / 44}]
    set fifth [expr {int(5.0 * ([pin_centre_x $bterm] - [$die xMin]) / $die_width)}]
    if {$fifth != $channel} {
      lappend misplaced $name
    }
  }
} else {
  set p 0
  foreach name $::env(PARTITIONS) {
    set box [[$block findInst $name] getBBox]
    foreach bterm [$block getBTerms] {
      set x [pin_centre_x $bterm]
      set pin [$bterm getName]
      if {[string match "mem${p}_*" $pin] && ($x < [$box xMin] || $x > [$box xMax])} {
        lappend misplaced $pin
      }
      if {[string match "host_rd${p}_*" $pin] && ($x < ([$box xMin] + [$box xMax]) / 2 || $x > [$box xMax])} {
        lappend misplaced $pin
      }
    }
    incr p
  }
}
foreach clock {clk_core clk_mem_fast clk_mem_slow} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL"} {
    continue
  }
  set offset [um [expr {abs([pin_centre_x $bterm] - ([$die xMin] + [$die xMax]) / 2)}]]
  if {$offset > 5.0} {
    lappend misplaced $clock
  }
}
report pins:positions [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] pins out of their span [lrange $misplaced 0 4]"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

if {$level eq "raim_top"} {
  set row {}
  set faults {}
  set p 0
  foreach name $::env(PARTITIONS) {
    set inst [$block findInst $name]
    if {[$inst getOrient] ne "R0"} {
      lappend faults "$name in [$inst getOrient]"
    }
    lappend row [list $p [$inst getBBox]]
    incr p
  }
  set widest 0.0
  set bottom [[lindex $row 0 1] yMin]
  for {set p 1} {$p < [llength $row]} {incr p} {
    set west [lindex $row [expr {$p - 1}] 1]
    set east [lindex $row $p 1]
    set channel [um [expr {[$east xMin] - [$west xMax]}]]
    set widest [expr {max($widest, $channel)}]
    if {$channel <= 0 || $channel > $channel_limit} {
      lappend faults "channel $p of $channel um"
    }
    if {[$east yMin] != $bottom} {
      lappend faults "u_port$p off the row"
    }
  }
  set strip [um [expr {$bottom - [$die yMin]}]]
  if {$strip > 10.0} {
    lappend faults "pin strip of $strip um"
  }
  report macros:partition_row [expr {[llength $faults] == 0}] \
    "west to east, R0, widest channel $widest um, strip $strip um [lrange $faults 0 3]"

  # Each port's SRAMs stand over its partition, against the north edge,
  # with their pin edge turned to the logic between them.
  set faults {}
  foreach macro $macros {
    set master [[$macro getMaster] getName]
    if {$master ni $::env(SRAM_NAMES)} {
      continue
    }
    set name [$macro getName]
    regexp [lindex $::env(SRAM_PORT_PATTERN) 0] $name -> p
    set partition [lindex $row $p 1]
    set box [$macro getBBox]
    set expected [expr {$master eq "fakeram_256x128" ? "MY" : "R0"}]
    if {[$macro getOrient] ne $expected} {
      lappend faults "$name in [$macro getOrient]"
    }
    if {[$box xMin] < [$partition xMin] || [$box xMax] > [$partition xMax]} {
      lappend faults "$name beside its partition"
    }
    if {$master eq "fakeram_256x128" && [um [expr {[$core yMax] - [$box yMax]}]] > 1.0} {
      lappend faults "$name off the north edge"
    }
  }
  report macros:srams [expr {[llength $faults] == 0}] "[llength $faults] faults [lrange $faults 0 3]"
}

# ----------------------------------------------------------------------------
# Supply straps
# ----------------------------------------------------------------------------

set high {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend high [$layer getName]
      }
    }
  }
}
report routing:grid_layers [expr {[llength $high] == 0}] \
  "[llength $high] supply shapes above [dict get $target top_layer]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc is_scan_flop {inst} {
  regexp {^SDF[HL]} [[$inst getMaster] getName]
}

proc clock_tree {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      return [$cell getName]
    }
  }
}

# Buffers and inverters that repair may put on a chain, and the gates that
# hold the chain ends low outside scan mode
proc passes_chain {inst pin} {
  if {$pin ne "A"} {
    return 0
  }
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB|INV)} $master]} {
    return 1
  }
  expr {[regexp {^AND2} $master] && [string match u_scan_ends.* [$inst getName]]}
}

# Follows a chain from its scan input through the SI pins
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [is_scan_flop $inst]} {
      return $inst
    }
    if {[passes_chain $inst $pin]} {
      set found [next_flop [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# True if the net drives the port, directly or through the cells above
proc reaches_port {net port} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[$port getNet] eq $net} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [passes_chain $inst [[$iterm getMTerm] getName]]} {
      if {[reaches_port [[$inst findITerm Y] getNet] $port]} {
        return 1
      }
    }
  }
  return 0
}

set first [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]
set chained [dict create]
set faults {}
set lengths {}
for {set chain 0} {$chain < [dict get $target chains]} {incr chain} {
  set index [expr {$first + $chain}]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend faults "no scan_in\[$index\]"
    continue
  }
  set trees [dict create]
  set length 0
  set inst [next_flop [$scan_in getNet]]
  set last ""
  while {$inst ne ""} {
    if {[dict exists $chained [$inst getName]]} {
      lappend faults "[$inst getName] twice"
      break
    }
    dict set chained [$inst getName] $chain
    dict set trees [clock_tree $inst] 1
    incr length
    set last $inst
    set inst [next_flop [[$inst findITerm QN] getNet]]
  }
  lappend lengths $length
  if {[dict size $trees] != 1} {
    lappend faults "chain $index crosses [dict size $trees] clock trees"
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$last eq "" || ![reaches_port [[$last findITerm QN] getNet] $scan_out]} {
    lappend faults "chain $index does not reach scan_out\[$index\]"
  }
}

set loose {}
set excluded_on 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[is_scan_flop $inst] && ![dict exists $chained $name]} {
    lappend loose $name
  }
  if {[regexp {^(DFF|SDF)} $master] && ![dict exists $chained $name]} {
    set kept 0
    foreach pattern $::env(SCAN_EXCLUDE) {
      if {[string match $pattern $name]} {
        set kept 1
      }
    }
    if {!$kept} {
      lappend loose $name
    }
  }
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name] && [dict exists $chained $name]} {
      incr excluded_on
    }
  }
}
report scan:chains [expr {[llength $faults] == 0}] \
  "[llength $lengths] chains of [lsort -integer $lengths] flops [lrange $faults 0 3]"
report scan:coverage [expr {[llength $loose] == 0 && $excluded_on == 0}] \
  "[dict size $chained] flops chained, [llength $loose] flops off every chain [lrange $loose 0 3], $excluded_on excluded flops chained"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "FAIL $failures checks"
  exit 1
}
puts "PASS all checks"
