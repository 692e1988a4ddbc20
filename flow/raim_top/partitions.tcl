# ============================================================================
# partitions.tcl : the partition row along the south edge
# ============================================================================

set die_width [microns [[[ord::get_db_block] getDieArea] dx]]
set p 0
foreach name $::env(PARTITIONS) {
  place_macro -macro_name $name -location [partition_origin $p $die_width] -orientation R0 -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  incr p
}
