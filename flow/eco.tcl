# ============================================================================
# eco.tcl : timing repair on the routed design
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

load_stage 14_clock_trim
load_scenes 1 extract

set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------

# A level may keep some checks from repair, with its reason.
if {[file exists $::env(FLOW_DIR)/$level/repair_scope.tcl]} {
  source $::env(FLOW_DIR)/$level/repair_scope.tcl
}

# ----------------------------------------------------------------------------
# Hold cells that the trim left spare
# ----------------------------------------------------------------------------

# Hold was repaired before routing, on the clocks as they stood before their
# trim. On a path that now misses setup, hold cells are taken out in path
# order for as long as the hold slack through them, less their delays,
# stays above the hold margin, or above the port hold margin on a path to an
# output pin (see input_hold.tcl). Slacks and delays are the worst of every
# scene.
proc cell_delay {cell} {
  set in  [get_pins $cell/A]
  set out [get_pins $cell/Y]
  expr {max([get_property $out arrival_max] - [get_property $in arrival_max], \
            [get_property $out arrival_min] - [get_property $in arrival_min])}
}

proc take_out {cell} {
  set in_net  [get_nets -of_objects [get_pins $cell/A]]
  set out_net [get_nets -of_objects [get_pins $cell/Y]]
  foreach load [get_pins -of_objects $out_net -filter "direction == input"] {
    set load_name [get_full_name $load]
    disconnect_pin $out_net $load
    connect_pin $in_net $load_name
  }
  delete_instance $cell
  delete_net $out_net
}

set spare {}
set seen [dict create]
foreach end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  set budget ""
  set margin $::env(HOLD_MARGIN)
  if {[llength [get_ports -quiet [get_full_name [lindex [[$end path] pins] 0]]]] > 0} {
    set margin $::env(PORT_HOLD_MARGIN)
  }
  foreach pin [[$end path] pins] {
    if {![regexp {^(hold[0-9]+)/Y$} [get_full_name $pin] -> cell] || [dict exists $seen $cell]} {
      continue
    }
    dict set seen $cell 1
    # A cell that drives a pin stays, because taking it out would delete
    # the pin with its net.
    if {[llength [get_ports -quiet -of_objects [get_nets -of_objects [get_pins $cell/Y]]]] > 0} {
      continue
    }
    if {$budget eq ""} {
      set budget [expr {[get_property $pin slack_min] - $margin}]
    }
    set delay [cell_delay $cell]
    if {$delay <= $budget} {
      lappend spare $cell
      set budget [expr {$budget - $delay}]
    }
  }
}
puts "Hold cells on paths that miss setup: [dict size $seen], spare: [llength $spare]"

if {[llength $spare] > 0} {
  global_route -start_incremental
  foreach cell $spare {
    take_out $cell
  }
  detailed_placement
  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer    $::env(MAX_ROUTING_LAYER)
  extract
}

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------

# A round repairs setup and hold on the extracted wires, places the changed
# cells, and routes again only the nets that the changes touched.
step routed_repair {
  global_route -start_incremental
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  repair_timing -hold  -hold_margin  $::env(HOLD_MARGIN)
  detailed_placement
  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
    -output_drc           $level_dir/15_eco.drc.rpt
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract
set report_base $level_dir/15_eco
source $::env(FLOW_DIR)/timing_scenes.tcl

save_stage 15_eco
