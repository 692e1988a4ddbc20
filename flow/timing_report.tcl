# ============================================================================
# timing_report.tcl : slack by clock, worst paths and cell mix
# ============================================================================

# The calling stage sets report_base, the stem of every file written here.

# ----------------------------------------------------------------------------
# Slack by clock
# ----------------------------------------------------------------------------

# Clocks are still ideal here, so hold is only a first reading.
set groups [lsort [sta::path_group_names]]
set table [open $report_base.timing.txt w]
puts $table [format "%-16s %10s %12s %8s %10s %12s %8s" \
  group "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing]
foreach group $groups {
  set figures {}
  foreach check {max min} {
    set ends [find_timing_paths -path_group [list $group] -path_delay $check \
      -group_path_count 1000000 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      lappend figures - - -
      continue
    }
    set worst [expr {[[lindex $ends 0] slack] * 1e12}]
    set total 0.0
    set failing 0
    foreach end $ends {
      set slack [expr {[$end slack] * 1e12}]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    lappend figures [format %.1f $worst] [format %.1f $total] $failing
  }
  puts $table [format "%-16s %10s %12s %8s %10s %12s %8s" $group {*}$figures]
}
close $table

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $report_base.setup_paths.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -digits 1 > $report_base.hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_base.limits.txt

source $::env(FLOW_DIR)/area_report.tcl
