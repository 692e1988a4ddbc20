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
# Pin of the short path nearest its end with setup room on a free net, or
# none
proc pad_pin {end} {
  set first 1
  foreach pin [[$end path] pins] {
    set name [get_full_name $pin]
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
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
    if {[$net isDoNotTouch]} {
      continue
    }
    if {[get_property $pin slack_max] >= $::env(PORT_HOLD_SETUP_ROOM)} {
      return $name
    }
  }
  return ""
}

# Pins to pad on the paths from input pins and to output pins whose hold
# slack is under the margin
proc short_port_paths {margin} {
  set pins {}
  foreach scene [lmap s [sta::scenes] {$s name}] {
    foreach end [find_timing_paths -scenes $scene -path_delay min -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $margin] {
      set start [get_full_name [[$end startpoint] pin]]
      set stop  [get_full_name [lindex [[$end path] pins] 0]]
      if {[llength [get_ports -quiet $start]] == 0 && [llength [get_ports -quiet $stop]] == 0} {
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
