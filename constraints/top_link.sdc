# ============================================================================
# top_link.sdc : memory-link pins of the four ports
# ============================================================================

# The PHY owns 40% of the port period on either side of every link pin.
set link_inputs  [get_ports {mem?_rx_* mem?_cmd_ready mem?_wack_*}]
set link_outputs [get_ports {mem?_tx_* mem?_cmd_valid mem?_cmd_write mem?_cmd_addr* mem?_rate}]

set outside    [at_mean_arrival $port_source]
set link_delay [expr {0.40 * [get_property [get_clocks $port_source] period]}]

set_input_delay  {*}$outside -max $link_delay $link_inputs
set_input_delay  {*}$outside -min 0           $link_inputs
set_output_delay {*}$outside -max $link_delay $link_outputs
set_output_delay {*}$outside -min 0           $link_outputs
