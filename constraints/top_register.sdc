# ============================================================================
# top_register.sdc : asynchronous register port
# ============================================================================

set register_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]

# The register port has no clock. Its request is synchronized into the core
# domain and qualifies the address and data, which hold still while it is
# high, and the host synchronizes the acknowledge. Every path to and from
# the port is bounded like a crossing, and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from $register_inputs
set_false_path -hold                     -from $register_inputs
set_max_delay 1000 -ignore_clock_latency -to   $register_outputs
set_false_path -hold                     -to   $register_outputs
