# ============================================================================
# input_hold.tcl : hold margin at the registers behind input pins
# ============================================================================

# A session of its own after every change to the clock trees, so that the
# constraints pick their reference register as the final reading will.
source $::env(FLOW_DIR)/setup.tcl

load_stage 15_eco
load_scenes 1 extract

set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# A level may keep some checks from repair, with its reason.
if {[file exists $::env(FLOW_DIR)/$level/repair_scope.tcl]} {
  source $::env(FLOW_DIR)/$level/repair_scope.tcl
}

# ----------------------------------------------------------------------------
# Hold at the input pins
# ----------------------------------------------------------------------------

# Port budgets count from the register nearest the mean clock arrival, which
# each reading of the constraints picks anew, at every corner alone in
# sign-off. A register that an input reaches directly may be clocked up to
# half the tree's spread after that one, and flat timing takes that mean
# over the partitions' registers too, which the top's constraints cannot
# see. Paths from input pins and to output pins therefore keep a wider hold
# margin, given by one delay cell on each path concerned. The cell goes on
# the pin nearest the path's end whose setup has room for it, because a
# register's D pin often also ends a data path that hold cells have already
# slowed (a load enable from host_cmd_valid and the held data behind it).
# Pin of the short path nearest its end with setup room, on a net and cell
# that are free, or none
proc pad_pin {end} {
  set first 1
  # The walk ends at the startpoint: on a path from a hardened block that is
  # the block's clock pin, and the clock network lies behind it.
  set start [get_full_name [[$end startpoint] pin]]
  foreach pin [[$end path] pins] {
    set name [get_full_name $pin]
    if {$name eq $start} {
      break
    }
    if {[llength [get_ports -quiet $name]] > 0} {
      if {$first} {
        set first 0
        continue
      }
      break
    }
    set first 0
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set net  [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[$net isDoNotTouch] || [$inst isDoNotTouch]} {
      continue
    }
    if {[get_property $pin slack_max] >= $::env(PORT_HOLD_SETUP_ROOM)} {
      return $name
    }
  }
  return ""
}

# Pins to pad on the paths from input pins and to output pins whose hold
# slack is under the margin. A level may give paths to its output pins a
# margin of their own (port_hold.tcl).
set output_margin $::env(PORT_HOLD_MARGIN)
if {[file exists $::env(FLOW_DIR)/$level/port_hold.tcl]} {
  source $::env(FLOW_DIR)/$level/port_hold.tcl
}

proc short_port_paths {margin} {
  set pins {}
  set query [expr {max($margin, $::output_margin)}]
  foreach scene [lmap s [sta::scenes] {$s name}] {
    foreach end [find_timing_paths -scenes $scene -path_delay min -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $query] {
      set start [get_full_name [[$end startpoint] pin]]
      set stop  [get_full_name [lindex [[$end path] pins] 0]]
      set to_output [expr {[llength [get_ports -quiet $stop]] > 0}]
      if {[llength [get_ports -quiet $start]] == 0 && !$to_output} {
        continue
      }
      if {[sta::time_sta_ui [$end slack]] >= ($to_output ? $::output_margin : $margin)} {
        continue
      }
      set pin [pad_pin $end]
      if {$pin eq "" || $pin in $pins} {
        continue
      }
      lappend pins $pin
    }
  }
  return $pins
}

# A register that is still short after one cell gets another, up to three.
global_route -start_incremental
set index 0
for {set round 1} {$round <= 3} {incr round} {
  set pins [short_port_paths $::env(PORT_HOLD_MARGIN)]
  if {[llength $pins] == 0} {
    break
  }
  foreach pin $pins {
    set name input_hold_pad_[incr index]
    insert_buffer -load_pins [get_pins $pin] -buffer_cell $::env(HOLD_PAD_CELL) \
      -buffer_name $name -net_name ${name}_net
  }
  puts "Input hold pads, round $round: [llength $pins]"
}

# ----------------------------------------------------------------------------
# Setup margin on paths with hold cells
# ----------------------------------------------------------------------------

# The hold cells of the routed repair were counted before the trim, the ECO
# and the pads above, which can leave a path from an input pin short of the
# setup margin that sign-off's reading of the clock reference needs. Each
# hold cell on such a path is given the next smaller delay cell, and keeps
# it while the hold slack through it stays above the port hold margin. Paths
# to output pins are left as they are, because flat timing reads their hold
# in shift some 30 ps worse than the top alone does.
set smaller {HB4xp67 HB3xp67 HB3xp67 HB2xp67 HB2xp67 HB1xp67}
set block   [ord::get_db_block]
set resized 0
set seen    [dict create]
foreach end [find_timing_paths -path_delay max -slack_max $::env(SETUP_MARGIN) -group_path_count 100000 \
    -endpoint_path_count 1] {
  set pins [[$end path] pins]
  if {[llength [get_ports -quiet [get_full_name [lindex $pins 0]]]] > 0 || \
      [llength [get_ports -quiet [get_full_name [lindex $pins end]]]] == 0} {
    continue
  }
  set margin $::env(PORT_HOLD_MARGIN)
  foreach pin $pins {
    if {![regexp {^(hold[0-9]+)/Y$} [get_full_name $pin] -> cell] || [dict exists $seen $cell]} {
      continue
    }
    dict set seen $cell 1
    set inst   [$block findInst $cell]
    set master [[$inst getMaster] getName]
    if {![regexp {^(HB[0-9]xp67)(_ASAP7_75t_.*)$} $master -> kind flavour] || ![dict exists $smaller $kind]} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster [dict get $smaller $kind]$flavour]
    if {[get_property $pin slack_min] < $margin} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      continue
    }
    incr resized
  }
}
puts "Hold cells made smaller on paths short of the setup margin: $resized"

detailed_placement
global_route -end_incremental
detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
  -output_drc           $level_dir/16_input_hold.drc.rpt
step route_checks {
  check_placement -verbose
}
global_connect
check_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract
set report_base $level_dir/16_input_hold
source $::env(FLOW_DIR)/timing_scenes.tcl

save_stage 16_input_hold
