# ============================================================================
# link_timing.tcl : memory-link pins of the flat block, one mode and corner
# ============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

# ----------------------------------------------------------------------------
# Link pins
# ----------------------------------------------------------------------------

# The pins as the top's constraints name them. In shift the inputs are held
# by case analysis, so only the outputs are timed there.
set link_inputs  [get_ports {mem?_rx_* mem?_cmd_ready mem?_wack_*}]
set link_outputs [get_ports {mem?_tx_* mem?_cmd_valid mem?_cmd_write mem?_cmd_addr* mem?_rate}]
set timed_sides  [setting LINK_TIMED_SIDES]

if {[llength $link_inputs] == 0 || [llength $link_outputs] == 0} {
  fail "no link pins found"
}

# ----------------------------------------------------------------------------
# Slack of every link path
# ----------------------------------------------------------------------------

proc figure {value} {
  expr {$value eq "" ? "-" : [format %.1f $value]}
}

set report [open $report_stem.txt w]
puts $report "Link pins of $top, mode $mode, corner $corner (ps)\n"
puts $report [format "%-7s %-6s %9s %10s %10s %8s" side check paths WNS TNS failing]

set row [list $mode $corner]
set misses {}
foreach side {input output} pins [list $link_inputs $link_outputs] direction {-from -to} {
  foreach check {setup hold} delay {max min} {
    set ends [find_timing_paths -path_delay $delay $direction $pins -group_path_count 100000000 -endpoint_path_count 1]
    set worst ""
    set total 0.0
    set failing 0
    set paths 0
    foreach end $ends {
      set slack [$end slack]
      if {$slack eq "INF" || $slack > 1e30} {
        continue
      }
      incr paths
      set slack [expr {$slack * 1e12}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    puts $report [format "%-7s %-6s %9d %10s %10s %8d" $side $check $paths [figure $worst] [figure $total] $failing]
    lappend row [figure $worst] $failing

    if {$side in $timed_sides} {
      if {$paths == 0} {
        lappend misses "no timed $side $check paths"
      } elseif {$worst < 0} {
        lappend misses "$side $check"
      }
    } elseif {$paths > 0} {
      lappend misses "$side $check timed where the constraints hold it"
    }
  }
}

# Worst path of each kind, in full
puts $report ""
close $report
foreach pins [list $link_inputs $link_outputs] direction {-from -to} {
  foreach delay {max min} {
    report_checks -path_delay $delay $direction $pins -group_path_count 1 -endpoint_path_count 1 \
      -fields {slew capacitance fanout} -digits 1 >> $report_stem.txt
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set result [expr {[llength $misses] == 0 ? "pass" : "FAIL ([join $misses {, }])"}]
lappend row $result
set row_file [open $report_stem.row w]
puts $row_file [join $row |]
close $row_file

puts "Link timing $mode $corner: $result"
if {[llength $misses] > 0} {
  exit 1
}
