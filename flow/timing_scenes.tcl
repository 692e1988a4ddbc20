# ============================================================================
# timing_scenes.tcl : slack, latency and skew of every scene
# ============================================================================

# The calling stage sets report_base, the stem of every file written here.

set table [open $report_base.scenes.txt w]
puts $table [format "%-12s %10s %12s %8s %10s %12s %8s" \
  scene "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing]
foreach scene [lmap s [sta::scenes] {$s name}] {
  set figures {}
  foreach check {max min} {
    set ends [find_timing_paths -scenes $scene -path_delay $check \
      -group_path_count 1000000 -endpoint_path_count 1]
    set worst ""
    set total 0.0
    set failing 0
    foreach end $ends {
      set slack [expr {[$end slack] * 1e12}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$worst eq ""} {
      lappend figures - - -
    } else {
      lappend figures [format %.1f $worst] [format %.1f $total] $failing
    }
  }
  puts $table [format "%-12s %10s %12s %8s %10s %12s %8s" $scene {*}$figures]
}
close $table

set paths [open $report_base.scene_paths.txt w]
close $paths
foreach scene [lmap s [sta::scenes] {$s name}] {
  report_checks -scenes $scene -path_delay max -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 >> $report_base.scene_paths.txt
  report_checks -scenes $scene -path_delay min -group_path_count 3 -endpoint_path_count 1 \
    -digits 1 >> $report_base.scene_paths.txt
}

set clocks [open $report_base.clocks.txt w]
close $clocks
foreach scene [lmap s [sta::scenes] {$s name}] {
  report_clock_latency -scenes $scene -digits 1 >> $report_base.clocks.txt
  report_clock_skew -scenes $scene -digits 1 >> $report_base.clocks.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_base.limits.txt
