# ============================================================================
# setup.tcl : libraries, design and checkpoints shared by every stage
# ============================================================================

set level     $::env(LEVEL)
set design    $::env(DESIGN)
set level_dir $::env(LEVEL_DIR)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Kit and macro views
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(PNR_LIBS) {
  read_liberty $lib
}

source $::env(FLOW_DIR)/checks.tcl

# ----------------------------------------------------------------------------
# Shared procedures
# ----------------------------------------------------------------------------

proc load_stage {name} {
  read_db $::level_dir/$name.odb
}

proc load_constraints {} {
  watch_queries
  read_sdc $::env(SDC_FILE)
  unwatch_queries
  check_constraints
  source $::env(RC_TCL)

  # The kit's clock wire value is an average over M2 to M7. Trees are
  # routed on M5 and above, so estimate clock nets with M5.
  set_wire_rc -clock -layer M5
}

# Every mode at SS and FF in one session, after the tree with the clocks
# propagated and the port budgets counted from the tree's mean arrival.
# The parasitics come first, because the constraints pick the register
# nearest the mean arrival as they are read, as sign-off does.
proc load_scenes {{tree_built 1} {parasitics {}}} {
  foreach lib $::env(PNR_FAST_LIBS) {
    read_liberty $lib
  }
  source $::env(RC_TCL)
  set_wire_rc -clock -layer M5
  uplevel #0 $parasitics
  set ::clock_tree_built $tree_built
  watch_queries
  foreach mode $::env(MODES) {
    read_sdc -mode $mode $::env(MODE_SDC_STEM).$mode.sdc
  }
  unwatch_queries
  foreach query $::unmatched_queries {
    puts "Error: constraint matches nothing: $query"
  }
  if {[llength $::unmatched_queries] > 0} {
    fail "the constraints leave gaps, see above"
  }
  foreach mode $::env(MODES) {
    define_scene ${mode}_ss -mode $mode -liberty $::env(PNR_LIBS)
    define_scene ${mode}_ff -mode $mode -liberty $::env(PNR_FAST_LIBS)
  }

  # Parasitics read before a scene exists never reach it, so the scenes
  # would time on bare pins. They are read again for the scenes.
  if {$parasitics eq "extract"} {
    read_spef $::level_dir/extracted.spef
  } else {
    uplevel #0 $parasitics
  }
  if {$parasitics ne ""} {
    check_wire_load
  }
}

# Fails when the scenes see no wire on the first clock pin's net
proc check_wire_load {} {
  set port [lindex $::env(CLOCK_PORTS) 0]
  set net [get_nets -of_objects [get_ports $port]]
  with_output_to_variable text {report_net -digits 4 [get_full_name $net]}
  if {![regexp {Wire capacitance: ([0-9.]+)} $text -> wire]} {
    fail "no wire capacitance reported on [get_full_name $net]"
  }
  if {$wire <= 0.0} {
    fail "the scenes time [get_full_name $net] without its wire"
  }
}

# The routed design's parasitics, for timing and for reading the constraints.
# The extraction reaches the timer through a SPEF file, so that no stage
# times on estimates by mistake.
proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::level_dir/extracted.spef
  write_spef $spef
  read_spef $spef
}

# A clock pad is one buffer, or on a chain named in CLOCK_PAIR_CHAINS a pair
# of equal inverters. A pair passes each edge once rising and once falling
# through the same cell and load, so it keeps the clock's duty cycle, which
# a buffer does not. It costs more cells, and the timer spreads the early
# and late arrivals of a chain of short stages further apart, so pairs are
# kept to the paths whose duty cycle is specified.
proc pad_unit {prefix} {
  foreach pattern $::env(CLOCK_PAIR_CHAINS) {
    if {[string match $pattern $prefix]} {
      return pair
    }
  }
  return cell
}

# Pads of one unit in front of the loads given. A pair is inserted as two
# buffers that are then given the inverter. Held loads (pads, clock mux
# stages) are freed while their input net changes. Pads are held too, since
# they are there only for their delay.
proc insert_pad {loads name unit} {
  set block [ord::get_db_block]
  set held {}
  foreach load $loads {
    set inst [$block findInst [get_full_name [get_cells -of_objects $load]]]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }

  set halves [expr {$unit eq "pair" ? {a b} : {{}}}]
  set pads {}
  foreach half $halves {
    lappend pads [insert_buffer -load_pins $loads -load_pins_on_diff_nets -buffer_cell $::env(CLOCK_PAD_CELL) \
      -buffer_name ${name}${half} -net_name ${name}${half}_net]
  }
  foreach inst $held {
    $inst setDoNotTouch 1
  }

  foreach pad $pads {
    if {$unit eq "pair"} {
      [$block findInst [get_full_name $pad]] swapMaster [[ord::get_db] findMaster $::env(CLOCK_PAD_INVERTER)]
    }
    set_dont_touch $pad
  }
  return $pads
}

# Mean arrival of a clock's rising edge at the pins given, in ps
proc mean_arrival {pins clock scene} {
  set head "($clock ^) r "
  set total 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_full_name $pin]]
    set at [string first $head $text]
    if {$at < 0} {
      continue
    }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      fail "arrival at [get_full_name $pin] not read: $text"
    }
    set total [expr {$total + ($early + $late) / 2.0}]
    incr count
  }
  if {$count == 0} {
    fail "no arrival of $clock at the [llength $pins] pins given"
  }
  return [expr {$total / $count}]
}

# Mean early and late arrival of a clock's rising edge at the pins given
proc mean_arrival_edges {pins clock scene} {
  set head "($clock ^) r "
  set early_total 0.0
  set late_total  0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_full_name $pin]]
    set at [string first $head $text]
    if {$at < 0} {
      continue
    }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      fail "arrival at [get_full_name $pin] not read: $text"
    }
    set early_total [expr {$early_total + $early}]
    set late_total  [expr {$late_total + $late}]
    incr count
  }
  if {$count == 0} {
    fail "no arrival of $clock at the [llength $pins] pins given"
  }
  return [list [expr {$early_total / $count}] [expr {$late_total / $count}]]
}

# Arrival of a clock's rising edge at a pin, or nothing where the pin
# carries it inverted (between the two inverters of a pad)
proc rising_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_full_name $pin]]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    fail "$clock does not reach [get_full_name $pin]"
  }
  set rest [string range $text [expr {$at + [string length $head]}] end]
  if {[string match ---* $rest]} {
    return ""
  }
  if {[scan $rest %f:%f early late] != 2} {
    fail "arrival at [get_full_name $pin] not read: $text"
  }
  return [expr {($early + $late) / 2.0}]
}

# Clock pins of a clock's registers in the current mode, one in every
# step'th, for a quick mean
proc sinks_of {clock {step 7}} {
  set sinks {}
  set index 0
  foreach sink [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $sink] is_macro]} {
      continue
    }
    if {[incr index] % $step == 0} {
      lappend sinks $sink
    }
  }
  if {[llength $sinks] == 0} {
    fail "no registers of $clock"
  }
  return $sinks
}

# The legalizer keeps every cell of no group out of every region, inclusive
# ones too. A cell that a step puts at a point inside a region is therefore
# set there again and joins that region's group, and so does every cell
# that repair left inside a region, before each legal placement.
proc region_group_at {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [lindex [$region getGroups] 0]
      }
    }
  }
  return ""
}

# A point up to 20 um from a region, in the halos and SRAM columns between
# the regions, where no row lies, is taken into the nearest region. The
# legalizer would else put the cell in the nearest free row, which for a
# scan route along the partitions' north edge was the pin strip under them,
# 70 um away (run top-23).
proc hold_in_region {cell x y} {
  set inst   [[ord::get_db_block] findInst [get_full_name $cell]]
  set master [$inst getMaster]
  set x [dbu $x]
  set y [dbu $y]
  set reach [dbu 20.0]
  set best ""
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      set inside_x [expr {min(max($x, [$box xMin] + [$master getWidth]), [$box xMax] - [$master getWidth])}]
      set inside_y [expr {min(max($y, [$box yMin] + [$master getHeight]), [$box yMax] - [$master getHeight])}]
      set distance [expr {abs($inside_x - $x) + abs($inside_y - $y)}]
      if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 0])} {
        set best [list $distance $inside_x $inside_y [lindex [$region getGroups] 0]]
      }
    }
  }
  if {$best eq ""} {
    return
  }
  lassign $best distance x y group
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $group addInst $inst
}

proc adopt_region_cells {} {
  set adopted 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getGroup] ne "NULL" || ![$inst isPlaced] || [$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    set group [region_group_at [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$group ne ""} {
      $group addInst $inst
      incr adopted
    }
  }
  if {[llength [[ord::get_db_block] getRegions]] > 0} {
    puts "Regions: $adopted cells placed inside a region joined its group"
  }
}

# Regions hold the logic through its legal placement. The clock tree builder
# puts its buffers only where no region lies, which would draw every leaf
# buffer out of the regions, so the regions and groups are taken away
# before the trees. Later steps move a placed cell only a little.
proc release_regions {} {
  set block [ord::get_db_block]
  set count 0
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
    incr count
  }
  if {$count > 0} {
    puts "Regions: $count released"
  }
}

proc save_stage {name} {
  write_db $::level_dir/$name.odb
  write_def $::level_dir/$name.def
}

# A step runs the tool's own hook where one is given, else the plain
# OpenROAD commands.
proc step {name commands} {
  set hook [file join $::env(LAYOUT_HOOKS) $name.tcl]
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
  } else {
    uplevel 1 $commands
  }
}

proc fail {message} {
  puts "Error: $message"
  exit 1
}

proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Every plain flop of the kit has a scan twin with the same D, CLK and QN:
# DFFHQNx2_ASAP7_75t_L becomes SDFHx2_ASAP7_75t_L.
proc scan_twin {master_name} {
  if {![regexp {^DFF([HL])QN(x[1-3])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge size kit]} {
    return ""
  }
  return "SDF${edge}${size}_$kit"
}

proc scan_excluded {inst_name} {
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $inst_name]} {
      return 1
    }
  }
  return 0
}
