# ============================================================================
# sdf.tcl : delays of a routed level at one corner
# ============================================================================

# Each corner runs in a session of its own with only that corner's cells,
# so the parasitics land in the one default scene.
foreach lib $::env(SDF_LIBS) {
  read_liberty $lib
}
read_db $::env(SDF_DB)
read_spef $::env(SDF_SPEF)

set sdf_file   $::env(SDF_FILE)
set folder     [file dirname $sdf_file]
set delay      $::env(SDF_DELAY)
set partitions [expr {[info exists ::env(SDF_PARTITIONS)] ? $::env(SDF_PARTITIONS) : ""}]
set boundary   [expr {[info exists ::env(SDF_BOUNDARY)] ? $::env(SDF_BOUNDARY) : ""}]
set instance   [file rootname [file tail $sdf_file]]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Parasitics that missed the scene leave every net with pin loads alone, so
# the net with the most wire capacitance is reported and must have some.
set longest ""
set longest_cap 0.0
foreach net [get_nets *] {
  set cap [get_property $net wire_capacitance]
  if {$cap > $longest_cap} {
    set longest $net
    set longest_cap $cap
  }
}
if {$longest eq ""} {
  puts "Error: no net carries wire capacitance from $::env(SDF_SPEF)"
  exit 1
}
report_net [get_full_name $longest]

# ----------------------------------------------------------------------------
# Partition boundary
# ----------------------------------------------------------------------------

# A partition's file is written for one instance, with the slews and loads
# that the top puts on that instance's pins and the clock arrival there.
set pin_arrival(clk_core)     0.0
set pin_arrival(clk_mem_fast) 0.0
set pin_arrival(clk_mem_slow) 0.0
if {$boundary ne ""} {
  source $boundary
}

foreach partition $partitions {
  set cell [get_cells $partition]
  if {[llength $cell] == 0} {
    puts "Error: no partition instance $partition"
    exit 1
  }
  set out [open $folder/$partition.boundary w]
  foreach pin [get_pins -of_objects $cell] {
    set port [get_property $pin name]
    set net  [get_nets -quiet -of_objects $pin]
    if {[get_property $pin direction] eq "input"} {
      foreach {edge check} {rise max fall max rise min fall min} {
        set slew [get_property $pin slew_${check}_$edge]
        puts $out [format "set_input_transition -%s -%s %.3f \[get_ports {%s}\]" $edge $check $slew $port]
      }
    } elseif {[llength $net] > 0} {
      set load [expr {[get_property $net capacitance] - [get_property [get_property $pin liberty_port] capacitance]}]
      puts $out [format "set_load %.3f \[get_ports {%s}\]" $load $port]
    }
  }
  close $out
}

# ----------------------------------------------------------------------------
# Delays
# ----------------------------------------------------------------------------

write_sdf -divider . -compute_unused_arcs $sdf_file.all

# The partitions are simulated from their own netlists and files, so the
# cells of their timing models are taken out of the top's file. A cell
# block of the file opens with " (CELL" and closes with " )".
set masters [lsort -unique [lmap partition $partitions {get_property [get_cells $partition] ref_name}]]
set source  [open $sdf_file.all r]
set result  [open $sdf_file w]
set removed 0
while {[gets $source line] >= 0} {
  if {$line eq " (CELL"} {
    gets $source type_line
    if {[regexp {^\s*\(CELLTYPE "([^"]+)"\)} $type_line -> type] && $type in $masters} {
      while {[gets $source line] >= 0 && $line ne " )"} {}
      incr removed
      continue
    }
    puts $result $line
    set line $type_line
  }
  puts $result $line
}
close $source
close $result
file delete $sdf_file.all

if {$removed != [llength $partitions]} {
  puts "Error: $removed partition cells taken out of $sdf_file, [llength $partitions] expected"
  exit 1
}

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------

# The pin budgets count from the mean arrival of each clock's rising edge
# at the registers, here with the same delays that the simulation takes.
# A partition adds the top's arrival at its pin to its own.
create_clock -name clk_core     -period 1000 [get_ports clk_core]
create_clock -name clk_mem_fast -period 1250 [get_ports clk_mem_fast]
create_clock -name clk_mem_slow -period 1667 [get_ports clk_mem_slow]
set_propagated_clock [all_clocks]

proc mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_${::delay}_rise]}]
    incr count
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$total / $count + $::pin_arrival($clock)}]
}

foreach partition $partitions {
  set out [open $folder/$partition.boundary a]
  foreach clock {clk_core clk_mem_fast clk_mem_slow} {
    set arrival [get_property [get_pins $partition/$clock] arrival_${delay}_rise]
    puts $out [format "set pin_arrival(%s) %.3f" $clock $arrival]
  }
  close $out
}

# The port-clock mux enables are held for one source at a time, so that the
# enable flops' own paths do not count as clock arrivals.
set enables [get_pins -quiet {u_port_clock_mux.u_fast_hold/QN u_port_clock_mux.u_slow_hold/QN}]
set arrivals [open $folder/$instance.arrival w]
foreach {clock fast slow} {clk_core 1 0 clk_mem_fast 1 0 clk_mem_slow 0 1} {
  if {[llength $enables] == 2} {
    set_case_analysis $fast [lindex $enables 0]
    set_case_analysis $slow [lindex $enables 1]
  }
  set arrival [mean_arrival $clock]
  if {$arrival ne ""} {
    puts $arrivals [format "%s %.1f" $clock $arrival]
  }
}
close $arrivals

puts "SDF $sdf_file written, $removed partition cells taken out"
