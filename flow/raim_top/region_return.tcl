# ============================================================================
# region_return.tcl : slice cells that repair on global routes moved out
# ============================================================================

# The regions are released before the clock trees, and later steps move a
# placed cell only a little, except the setup repair on routed estimates:
# it legalizes each cell that it sizes up at once, and where the slice is
# full the nearest free row lies in the channel under the partitions, 70 to
# 80 um south (four cells in top-33 and release 1.3). Each slice cell that
# lies outside its slice's boxes here is set at the nearest point inside
# them and legalized alone, in a region that holds it and no other cell.
# Every other cell is locked meanwhile, so nothing else moves. Taking every
# slice cell back to its region instead (top-37) lengthened the wires that
# the later repairs buffer again.

set held_units {port0 port1 port2 port3}

proc read_region_boxes {path units} {
  set boxes [dict create]
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> name west south east north]} {
      fail "unparsed line in $path: $line"
    }
    if {$name in $units} {
      dict lappend boxes $name [list [dbu $west] [dbu $south] [dbu $east] [dbu $north]]
    }
  }
  close $handle
  foreach name $units {
    if {![dict exists $boxes $name]} {
      fail "no box of $name in $path"
    }
  }
  return $boxes
}

# Slice cells whose centre lies in none of their slice's boxes, as pairs of
# instance and unit
proc cells_outside {boxes} {
  set block [ord::get_db_block]
  set handle [open $::level_dir/units.txt]
  set outside {}
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(\S+) (\S+)$} $line -> name found]} {
      fail "unparsed line in units.txt: $line"
    }
    if {![dict exists $boxes $found]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![$inst isPlaced] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inside 0
    foreach shape [dict get $boxes $found] {
      lassign $shape west south east north
      if {$x >= $west && $x < $east && $y >= $south && $y < $north} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend outside $inst $found
    }
  }
  close $handle
  return $outside
}

set region_boxes [read_region_boxes $level_dir/regions.txt $held_units]
set strays [cells_outside $region_boxes]
puts "Regions: [expr {[llength $strays] / 2}] slice cells outside their regions after repair"

if {[llength $strays] > 0} {
  set block [ord::get_db_block]

  # Everything else stays where it is.
  set locked {}
  set stray_insts [dict keys $strays]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $stray_insts} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  # A region of each unit with strays, holding those cells alone
  set groups [dict create]
  dict for {inst found} $strays {
    if {![dict exists $groups $found]} {
      set region [odb::dbRegion_create $block return_$found]
      $region setRegionType INCLUSIVE
      foreach shape [dict get $region_boxes $found] {
        odb::dbBox_create $region {*}$shape
      }
      dict set groups $found [odb::dbGroup_create $region return_$found]
    }
    [dict get $groups $found] addInst $inst

    # The nearest point inside one of the unit's boxes
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set best ""
    foreach shape [dict get $region_boxes $found] {
      lassign $shape west south east north
      set inside_x [expr {min(max($x, $west), $east - [$master getWidth])}]
      set inside_y [expr {min(max($y, $south), $north - [$master getHeight])}]
      set distance [expr {abs($inside_x - $x) + abs($inside_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $inside_x $inside_y]
      }
    }
    lassign $best distance x y
    $inst setLocation $x $y
    puts [format "Regions: %s of %s set back by %.1f um" [$inst getName] $found [microns $distance]]
  }
  detailed_placement

  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  dict for {found group} $groups {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }

  set left [cells_outside $region_boxes]
  if {[llength $left] > 0} {
    fail "[expr {[llength $left] / 2}] slice cells still outside their regions"
  }
}
