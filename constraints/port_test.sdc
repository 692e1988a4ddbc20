# ============================================================================
# port_test.sdc : partition resets and scan pins
# ============================================================================

set resets       [get_ports {rst_core_n rst_mem_n}]
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# The tester drives resets and chains from the top's west pins. The top's
# route from there to a partition is up to about 500 um, which takes some
# 300 ps at SS beyond the top's own budget.
if {$mode eq "shift"} {

  # Shift: 40% of the scan period at the top's pins, and the route
  set outside [at_mean_arrival clk_scan]

  set_input_delay  {*}$outside -max 4300 $resets
  set_input_delay  {*}$outside -min 0    $resets
  set_input_delay  {*}$outside -max 4300 $scan_inputs
  set_input_delay  {*}$outside -min 0    $scan_inputs
  set_output_delay {*}$outside -max 4300 $scan_outputs
  set_output_delay {*}$outside -min 0    $scan_outputs

} else {

  # The resets are asserted at any time and released through a synchronizer
  # in each domain, so every path from them is bounded like a crossing, and
  # hold (removal) is not checked.
  set_max_delay 1000 -ignore_clock_latency -from $resets
  set_false_path -hold                     -from $resets

  # Functional modes: the chain-end gates hold both ends of every chain low
  # while scan_mode is low, so these budgets time no path. They stand for
  # a run with scan_mode left free: the top bounds each scan pin to 1000 ps
  # like an asynchronous pin, and its route takes 300 ps of that.
  set outside [at_mean_arrival clk_core]

  set_input_delay  {*}$outside -max 300 $scan_inputs
  set_input_delay  {*}$outside -min 0   $scan_inputs
  set_output_delay {*}$outside -max 300 $scan_outputs
  set_output_delay {*}$outside -min 0   $scan_outputs
}
