# ============================================================================
# area_report.tcl : cells, threshold mix and utilization
# ============================================================================

# The calling stage sets report_base, the stem of every file written here.

# ----------------------------------------------------------------------------
# Area and threshold mix
# ----------------------------------------------------------------------------

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cells  0
set slvt   0
set area   0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  if {[$master getName] in $::env(FILL_CELLS)} {
    continue
  }
  set area [expr {$area + $size}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set summary [open $report_base.area.txt w]
puts $summary [format "%-32s %12d"   "standard cells, taps and fillers aside" $cells]
puts $summary [format "%-32s %12.1f" "SLVT share (%)" [expr {100.0 * $slvt / max($cells, 1)}]]
puts $summary [format "%-32s %12.1f" "cell area with taps (um2)" $area]
puts $summary [format "%-32s %12.1f" "macro area (um2)" $macro_area]
puts $summary [format "%-32s %12.1f" "core area (um2)" $core_area]
puts $summary [format "%-32s %12.1f" "utilization (%)" [expr {100.0 * ($area + $macro_area) / $core_area}]]
close $summary

# ----------------------------------------------------------------------------
# Cells by kind
# ----------------------------------------------------------------------------

# The kind of a cell follows from the name that the step which made it gave
# it. Synthesized logic keeps the netlist's names.
proc cell_kind {name master} {
  set name [string map {\\ {}} $name]
  if {[$master getType] eq "CORE_WELLTAP"} {
    return taps
  }
  if {[regexp {^(clkbuf|clkload|clkinv|cts)} $name] || [regexp {_(pad|trunk|driver)(_|$)|^top_mux_} $name]} {
    return "clock tree"
  }
  if {[regexp {_tree_|_route_repeat_|^scan_(en|mode)_inverter} $name]} {
    return "scan trees and routes"
  }
  if {[regexp {^(hold|input_hold)} $name]} {
    return "hold cells"
  }
  if {[regexp {^(input|output)[0-9]+$} $name]} {
    return "port buffers"
  }
  if {[regexp {^(rebuffer|load_slew|max_length|wire|split|buffer|gain|fanout)} $name]} {
    return repeaters
  }
  return logic
}

set kinds [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $::env(FILL_CELLS)} {
    continue
  }
  dict incr kinds [cell_kind [$inst getName] $master]
}
set summary [open $report_base.area.txt a]
puts $summary ""
foreach kind {logic repeaters "port buffers" "hold cells" "clock tree" "scan trees and routes" taps} {
  set count [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
  puts $summary [format "%-32s %12d" "cells: $kind" $count]
}
close $summary
