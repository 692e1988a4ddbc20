# ============================================================================
# pins.tcl : top pin plan, links south, host north, registers west
# ============================================================================

source $::env(FLOW_DIR)/$level/plan.tcl

set core_top [microns [[$block getCoreArea] yMax]]

# ----------------------------------------------------------------------------
# South edge, links
# ----------------------------------------------------------------------------

# Each link pin of the top lands right below the partition pin that it
# feeds, on the same layer, so that the wire through the strip is straight.
# Nets that reach several partitions (the memory clocks) are left for later.
set placed_link 0
foreach name $::env(PARTITIONS) {
  set inst [$block findInst $name]
  set bottom [[$inst getBBox] yMin]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    if {[$pin_box yMin] > $bottom} {
      continue
    }
    set bterms [$net getBTerms]
    set partitions 0
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} {
        incr partitions
      }
    }
    if {[llength $bterms] != 1 || $partitions != 1} {
      continue
    }
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [$shape getTechLayer]
    set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    place_pin -pin_name [[lindex $bterms 0] getName] -layer [$layer getName] \
      -location [list $x $die_ymin] -force_to_die_boundary
    incr placed_link
  }
}
puts "Pins: $placed_link link pins placed under their partition pins"

# Both memory clocks feed all four partitions from the centre of the edge.
set centre_x [expr {$die_xmin + $die_width / 2}]
set clock_pitch 1.728
place_pin -pin_name clk_mem_fast -layer $vertical_layer \
  -location [list [expr {$centre_x - $clock_pitch}] $die_ymin] -force_to_die_boundary
place_pin -pin_name clk_mem_slow -layer $vertical_layer \
  -location [list [expr {$centre_x + $clock_pitch}] $die_ymin] -force_to_die_boundary

# Link resets that also reach the top's own logic stay over their partition.
set p 0
foreach name $::env(PARTITIONS) {
  lassign [partition_origin $p $die_width] x y
  constrain_pins [port_names rst_mem${p}_n mem${p}_*] bottom $x [expr {$x + $partition_width}]
  incr p
}

# ----------------------------------------------------------------------------
# North edge, host
# ----------------------------------------------------------------------------

# Port p's read returns leave above its read-return SRAMs, over the east
# half of its partition.
set p 0
foreach name $::env(PARTITIONS) {
  lassign [partition_origin $p $die_width] x y
  constrain_pins [port_names host_rd${p}_*] top [expr {$x + $partition_width / 2}] [expr {$x + $partition_width}]
  incr p
}

# Commands and write data enter at the centre, beside the core clock.
set host_span [expr {$partition_width}]
constrain_pins [port_names host_cmd_* host_wr_* rst_core_n] \
  top [expr {$centre_x - $host_span / 2}] [expr {$centre_x + $host_span / 2}]
place_pin -pin_name clk_core -layer $vertical_layer \
  -location [list $centre_x $die_ymax] -force_to_die_boundary

# ----------------------------------------------------------------------------
# West edge, registers and scan
# ----------------------------------------------------------------------------

set die_height [expr {$die_ymax - $die_ymin}]
set middle_y   [expr {$die_ymin + $die_height / 2}]
constrain_pins [port_names reg_*] left $middle_y $die_ymax
constrain_pins [port_names scan_*] left $die_ymin $middle_y
place_pin -pin_name clk_scan -layer $horizontal_layer \
  -location [list $die_xmin $middle_y] -force_to_die_boundary
