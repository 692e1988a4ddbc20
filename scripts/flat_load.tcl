# ============================================================================
# flat_load.tcl : both levels linked flat, with parasitics and constraints
# ============================================================================

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
  return $::env($name)
}

set top               [setting FLAT_TOP]
set partitions        [setting FLAT_PARTITIONS]
set mode              [setting FLAT_MODE]
set corner            [setting FLAT_CORNER]
set report_stem       [setting FLAT_REPORT]
set unannotated_limit [setting FLAT_UNANNOTATED_LIMIT]

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Parasitics of a partition are given as INSTANCE=FILE
set spef_reads {}
foreach entry [setting FLAT_SPEFS] {
  if {[regexp {^([^=]+)=(.+)$} $entry -> path file]} {
    lappend spef_reads $path $file
  } else {
    lappend spef_reads "" $entry
  }
}

foreach partition $partitions {
  if {![dict exists $spef_reads $partition]} {
    fail "no parasitics given for $partition"
  }
}

set missing {}
foreach file [concat [setting FLAT_LIBS] [setting FLAT_NETLISTS] [dict values $spef_reads] \
                [setting FLAT_SDC] [setting FLAT_EXTRA_SDC]] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  fail "missing input: [join $missing {, }]"
}
foreach name {FLAT_LIBS FLAT_NETLISTS FLAT_SPEFS FLAT_SDC} {
  if {[llength [setting $name]] == 0} {
    fail "$name is empty"
  }
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

foreach lib [setting FLAT_LIBS] {
  read_liberty $lib
}
foreach netlist [setting FLAT_NETLISTS] {
  read_verilog $netlist
}
if {[catch {link_design $top} message]} {
  fail "link of $top: $message"
}

# A cell found in no library becomes an empty box and hides its paths. Only
# the fillers, taps and decaps may do so.
set references {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical]} {
    dict incr references [get_property $cell ref_name]
  }
}
set empty_boxes {}
dict for {reference count} $references {
  if {[llength [get_lib_cells -quiet */$reference]] > 0} {
    continue
  }
  set physical 0
  foreach pattern [setting FLAT_PHYSICAL_ONLY] {
    if {[string match $pattern $reference]} {
      set physical 1
    }
  }
  if {!$physical} {
    lappend empty_boxes "$reference ($count)"
  }
}
if {[llength $empty_boxes] > 0} {
  fail "cells in no library: [join $empty_boxes {, }]"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The partition's file is read once for every instance of it.
foreach {path file} $spef_reads {
  if {$path eq ""} {
    set command [list read_spef $file]
  } else {
    if {[llength [get_cells -quiet $path]] == 0} {
      fail "no instance $path for $file"
    }
    set command [list read_spef -path $path $file]
  }
  if {[catch $command message]} {
    fail "[join $command]: $message"
  }
}

# Every driver of a net with loads must be annotated in full. A driver that
# is listed but drives nothing (an unused adder carry, say) is left out.
proc drives_nothing {name} {
  if {[llength [get_pins -quiet $name]] > 0} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[llength [get_ports -quiet $name]] > 0} {
    set net [get_nets -quiet $name]
  } else {
    return 0
  }
  if {[llength $net] == 0} {
    return 1
  }
  set reached [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
  return [expr {$reached <= 1}]
}

with_output_to_variable listing {report_parasitic_annotation -report_unannotated}
set parts [concat top $partitions]
foreach part $parts {
  set unannotated($part) 0
}
set kind none
set unannotated_names {}
foreach line [split $listing "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set kind full
    continue
  }
  if {[regexp {^Found \d+ partially} $line]} {
    set kind partial
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $kind eq "none"} {
    continue
  }
  if {$kind eq "full" && [drives_nothing $name]} {
    continue
  }
  set part top
  foreach partition $partitions {
    if {[string first "$partition/" $name] == 0} {
      set part $partition
    }
  }
  incr unannotated($part)
  lappend unannotated_names "$kind $name"
}

set annotation [open $report_stem.annotation.txt w]
puts $annotation [format "%-10s %12s" part unannotated]
set total_unannotated 0
foreach part $parts {
  puts $annotation [format "%-10s %12d" $part $unannotated($part)]
  incr total_unannotated $unannotated($part)
}
puts $annotation ""
puts $annotation [join $unannotated_names "\n"]
close $annotation
puts "Drivers without full parasitics: $total_unannotated ([join [lmap part $parts {string cat $part " " $unannotated($part)}] {, }])"
if {$total_unannotated > $unannotated_limit} {
  fail "$total_unannotated drivers of loaded nets lack parasitics, more than $unannotated_limit, see $report_stem.annotation.txt"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival of the routed trees, so
# the constraints are read after the parasitics. The sign-off helper
# measures that arrival only once it is told that the trees exist.
set ::clock_tree_built 1

set unmatched_queries {}
set watched_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $watched_commands {
  rename ::$command ::unwatched_$command
  proc ::$command {args} [string map [list @ $command] {
    set found [::unwatched_@ {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched_queries "@ $args"
    }
    return $found
  }]
}
foreach sdc [concat [setting FLAT_SDC] [setting FLAT_EXTRA_SDC]] {
  if {[catch {read_sdc $sdc} message]} {
    fail "read_sdc $sdc: $message"
  }
}
foreach command $watched_commands {
  rename ::$command {}
  rename ::unwatched_$command ::$command
}
if {[llength $unmatched_queries] > 0} {
  fail "constraints that match nothing: [join $unmatched_queries {; }]"
}

set ps_per_unit [expr {1.0 / [sta::time_sta_ui 1e-12]}]
puts "Loaded $top in mode $mode at corner $corner"
