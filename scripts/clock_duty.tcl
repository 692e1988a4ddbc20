# ============================================================================
# clock_duty.tcl : duty-cycle distortion of every clock path
# ============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

if {[llength $partitions] == 0} {
  fail "the duty-cycle report needs the block with its partitions"
}

# The mux enable flops launch data on the memory clocks' falling edges, and
# that data reaches the gated clock nets. Their arcs are cut here so that
# only the clock paths set the arrivals read below.
foreach partition $partitions {
  foreach name {u_fast_sync u_fast_hold u_slow_sync u_slow_hold} {
    set cell [get_cells -quiet $partition/u_port_clock_mux.$name]
    if {[llength $cell] != 1} {
      fail "no enable flop $partition/u_port_clock_mux.$name"
    }
    set_disable_timing $cell
  }
}

set mode_clocks {fast {clk_core clk_mem_fast} slow {clk_core clk_mem_slow} shift {clk_scan}}
set path_clock  {fast clk_mem_fast slow clk_mem_slow shift clk_scan}
set clocks [dict get $mode_clocks $mode]

# ----------------------------------------------------------------------------
# Arrivals of both source edges
# ----------------------------------------------------------------------------

# Returns the arrivals (ps) of the source's rising and falling edges at a
# pin, each midway between its early and late value so that the 5%
# variation cancels, with the falling edge counted from its own time. The
# node's own transition for each edge is returned as well.
proc edge_arrivals {pin clock} {
  with_output_to_variable text [list report_arrival $pin]
  set half [expr {[get_property [get_clocks $clock] period] * $::ps_per_unit / 2.0}]
  set result {}
  foreach {edge offset} [list ^ 0.0 v $half] {
    set found {}
    foreach line [split $text "\n"] {
      set head "($clock $edge) "
      if {[string first $head $line] != 0} {
        continue
      }
      if {![regexp {^\S+ \S+\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> rise_early rise_late fall_early fall_late]} {
        fail "arrival at [get_full_name $pin] not read: $line"
      }
      foreach {transition early late} [list r $rise_early $rise_late f $fall_early $fall_late] {
        if {$early ne "---"} {
          lappend found $transition [expr {($early + $late) / 2.0 * $::ps_per_unit - $offset}]
        }
      }
    }
    if {[llength $found] != 2} {
      return {}
    }
    lappend result {*}$found
  }
  return $result
}

# ----------------------------------------------------------------------------
# Path from the block's clock pin to each mux output
# ----------------------------------------------------------------------------

proc driver_of {pin} {
  set net [get_nets -of_objects $pin]
  foreach candidate [get_pins -quiet -of_objects $net] {
    if {[get_property $candidate direction] eq "output" \
        && ![get_property [get_cells -of_objects $candidate] is_hierarchical]} {
      return $candidate
    }
  }
  # A partition's input net carries the name of its port, whose pin leads
  # on to the top's net.
  set boundary [get_pins -quiet [get_full_name $net]]
  if {[llength $boundary] == 1 && [get_property [get_cells -of_objects $boundary] is_hierarchical] \
      && [get_full_name $boundary] ne [get_full_name $pin]} {
    return [driver_of $boundary]
  }
  set ports [get_ports -quiet -of_objects $net]
  if {[llength $ports] == 1} {
    return $ports
  }
  fail "no driver of [get_full_name $pin]"
}

# The path is followed backwards from the mux output. At each cell the one
# input that the clock reaches is taken.
proc clock_path {end clock} {
  set path [list $end]
  set pin $end
  while {[llength [get_ports -quiet [get_full_name $pin]]] == 0} {
    set cell [get_cells -of_objects $pin]
    set inputs {}
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[llength [edge_arrivals $input $clock]] > 0} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1} {
      fail "[llength $inputs] inputs of [get_full_name $cell] carry $clock"
    }
    set input [lindex $inputs 0]
    set pin [driver_of $input]
    set path [linsert $path 0 $input]
    set path [linsert $path 0 $pin]
    if {[llength $path] > 400} {
      fail "clock path to [get_full_name $end] not closed"
    }
  }
  return $path
}

set clock [dict get $path_clock $mode]
set stage_lines {}
set rows {}
foreach partition $partitions {
  set end [get_pins $partition/u_port_clock_mux.u_clock_out/Y]
  set path [clock_path $end $clock]
  lappend stage_lines "" "$clock to $partition/u_port_clock_mux.u_clock_out/Y" ""
  lappend stage_lines [format "%-62s %-24s %8s %8s %8s %8s" stage cell rise fall added total]
  set previous {}
  foreach pin $path {
    lassign [edge_arrivals $pin $clock] rise_transition rise fall_transition fall
    if {$previous ne {}} {
      lassign $previous previous_pin previous_rise previous_fall
      set rise_delay [expr {$rise - $previous_rise}]
      set fall_delay [expr {$fall - $previous_fall}]
      set same_cell [expr {[llength [get_ports -quiet [get_full_name $previous_pin]]] == 0 \
        && [get_full_name [get_cells -of_objects $previous_pin]] eq [get_full_name [get_cells -of_objects $pin]]}]
      if {$same_cell} {
        set what [get_full_name [get_cells -of_objects $pin]]
        set master [get_property [get_cells -of_objects $pin] ref_name]
      } else {
        set what "net to [get_full_name $pin]"
        set master "(wire)"
      }
      lappend stage_lines [format "%-62s %-24s %8.1f %8.1f %+8.1f %+8.1f" $what $master \
        $rise_delay $fall_delay [expr {$fall_delay - $rise_delay}] [expr {$fall - $rise}]]
    } else {
      lappend stage_lines [format "%-62s %-24s %8.1f %8.1f %8s %+8.1f" [get_full_name $pin] "(clock pin)" \
        $rise $fall "" [expr {$fall - $rise}]]
    }
    set previous [list $pin $rise $fall]
  }
}

# ----------------------------------------------------------------------------
# Distortion at mux outputs and registers
# ----------------------------------------------------------------------------

proc owner {name partitions} {
  foreach partition $partitions {
    if {[string first "$partition/" $name] == 0} {
      return $partition
    }
  }
  return top
}

# A row gives the falling minus the rising arrival over the pins of one
# part, and the shortest phase that it leaves.
proc distortion_row {mode corner clock part where pins} {
  set values {}
  foreach pin $pins {
    set arrivals [edge_arrivals $pin $clock]
    if {[llength $arrivals] == 0} {
      fail "$clock reaches [get_full_name $pin] with only one edge"
    }
    lassign $arrivals - rise - fall
    lappend values [expr {$fall - $rise}]
  }
  if {[llength $values] == 0} {
    fail "no $where of $clock in $part"
  }
  set half [expr {[get_property [get_clocks $clock] period] * $::ps_per_unit / 2.0}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set worst [expr {max(abs($low), abs($high))}]
  list $mode $corner $clock $part $where [llength $values] [format %+.1f $mean] [format %+.1f $low] \
    [format %+.1f $high] [format %.1f [expr {50.0 * ($half + $mean) / $half}]] [format %.1f [expr {$half - $worst}]]
}

foreach clock $clocks {
  set registers {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
      continue
    }
    if {[string match *u_port_clock_mux.u_* [get_full_name $cell]]} {
      continue
    }
    dict lappend registers [owner [get_full_name $pin] $partitions] $pin
  }

  foreach part [concat top $partitions] {
    set muxes {}
    set prefix [expr {$part eq "top" ? "" : "$part/"}]
    if {$clock ne "clk_core"} {
      lappend muxes [get_pins -quiet ${prefix}u_port_clock_mux.u_clock_out/Y]
    }
    if {$clock ne "clk_mem_fast" && $clock ne "clk_mem_slow"} {
      lappend muxes [get_pins -quiet ${prefix}u_core_clock_mux.u_clock_out/Y]
    }
    set muxes [concat {*}$muxes]
    if {[llength $muxes] > 0} {
      lappend rows [distortion_row $mode $corner $clock $part "mux outputs" $muxes]
    }
    if {[dict exists $registers $part]} {
      lappend rows [distortion_row $mode $corner $clock $part registers [dict get $registers $part]]
    }
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report [open $report_stem.txt w]
puts $report "Duty-cycle distortion of $top, mode $mode, corner $corner (ps)"
puts $report ""
puts $report "Each stage lists the delay of the source's rising and falling edge, what"
puts $report "the stage adds to the falling minus the rising arrival, and that sum."
puts $report [join $stage_lines "\n"]
close $report

set table [open $report_stem.row w]
foreach row $rows {
  puts $table [join $row |]
}
close $table
puts "Clock duty $mode $corner: [llength $rows] rows"
