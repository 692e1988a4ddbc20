# ============================================================================
# flat_timing.tcl : setup and hold across the hierarchy, one mode and corner
# ============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

# Setup is judged at SS alone, hold at every corner. FLAT_JUDGED names the
# checks that count at this corner.
set judged [setting FLAT_JUDGED]

# ----------------------------------------------------------------------------
# Slack by capture clock
# ----------------------------------------------------------------------------

proc capture_clock {end} {
  set clock [get_property $end endpoint_clock]
  expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}
}

# Class of a path's start or end: a port without its bit, or the unit of a
# register or pin, its partition and indices taken as any
proc path_class {name} {
  set name [string map {\\ {}} $name]
  if {[string first / $name] < 0} {
    regsub {\[[0-9]+\]$} $name {} name
    regsub {^mem[0-9]_} $name {mem*_} name
    regsub {^host_rd[0-9]_} $name {host_rd*_} name
    return $name
  }
  set cell [string range $name 0 [expr {[string last / $name] - 1}]]
  set prefix ""
  if {[regexp {^(u_port)[0-9]+/(.*)$} $cell -> partition inner]} {
    set prefix "$partition*/"
    set cell $inner
  }
  set fields [split $cell .]
  if {[llength $fields] < 2} {
    return "${prefix}glue logic"
  }
  set unit [join [lrange $fields 0 [expr {[string match g_* [lindex $fields 0]] ? 1 : 0}]] .]
  regsub -all {\[[0-9]+\]} $unit {[*]} unit
  return $prefix$unit
}

set clocks {}
set failing_endpoints {}
set classes [dict create]
foreach check {setup hold} delay {max min} {
  set run_worst($check) ""
  set run_total($check) 0.0
  set ends [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1]
  foreach end $ends {
    set clock [capture_clock $end]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set key $check,$clock
    if {![info exists worst($key)]} {
      set worst($key) ""
      set total($key) 0.0
      set failing($key) {}
    }
    set slack [expr {[$end slack] * 1e12}]
    if {$worst($key) eq "" || $slack < $worst($key)} {
      set worst($key) $slack
    }
    if {$run_worst($check) eq "" || $slack < $run_worst($check)} {
      set run_worst($check) $slack
    }
    if {$slack < 0} {
      set endpoint [get_full_name [get_property $end endpoint]]
      set total($key) [expr {$total($key) + $slack}]
      set run_total($check) [expr {$run_total($check) + $slack}]
      dict set failing($key) $endpoint 1
      if {$check in $judged} {
        dict set failing_endpoints $endpoint 1
        set key [list $check [path_class [get_full_name [get_property $end startpoint]]] [path_class $endpoint]]
        dict incr classes $key
        if {![info exists class_worst($key)] || $slack < $class_worst($key)} {
          set class_worst($key) $slack
        }
      }
    }
  }
}

proc figure {value} {
  expr {$value eq "" ? "-" : [format %.1f $value]}
}

set report [open $report_stem.txt w]
puts $report "Flat timing of $top, mode $mode, corner $corner (ps)\n"
puts $report [format "%-14s %10s %10s %8s %10s %10s %8s" \
  clock "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing]
foreach clock [lsort $clocks] {
  set line [format "%-14s" $clock]
  foreach check {setup hold} {
    set key $check,$clock
    if {[info exists worst($key)]} {
      append line [format " %10s %10s %8d" [figure $worst($key)] [figure $total($key)] [dict size $failing($key)]]
    } else {
      append line [format " %10s %10s %8s" - - -]
    }
  }
  puts $report $line
}

# Failing endpoints by class, worst first
if {[dict size $classes] > 0} {
  puts $report "\nFailing endpoints by class of start and end\n"
  puts $report [format "%-6s %10s %8s  %s" check "worst" endpoints "start -> end"]
  set ranked {}
  dict for {key count} $classes {
    lappend ranked [list $class_worst($key) $count {*}$key]
  }
  foreach item [lsort -real -index 0 $ranked] {
    lassign $item worst_slack count check start end
    puts $report [format "%-6s %10.1f %8d  %s -> %s" $check $worst_slack $count $start $end]
  }
}

# ----------------------------------------------------------------------------
# Paths across the partition boundary
# ----------------------------------------------------------------------------

# In the block these are the paths through a partition's pins. The
# partition alone has its own ports as the boundary.
if {[llength $partitions] > 0} {
  set boundary [list -through [get_pins -of_objects [get_cells $partitions]]]
  set boundary_name "the pins of [join $partitions {, }]"
} else {
  set boundary [list -through [concat [all_inputs] [all_outputs]]]
  set boundary_name "the ports of $top"
}
foreach check {setup hold} delay {max min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 {*}$boundary]
  set ranked [lmap end $ends {list [expr {[$end slack] * 1e12}] $end}]
  set ranked [lrange [lsort -real -index 0 $ranked] 0 9]
  puts $report "\nWorst $check paths through $boundary_name\n"
  puts $report [format "%10s  %-14s  %s" slack clock "startpoint -> endpoint"]
  foreach item $ranked {
    lassign $item slack end
    set clock [capture_clock $end]
    set start [get_full_name [get_property $end startpoint]]
    set endpoint [get_full_name [get_property $end endpoint]]
    puts $report [format "%10.1f  %-14s  %s -> %s" $slack $clock $start $endpoint]
  }
}
close $report

foreach delay {max min} {
  report_checks -path_delay $delay -group_path_count 1 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 {*}$boundary >> $report_stem.txt
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set misses {}
foreach check $judged {
  if {$run_worst($check) ne "" && $run_worst($check) < 0} {
    lappend misses $check
  }
}
if {$run_worst(setup) eq "" || $run_worst(hold) eq ""} {
  lappend misses "no timed paths"
}
set result [expr {[llength $misses] == 0 ? "pass" : "FAIL ([join $misses {, }])"}]

set row [open $report_stem.row w]
puts $row [join [list $mode $corner [figure $run_worst(setup)] [figure $run_total(setup)] \
  [figure $run_worst(hold)] [figure $run_total(hold)] [dict size $failing_endpoints] $result] |]
close $row

puts "Flat timing $mode $corner: $result"
if {[llength $misses] > 0} {
  exit 1
}
