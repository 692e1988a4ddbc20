# ============================================================================
# macros.tcl : each port's three SRAMs over its partition
# ============================================================================

source $::env(FLOW_DIR)/$level/plan.tcl

set block     [ord::get_db_block]
set die_width [microns [[$block getDieArea] dx]]
set core_top  [microns [[$block getCoreArea] yMax]]

# ----------------------------------------------------------------------------
# SRAMs by port
# ----------------------------------------------------------------------------

# The port comes from the instance name, the role from the master. Of the
# two register files of a port the first by name takes the upper site.
set found [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $::env(SRAM_NAMES)} {
    continue
  }
  set name [$inst getName]
  if {![regexp [lindex $::env(SRAM_PORT_PATTERN) 0] $name -> p]} {
    fail "SRAM $name has no port digit in its name"
  }
  dict lappend found "$p $master" $name
}

for {set p 0} {$p < [llength $::env(PARTITIONS)]} {incr p} {
  set sites [sram_sites $p $die_width $core_top]

  set rams [lsort [dict get $found "$p fakeram_256x128"]]
  set regfiles [lsort [dict get $found "$p fakeregfile_128x64"]]
  if {[llength $rams] != 1 || [llength $regfiles] != 2} {
    fail "port $p has [llength $rams] write-merge and [llength $regfiles] read-return SRAMs, 1 and 2 planned"
  }

  foreach {name site} [list [lindex $rams 0] ram [lindex $regfiles 0] high [lindex $regfiles 1] low] {
    lassign [dict get $sites $site] x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    puts [format "Macro: %-48s %-4s (%8.3f, %8.3f) %s" $name $site $x $y $orientation]
  }
}

# ----------------------------------------------------------------------------
# Pin columns
# ----------------------------------------------------------------------------

# Each SRAM's pins are small M4 squares in one column at its edge, 0.144 um
# apart. Where that column lies on an M5 track the router reaches every pin
# by a via from M5, and the vias of neighbouring pins collide. An M5
# blockage over the column makes it enter each pin on M4, along the pin's
# own track.
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(SRAM_NAMES)} {
    continue
  }
  set box [$inst getBBox]
  set pin_x [expr {[$inst getOrient] in {MY R180} ? [$box xMax] : [$box xMin]}]
  odb::dbObstruction_create $block $m5 [expr {$pin_x - [dbu 0.1]}] [$box yMin] [expr {$pin_x + [dbu 0.1]}] [$box yMax]
}
