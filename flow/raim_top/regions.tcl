# ============================================================================
# regions.tcl : slices over their partitions, shared units by their pins
# ============================================================================

source $::env(FLOW_DIR)/$level/plan.tcl

set die_width [microns [[$block getDieArea] dx]]
set core      [$block getCoreArea]
set core_west [microns [$core xMin]]
set core_top  [microns [$core yMax]]

# ----------------------------------------------------------------------------
# Boxes
# ----------------------------------------------------------------------------

# The slice of port p takes the room above its partition between the
# write-merge SRAM at the west and the read-return pair at the east, halos
# kept. The legalizer keeps every other cell out of a region, so the
# distribution gets a region of its own under the host command and write
# data pins at the centre of the north edge, cut from the inner corners of
# slices 1 and 2, and the register block the room west of the partition row,
# next to the reg_ pins. The rest of the core (channels, pin strip, the east
# end) stays free for the port buffers and the clock and scan control.
set centre_x          [expr {$die_width / 2}]
set distribution_half 33.0
set distribution_low  [expr {$core_top - 24.0}]

set boxes [dict create]
for {set p 0} {$p < [llength $::env(PARTITIONS)]} {incr p} {
  lassign [partition_origin $p $die_width] x y
  set sites [sram_sites $p $die_width $core_top]
  set west  [expr {[lindex [dict get $sites ram] 0] + $ram_width + $halo_x}]
  set east  [expr {[lindex [dict get $sites low] 0] - $halo_x}]
  set south [expr {$y + $partition_height + $halo_y}]
  if {$east > $centre_x - $distribution_half && $east < $centre_x} {
    set cut [expr {$centre_x - $distribution_half}]
    dict set boxes port$p [list [list $west $south $east $distribution_low] [list $west $distribution_low $cut $core_top]]
    dict lappend boxes distribution [list $cut $distribution_low $east $core_top]
  } elseif {$west < $centre_x + $distribution_half && $west > $centre_x} {
    set cut [expr {$centre_x + $distribution_half}]
    dict set boxes port$p [list [list $west $south $east $distribution_low] [list $cut $distribution_low $east $core_top]]
    dict lappend boxes distribution [list $west $distribution_low $cut $core_top]
  } else {
    dict set boxes port$p [list [list $west $south $east $core_top]]
  }
}
if {[llength [dict get $boxes distribution]] != 2} {
  fail "the distribution region needs the inner corners of two slices"
}

set row_x [lindex [partition_origin 0 $die_width] 0]
dict set boxes registers [list [list $core_west [microns [$core yMin]] [expr {$row_x - $halo_x}] $core_top]]

# ----------------------------------------------------------------------------
# Regions and their cells
# ----------------------------------------------------------------------------

# Every cell that the unit script gave to a unit joins that unit's group.
# Scan swapping replaces the flops, so the groups are made here, after it.
set region_file [open $level_dir/regions.txt w]
set groups [dict create]
dict for {name shapes} $boxes {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach shape $shapes {
    lassign $shape west south east north
    odb::dbBox_create $region [dbu $west] [dbu $south] [dbu $east] [dbu $north]
    puts $region_file [format "%s %.3f %.3f %.3f %.3f" $name $west $south $east $north]
  }
  dict set groups $name [odb::dbGroup_create $region $name]
}
close $region_file

set counts [dict create]
dict for {name found} $unit {
  if {![dict exists $groups $found]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  [dict get $groups $found] addInst $inst
  dict incr counts $found
}
dict for {name group} $groups {
  if {![dict exists $counts $name]} {
    fail "region $name holds no cell"
  }
  puts [format "Region: %-14s %6d cells held" $name [dict get $counts $name]]
}
