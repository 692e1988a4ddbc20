# ============================================================================
# port_core.sdc : partition core-side ports
# ============================================================================

# The top drives every core-side input from a register and takes every
# output into one, at the same clock arrival as the partition's registers.
# The partition therefore gets the split of a core cycle that the block gets
# at its host pins: the top owns 550 ps ahead of an input and 500 ps after an
# output. In shift the scan clock runs both levels, and every budget is the
# top's 40% of the scan period.
set core_inputs  [get_ports {req_valid req_write req_addr* req_tag* wr_valid wr_data* wr_poison cfg_* rate_set rate_value}]
set core_outputs [get_ports {req_ready wr_ready rd_* line_* wack_* mark* crc_event rate_now link_up link_idle flush_busy}]

if {$mode eq "shift"} {
  set outside      [at_mean_arrival clk_scan]
  set input_delay  4000
  set output_delay 4000
} else {
  set outside      [at_mean_arrival clk_core]
  set input_delay  550
  set output_delay 500
}

set_input_delay  {*}$outside -max $input_delay  $core_inputs
set_input_delay  {*}$outside -min 0             $core_inputs
set_output_delay {*}$outside -max $output_delay $core_outputs
set_output_delay {*}$outside -min 0             $core_outputs
