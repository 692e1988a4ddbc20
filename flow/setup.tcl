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
