# ============================================================================
# plan.tcl : top floorplan geometry from the measured shapes
# ============================================================================

# Sizes in microns of the masters behind the first partition and the SRAMs
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    fail "no view of $name is loaded"
  }
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc partition_master {} {
  set inst [[ord::get_db_block] findInst [lindex $::env(PARTITIONS) 0]]
  if {$inst eq "NULL"} {
    fail "no instance [lindex $::env(PARTITIONS) 0] in the netlist"
  }
  return [[$inst getMaster] getName]
}

set halo_x [lindex $::env(MACRO_HALO) 0]
set halo_y [lindex $::env(MACRO_HALO) 1]
set grid   $::env(MACRO_GRID)

lassign [master_size [partition_master]] partition_width partition_height
lassign [master_size fakeram_256x128]    ram_width ram_height
lassign [master_size fakeregfile_128x64] regfile_width regfile_height

set row_width [expr {4 * $partition_width + 3 * $::env(CHANNEL)}]

# Origin of partition p, from the die, as placed in the floorplan
proc partition_origin {p die_width} {
  set row_x [snap_up [expr {($die_width - $::row_width) / 2}] $::grid]
  set x [expr {$row_x + $p * ($::partition_width + $::env(CHANNEL))}]
  set y [expr {$::env(CORE_MARGIN) + $::env(PIN_STRIP)}]
  return [list $x $y]
}

# M5 strap pairs of the core grid
set strap_pitch  4.320
set strap_offset 1.080

# SRAM sites of port p, flush with the top of the core. The write-merge SRAM
# stands over the west end of the partition with its pins turned east, and
# the read-return pair over the east end with its pins facing west, so both
# face the port's own logic between them.
proc sram_sites {p die_width core_top} {
  lassign [partition_origin $p $die_width] x y
  set ram_y     [expr {floor(($core_top - $::ram_height) / $::grid) * $::grid}]
  set regfile_x [expr {floor(($x + $::partition_width - $::regfile_width) / $::grid) * $::grid}]
  set high_y    [expr {floor(($core_top - $::regfile_height) / $::grid) * $::grid}]
  set low_y     [expr {floor(($high_y - $::regfile_height) / $::grid) * $::grid}]
  return [dict create \
    ram  [list $x $ram_y MY] \
    low  [list $regfile_x $low_y R0] \
    high [list $regfile_x $high_y R0]]
}
