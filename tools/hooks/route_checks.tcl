# ============================================================================
# route_checks.tcl : opens, dead ends and markers after routing
# ============================================================================

# The layout tool counts opens and dead ends by metal alone, and mends the
# markers that the router left.
check_placement -verbose
set left [finish_route]
set faults [check_wiring]
puts "Route markers left: $left, wiring faults: $faults"
if {$left > 0 || $faults > 0} {
  puts "Error: the routed design has $left markers and $faults wiring faults"
  exit 1
}
