# ============================================================================
# outline.tcl : partition outline from the measured cell area
# ============================================================================

set database [ord::get_db]

# ----------------------------------------------------------------------------
# Cell area with scan flops
# ----------------------------------------------------------------------------

set cell_area 0.0
set scan_area 0.0
set flops     0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]

  set twin [scan_twin [$master getName]]
  if {$twin eq "" || [scan_excluded [$inst getName]]} {
    continue
  }
  set scan_master [$database findMaster $twin]
  set scan_size [expr {[microns [$scan_master getWidth]] * [microns [$scan_master getHeight]]}]
  set scan_area [expr {$scan_area + $scan_size - $area}]
  incr flops
}

# ----------------------------------------------------------------------------
# Core at the target utilization and aspect
# ----------------------------------------------------------------------------

set utilization $::env(CORE_UTILIZATION)
set aspect      $::env(CORE_ASPECT)
set margin      $::env(CORE_MARGIN)

set core_area   [expr {($cell_area + $scan_area) / ($utilization / 100.0)}]
set core_height [snap_up [expr {sqrt($core_area / $aspect)}] $::env(ROW_PAIR)]
set core_width  [expr {$core_area / $core_height}]

# The die width is a whole number of the common track step, so that every
# copy of the partition sits on the top's tracks.
set die_width  [snap_up [expr {$core_width + 2 * $margin}] $::env(TRACK_STEP_X)]
set die_height [expr {$core_height + 2 * $margin}]

# Once the outline is frozen, the die keeps its size and later RTL changes
# fill the core further, because the top's floorplan is built around it.
if {$::env(FROZEN_DIE) ne ""} {
  lassign $::env(FROZEN_DIE) die_width die_height
  set core_height [expr {$die_height - 2 * $margin}]
}
set core_width [expr {$die_width - 2 * $margin}]

set die  [list 0 0 $die_width $die_height]
set core [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

# ----------------------------------------------------------------------------
# Derivation
# ----------------------------------------------------------------------------

set report [open $level_dir/outline.txt w]
puts $report [format "%-34s %12s" "quantity" "value"]
puts $report [format "%-34s %12.1f" "synthesized cell area (um2)"   $cell_area]
puts $report [format "%-34s %12d"   "flops swapped for scan flops"  $flops]
puts $report [format "%-34s %12.1f" "scan flop area added (um2)"    $scan_area]
puts $report [format "%-34s %12.1f" "utilization target (%)"        $utilization]
puts $report [format "%-34s %12.1f" "core area needed (um2)"        $core_area]
puts $report [format "%-34s %12s"   "die frozen at (um)"            [expr {$::env(FROZEN_DIE) eq "" ? "-" : [join $::env(FROZEN_DIE) " x "]}]]
puts $report [format "%-34s %12.3f" "core width (um)"               $core_width]
puts $report [format "%-34s %12.3f" "core height (um)"              $core_height]
puts $report [format "%-34s %12.3f" "die width (um)"                $die_width]
puts $report [format "%-34s %12.3f" "die height (um)"               $die_height]
puts $report [format "%-34s %12.2f" "aspect, width over height"     [expr {$die_width / $die_height}]]
puts $report [format "%-34s %12.1f" "utilization as built (%)" \
  [expr {100.0 * ($cell_area + $scan_area) / ($core_width * $core_height)}]]
close $report
