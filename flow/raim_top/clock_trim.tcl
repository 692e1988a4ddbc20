# ============================================================================
# clock_trim.tcl : partition clock pins and top trees on routed clocks
# ============================================================================

# The targets are those of the tree stage, read on the extracted wires. A
# chain too short to measure takes the step of the top's own core chain.
source $::env(PARTITION_SHARES)

set core_total 595.0
set port_total 714.0

set pin_scene(clk_core)     fast_ss
set pin_scene(clk_mem_fast) fast_ss
set pin_scene(clk_mem_slow) slow_ss
set pin_scene(clk_scan)     shift_ss

set pin_target(clk_core)     [expr {$core_total - $partition_share(clk_core)}]
set pin_target(clk_mem_fast) [expr {$port_total - $partition_share(clk_mem_fast)}]
set pin_target(clk_mem_slow) [expr {$port_total - $partition_share(clk_mem_slow)}]

proc driver_of {pin} {
  get_full_name [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
}

set_mode fast
set mux        u_core_clock_mux.u_clock_out
set core_entry u_core_clock_mux.u_core_select/A
set scan_entry u_core_clock_mux.u_scan_select/A
set sinks [sinks_of clk_core]
set fallback [pad_step top_core_pad clk_core fast_ss [pad_step top_tree_pad clk_core fast_ss 24.0]]

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------

# Every clock reaches the four partitions together: at the arrival that
# gives the flat insertion target, or as late as it reaches the farthest
# partition where that is later. The scan clock has no insertion target.
# A route's own arrival is read without its pads, so that a pad too many
# at the tree stage does not set the arrival of all four.
set pin_target(clk_scan) 0.0
foreach clock {clk_core clk_mem_fast clk_mem_slow clk_scan} {
  set_mode [lindex [split $pin_scene($clock) _] 0]
  foreach partition $::env(PARTITIONS) {
    set prefix  ${partition}_${clock}_pad
    set pin_step($partition,$clock) [pad_step $prefix $clock $pin_scene($clock) $fallback]
    set arrival [mean_arrival [get_pins $partition/$clock] $clock $pin_scene($clock)]
    set pads    [llength [get_cells -quiet ${prefix}_*]]
    set pin_target($clock) [expr {max($pin_target($clock), $arrival - $pads * $pin_step($partition,$clock))}]
  }
  puts [format "Partition pins of %-14s at %.1f ps" $clock $pin_target($clock)]
}

foreach clock {clk_core clk_mem_fast clk_mem_slow clk_scan} {
  set_mode [lindex [split $pin_scene($clock) _] 0]
  foreach partition $::env(PARTITIONS) {
    set pin  [get_pins $partition/$clock]
    trim_clock [driver_of $pin] [list $pin] $clock $pin_scene($clock) $pin_target($clock) \
      ${partition}_${clock}_pad $pin_step($partition,$clock)
  }
}

# ----------------------------------------------------------------------------
# The top's own registers
# ----------------------------------------------------------------------------

set_mode fast
set behind_target [expr {$partition_share(clk_core) - $partition_ahead(clk_core)}]
set mux_arrival [mean_arrival [get_pins $mux/Y] clk_core fast_ss]
set core_before [mean_arrival $sinks clk_core fast_ss]
set step [pad_step top_tree_pad clk_core fast_ss $fallback]
set core_now [trim_clock $mux/Y $sinks clk_core fast_ss [expr {$mux_arrival + $behind_target}] top_tree_pad $step]
set behind_added [expr {$core_now - $core_before}]

set shortfall [expr {$core_total - $core_now}]
set ahead_now [mean_arrival [get_pins $core_entry] clk_core fast_ss]
set step [pad_step top_core_pad clk_core fast_ss $fallback]
trim_clock [driver_of $core_entry] [get_pins $core_entry] clk_core fast_ss [expr {$ahead_now + $shortfall}] top_core_pad $step

set_mode shift
set scan_sinks [sinks_of clk_scan]
set scan_now [expr {[mean_arrival $scan_sinks clk_scan shift_ss] + $behind_added}]
set scan_target [expr {$pin_target(clk_scan) + $partition_share(clk_scan)}]
set ahead_now [mean_arrival [get_pins $scan_entry] clk_scan shift_ss]
set step [pad_step top_scan_pad clk_scan shift_ss $fallback]
trim_clock [driver_of $scan_entry] [get_pins $scan_entry] clk_scan shift_ss \
  [expr {$ahead_now + $scan_target - $scan_now}] top_scan_pad $step
set_mode fast
