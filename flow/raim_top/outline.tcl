# ============================================================================
# outline.tcl : top outline from the partition and SRAM shapes
# ============================================================================

source $::env(FLOW_DIR)/$level/plan.tcl

# ----------------------------------------------------------------------------
# Height from the stack, width from the aspect
# ----------------------------------------------------------------------------

# Bottom to top: pin strip, partition, a gap of two halos, and the tallest
# SRAM against the north edge.
set margin      $::env(CORE_MARGIN)
set gap         [expr {2 * $halo_y}]
set core_height [snap_up [expr {$::env(PIN_STRIP) + $partition_height + $gap + $ram_height}] $::env(ROW_PAIR)]
set die_height  [expr {$core_height + 2 * $margin}]

# The partition row must fit, with the register block's room at the west end.
set die_width [snap_up [expr {max($::env(CORE_ASPECT) * $die_height, $row_width + 2 * $margin)}] $::env(TRACK_STEP_X)]

set die  [list 0 0 $die_width $die_height]
set core [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

# ----------------------------------------------------------------------------
# Derivation
# ----------------------------------------------------------------------------

set row_x [lindex [partition_origin 0 $die_width] 0]
set report [open $level_dir/outline.txt w]
puts $report [format "%-34s %12s" "quantity" "value"]
puts $report [format "%-34s %12.3f" "partition width (um)"          $partition_width]
puts $report [format "%-34s %12.3f" "partition height (um)"         $partition_height]
puts $report [format "%-34s %12.3f" "channel (um)"                  $::env(CHANNEL)]
puts $report [format "%-34s %12.3f" "partition row width (um)"      $row_width]
puts $report [format "%-34s %12.3f" "pin strip (um)"                $::env(PIN_STRIP)]
puts $report [format "%-34s %12.3f" "gap under the SRAMs (um)"      $gap]
puts $report [format "%-34s %12.3f" "write-merge SRAM height (um)"  $ram_height]
puts $report [format "%-34s %12.3f" "read-return pair height (um)"  [expr {2 * $regfile_height}]]
puts $report [format "%-34s %12.3f" "core margin (um)"              $margin]
puts $report [format "%-34s %12.3f" "die height (um)"               $die_height]
puts $report [format "%-34s %12.3f" "die width (um)"                $die_width]
puts $report [format "%-34s %12.2f" "aspect, width over height"     [expr {$die_width / $die_height}]]
puts $report [format "%-34s %12.3f" "west and east room (um)"       $row_x]
close $report
