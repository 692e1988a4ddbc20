# ============================================================================
# repair_scope.tcl : link pin budgets for repair at the top
# ============================================================================

# In the functional modes the link pins are timed against the mean clock
# arrival at the partitions' registers. Their timing views hide those
# registers, so the top's constraints find no arrival and time the pins
# against the ideal edge of the memory clocks. For setup repair, the flow
# counts the pins from the port clock's insertion target at SS instead,
# which is where flat timing puts that arrival, so the partition's budgets
# leave the top its share of the PHY's 40%. The target holds at SS alone, so
# hold into the partitions, which the ideal edge reads short by the whole
# insertion delay, is left to flat timing. These budgets are the flow's own
# and never reach the sign-off constraints. Shift keeps the constraints as
# read.
set port_insertion 714.0

# Flat timing launches at the reference register's late arrival and captures
# at its early one, 5% either side of the mean under the OCV derates.
set ocv 0.05

set link_inputs  [get_ports {mem?_rx_* mem?_cmd_ready mem?_wack_*}]
set link_outputs [get_ports {mem?_tx_* mem?_cmd_valid mem?_cmd_write mem?_cmd_addr* mem?_rate}]

foreach {mode source} {fast clk_mem_fast slow clk_mem_slow} {
  set_mode $mode
  set clock   [get_clocks $source]
  set outside [expr {0.40 * [get_property $clock period]}]

  set_input_delay  -clock $clock -max [expr {(1 + $ocv) * $port_insertion + $outside}] $link_inputs
  set_output_delay -clock $clock -max [expr {$outside - (1 - $ocv) * $port_insertion}] $link_outputs
  set_false_path -hold -from $link_inputs
}
set_mode fast
puts "Repair scope: [llength $link_inputs] link inputs and [llength $link_outputs] link outputs counted from $port_insertion ps"
