# ============================================================================
# port_link.sdc : partition memory-link pins
# ============================================================================

# The PHY takes 40% of the port period at the top's pins. Between those and
# the partition's pins lie the top's port buffer and a route of under 20 um
# through the pin strip, about 25 ps at SS, which the partition's pins see
# on top of the PHY's share.
set link_inputs  [get_ports {mem_rx_* mem_cmd_ready mem_wack_*}]
set link_outputs [get_ports {mem_tx_* mem_cmd_valid mem_cmd_write mem_cmd_addr* mem_rate}]

set outside    [at_mean_arrival clk_port]
set link_delay [expr {0.40 * $port_period + 25}]

set_input_delay  {*}$outside -max $link_delay $link_inputs
set_input_delay  {*}$outside -min 0           $link_inputs
set_output_delay {*}$outside -max $link_delay $link_outputs
set_output_delay {*}$outside -min 0           $link_outputs
