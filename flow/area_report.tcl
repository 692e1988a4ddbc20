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
