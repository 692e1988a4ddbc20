# ============================================================================
# clock_insertion.tcl : insertion delay and skew of every clock domain
# ============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

# Insertion target, its tolerance and the skew limit of each domain (ps).
# The block counts from its own clock pins. The partition alone counts from
# its pins and is held to its share of the block's figures.
set targets {
  raim_top {
    clk_core {595 29.75 100}
    clk_port {714 35.7  100}
    clk_scan {-   -     100}
  }
  raim_port {
    clk_core {280 20    75}
    clk_port {500 20    100}
    clk_scan {-   -     75}
  }
}
if {![dict exists $targets $top]} {
  fail "no clock targets for $top"
}

# ----------------------------------------------------------------------------
# Domains of the mode
# ----------------------------------------------------------------------------

# A domain is a name, the clocks whose registers it holds, the hierarchy
# that it is limited to, and whether its skew is judged. The partition
# alone has its own clk_port, generated at the mux, which also carries
# clk_scan in shift. In the block the port clock of each partition is the
# memory clock that the mode selects, and each partition is a domain.
set port_sources {fast clk_mem_fast slow clk_mem_slow}
set own_port_clock [expr {[llength [get_clocks -quiet clk_port]] > 0}]

set domains {}
if {$mode in {fast slow}} {
  lappend domains [list clk_core clk_core all 1]
  if {[llength $partitions] > 0} {
    lappend domains [list clk_core clk_core top 0]
    foreach partition $partitions {
      lappend domains [list clk_core clk_core $partition 0]
    }
    foreach partition $partitions {
      lappend domains [list clk_port [dict get $port_sources $mode] $partition 1]
    }
  } else {
    lappend domains [list clk_port clk_port all 1]
  }
} else {
  set scan_clocks [expr {$own_port_clock ? {clk_scan clk_port} : {clk_scan}}]
  lappend domains [list clk_scan $scan_clocks all 1]
  if {[llength $partitions] > 0} {
    lappend domains [list clk_scan $scan_clocks top 0]
    foreach partition $partitions {
      lappend domains [list clk_scan $scan_clocks $partition 0]
    }
  }
}

# ----------------------------------------------------------------------------
# Arrival at every register
# ----------------------------------------------------------------------------

# The rising-edge arrival at each clock pin, midway between its early and
# late values, so that the 5% variation on either side cancels. Macros and
# clock gates are no sinks of the tree. The mux enable flops clock on the
# falling edge and drop out of the rising-edge set.
proc arrival_at {pin clock} {
  with_output_to_variable text [list report_arrival $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    return ""
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    fail "arrival at [get_full_name $pin] not read: $text"
  }
  return [expr {($early + $late) / 2.0 * $::ps_per_unit}]
}

proc owner {name partitions} {
  foreach partition $partitions {
    if {[string first "$partition/" $name] == 0} {
      return $partition
    }
  }
  return top
}

# Clock pins of the rising-edge registers of each clock, by name
foreach clock [lsort -unique [concat {*}[lmap domain $domains {lindex $domain 1}]]] {
  set sinks($clock) {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
      continue
    }
    if {[string match *u_port_clock_mux.u_* [get_full_name $cell]]} {
      continue
    }
    dict set sinks($clock) [get_full_name $pin] $pin
  }
}

# ----------------------------------------------------------------------------
# Figures and verdict
# ----------------------------------------------------------------------------

# A register of the domain that none of its clocks reaches with a rising
# edge fails the domain rather than dropping out of its figures.
set rows {}
set extremes {}
set failed 0
foreach domain $domains {
  lassign $domain name clocks part judge_skew
  lassign [dict get $targets $top $name] target tolerance skew_limit

  set pins {}
  foreach clock $clocks {
    dict for {pin_name pin} $sinks($clock) {
      if {$part eq "all" || [owner $pin_name $partitions] eq $part} {
        dict set pins $pin_name $pin
      }
    }
  }
  set times {}
  set unreached 0
  set earliest ""
  set latest ""
  dict for {pin_name pin} $pins {
    set time ""
    foreach clock $clocks {
      if {![info exists arrival($pin_name,$clock)]} {
        set arrival($pin_name,$clock) [arrival_at $pin $clock]
      }
      if {$arrival($pin_name,$clock) ne ""} {
        set time $arrival($pin_name,$clock)
        break
      }
    }
    if {$time eq ""} {
      incr unreached
      continue
    }
    lappend times $time
    if {$earliest eq "" || $time < [lindex $earliest 1]} {
      set earliest [list $pin_name $time]
    }
    if {$latest eq "" || $time > [lindex $latest 1]} {
      set latest [list $pin_name $time]
    }
  }

  if {[llength $times] == 0} {
    lappend rows [list $mode $name $part 0 - - - - - "FAIL (no registers)"]
    incr failed
    continue
  }
  set problems {}
  set limits {}
  if {$unreached > 0} {
    lappend problems "$unreached registers without arrival"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set skew [expr {$high - $low}]
  if {$target ne "-"} {
    lappend limits "$target +/- $tolerance"
    if {abs($mean - $target) > $tolerance} {
      lappend problems insertion
    }
  }
  if {$judge_skew} {
    lappend limits "skew $skew_limit"
    if {$skew > $skew_limit} {
      lappend problems skew
    }
  }
  set result [expr {[llength $problems] == 0 ? "pass" : "FAIL ([join $problems {, }])"}]
  if {[llength $problems] > 0} {
    incr failed
  }
  lappend rows [list $mode $name $part [llength $times] [format %.1f $mean] [format %.1f $low] \
    [format %.1f $high] [format %.1f $skew] [expr {[llength $limits] > 0 ? [join $limits {, }] : "-"}] $result]
  lappend extremes [format "%-9s %-9s earliest %7.1f %s" $name $part [lindex $earliest 1] [lindex $earliest 0]]
  lappend extremes [format "%-9s %-9s latest   %7.1f %s" $name $part [lindex $latest 1] [lindex $latest 0]]
}

set report [open $report_stem.txt w]
puts $report "Clock insertion of $top, mode $mode, corner $corner (ps)\n"
puts $report [join $extremes "\n"]
close $report

set table [open $report_stem.row w]
foreach row $rows {
  puts $table [join $row |]
}
close $table

puts "Clock insertion $mode: [expr {$failed == 0 ? "pass" : "FAIL"}]"
if {$failed > 0} {
  exit 1
}
