# ============================================================================
# detail_place.tcl : port buffers, repair and legal placement
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

load_stage 8_scan_stitch
load_constraints

set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port buffers and electrical repair
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# buffer_ports passes over a port that case analysis holds, which the scan
# outputs are, driven by their chain-end gates. Each gets its buffer here,
# beside its pin.
foreach port [get_ports $::env(SCAN_OUT_PORT)*] {
  set net [get_nets -of_objects $port]
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  if {[get_property $driver is_buffer]} {
    continue
  }
  set box [[lindex [[[ord::get_db_block] findBTerm [get_full_name $port]] getBPins] 0] getBBox]
  regsub -all {[^A-Za-z0-9]+} [get_full_name $port] _ name
  insert_buffer -net $net -buffer_cell $::env(PORT_BUFFER) \
    -location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \
    -buffer_name [string trimright $name _]_port_buffer -net_name [string trimright $name _]_port_net
}

# A clock mux's NAND2 stages are matched in pairs, so repair must neither
# resize them nor change their threshold. They are held from here on, once
# the scan trees that reach their select inputs are built.
foreach pattern $::env(CLOCK_MUX_CELLS) {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] == 0} {
    fail "no clock mux cell matches $pattern"
  }
  set_dont_touch $cells
}

# The scan enable is held by case analysis in the functional mode, and
# still needs its own tree to every scan flop.
step repair_design {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
}

# Setup repair on the placement estimates, where a level keeps none of the
# global placement's own
if {$::env(PLACE_REPAIR_SETUP)} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
}

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

adopt_region_cells
detailed_placement

# Legal placement takes each unit's cells back into its region, also those
# that setup repair moved out toward the far end of a crossing, which leaves
# long wires behind. They are repaired once more.
if {$::env(PLACE_REPAIR_SETUP)} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  adopt_region_cells
  detailed_placement
}
improve_placement
optimize_mirroring
check_placement -verbose
global_connect
check_macros
check_supplies

# ----------------------------------------------------------------------------
# Placed timing
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report_base $level_dir/9_place_detail
source $::env(FLOW_DIR)/timing_report.tcl

save_stage 9_place_detail
