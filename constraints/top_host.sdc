# ============================================================================
# top_host.sdc : host command, write-data and read-return pins
# ============================================================================

# The host owns 550 ps ahead of an input and 500 ps after an output. In shift
# the tester drives every pin on the scan clock and owns 40% of its period.
set host_inputs  [get_ports {host_cmd_valid host_cmd_write host_cmd_partial host_cmd_addr* host_cmd_tag* host_wr_valid host_wr_data* host_wr_be* host_wr_last}]
set host_outputs [get_ports {host_cmd_ready host_wr_ready host_rd*}]

if {$mode eq "shift"} {
  set outside      [at_mean_arrival clk_scan]
  set input_delay  4000
  set output_delay 4000
} else {
  set outside      [at_mean_arrival clk_core]
  set input_delay  550
  set output_delay 500
}

set_input_delay  {*}$outside -max $input_delay  $host_inputs
set_input_delay  {*}$outside -min 0             $host_inputs
set_output_delay {*}$outside -max $output_delay $host_outputs
set_output_delay {*}$outside -min 0             $host_outputs
