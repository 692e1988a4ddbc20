# ============================================================================
# repair_scope.tcl : link and scan pins left out of repair at the top
# ============================================================================

# In the functional modes the link pins are timed against the mean clock
# arrival at the partitions' registers, which their timing views hide from
# the top, so the top reads them against the ideal edge of the memory clocks
# and finds hold on every input short by the port clock's insertion delay.
# The partition's views also fold its clock latency into the scan outputs'
# arcs, which their 1 ns bound does not count. Repair leaves those checks
# to flat timing, which sees the registers. These exceptions are the flow's
# own and never reach the sign-off constraints. Shift keeps every check.
set link_inputs  [get_ports {mem?_rx_* mem?_cmd_ready mem?_wack_*}]
set link_outputs [get_ports {mem?_tx_* mem?_cmd_valid mem?_cmd_write mem?_cmd_addr* mem?_rate}]
foreach mode {fast slow} {
  set_mode $mode
  set_false_path -hold  -from $link_inputs
  set_false_path -setup -to   $link_outputs
  set_false_path -setup -to   [get_ports scan_out*]
}
set_mode fast
puts "Repair scope: [llength $link_inputs] link inputs and [llength $link_outputs] link outputs judged by flat timing in the functional modes"
