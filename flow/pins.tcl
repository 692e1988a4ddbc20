# ============================================================================
# pins.tcl : block pins by interface and edge
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

load_stage 2_floorplan
load_constraints

set block     [ord::get_db_block]
set die       [$block getDieArea]
set die_xmin  [microns [$die xMin]]
set die_xmax  [microns [$die xMax]]
set die_ymin  [microns [$die yMin]]
set die_ymax  [microns [$die yMax]]
set die_width [expr {$die_xmax - $die_xmin}]

# Pins on the north and south edges sit on the vertical layers, those on
# the east and west edges on the horizontal ones. Pins placed one by one
# take the first layer of each list.
set vertical_layers   $::env(PIN_LAYER_VERTICAL)
set horizontal_layers $::env(PIN_LAYER_HORIZONTAL)
set vertical_layer    [lindex $vertical_layers 0]
set horizontal_layer  [lindex $horizontal_layers 0]

# Names of the ports that match and are not placed yet
proc port_names {args} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $args {
    foreach port [get_ports -quiet $pattern] {
      set name [get_full_name $port]
      if {[[$block findBTerm $name] getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend names $name
      }
    }
  }
  return $names
}

proc constrain_pins {names edge from to} {
  if {[llength $names] == 0} {
    return
  }
  set_io_pin_constraint -pin_names $names -region $edge:[format %.3f $from]-[format %.3f $to]
}

source $::env(FLOW_DIR)/$level/pins.tcl

place_pins \
  -hor_layers   $horizontal_layers \
  -ver_layers   $vertical_layers \
  -min_distance $::env(PIN_MIN_DISTANCE)

save_stage 3_pins
