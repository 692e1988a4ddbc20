# ============================================================================
# route_checks.tcl : opens, dead ends and markers after routing
# ============================================================================

# The layout tool counts opens and dead ends by metal alone, and mends the
# markers that the router left. It opens no ring of wire on a net under
# dont_touch, so the held nets are let go while it mends, and held again.
check_placement -verbose
set held_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held_nets $net
  }
}
set left [finish_route]
foreach net $held_nets {
  $net setDoNotTouch 1
}
set faults [check_wiring]
puts "Route markers left: $left, wiring faults: $faults"
if {$left > 0 || $faults > 0} {
  puts "Error: the routed design has $left markers and $faults wiring faults"
  exit 1
}
