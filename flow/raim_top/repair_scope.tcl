# ============================================================================
# repair_scope.tcl : link pin budgets for repair at the top
# ============================================================================

# In the functional modes the link pins are timed against the mean clock
# arrival at the partitions' registers. Their timing views hide those
# registers, so the top's constraints find no arrival and time the pins
# against the ideal edge of the memory clocks. For setup repair, the flow
# counts the pins from that arrival as flat timing reads it: the early and
# late arrival at the partition pins, measured here, plus the partition's
# early and late share from its own layout. Flat timing launches at the
# reference register's late arrival and captures at its early one. Hold into
# the partitions, which the ideal edge reads short by the whole insertion
# delay, is left to flat timing. These budgets are the flow's own and never
# reach the sign-off constraints. Shift keeps the constraints as read.
source $::env(PARTITION_SHARES)

set link_inputs  [get_ports {mem?_rx_* mem?_cmd_ready mem?_wack_*}]
set link_outputs [get_ports {mem?_tx_* mem?_cmd_valid mem?_cmd_write mem?_cmd_addr* mem?_rate}]

foreach {mode source} {fast clk_mem_fast slow clk_mem_slow} {
  set_mode $mode
  set clock   [get_clocks $source]
  set outside [expr {0.40 * [get_property $clock period]}]
  set pins    [get_pins [lmap partition $::env(PARTITIONS) {string cat $partition / $source}]]
  lassign [mean_arrival_edges $pins $source ${mode}_ss] pin_early pin_late
  set reference_early [expr {$pin_early + $partition_share_early($source)}]
  set reference_late  [expr {$pin_late + $partition_share_late($source)}]

  set_input_delay  -clock $clock -max [expr {$reference_late + $outside}] $link_inputs
  set_output_delay -clock $clock -max [expr {$outside - $reference_early}] $link_outputs
  set_false_path -hold -from $link_inputs
  puts [format "Repair scope %s: link pins counted from %.1f ps early and %.1f ps late" $mode $reference_early $reference_late]
}
set_mode fast
puts "Repair scope: [llength $link_inputs] link inputs and [llength $link_outputs] link outputs"
