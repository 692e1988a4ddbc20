# ============================================================================
# top_test.sdc : block resets and scan pins
# ============================================================================

set resets       [get_ports rst_*]
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

if {$mode eq "shift"} {

  # The tester drives resets and chains on the scan clock, and owns 40% of
  # its period on either side.
  set outside [at_mean_arrival clk_scan]

  set_input_delay  {*}$outside -max 4000 $resets
  set_input_delay  {*}$outside -min 0    $resets
  set_input_delay  {*}$outside -max 4000 $scan_inputs
  set_input_delay  {*}$outside -min 0    $scan_inputs
  set_output_delay {*}$outside -max 4000 $scan_outputs
  set_output_delay {*}$outside -min 0    $scan_outputs

} else {

  # The resets are asserted at any time and released through a synchronizer
  # in each domain, so every path from them is bounded like a crossing, and
  # hold (removal) is not checked.
  set_max_delay 1000 -ignore_clock_latency -from $resets
  set_false_path -hold                     -from $resets

  # With scan_en at 0 the chains capture nothing from the scan inputs, and
  # the scan outputs carry no data. Both are bounded like asynchronous pins.
  set_max_delay 1000 -ignore_clock_latency -from $scan_inputs
  set_false_path -hold                     -from $scan_inputs
  set_max_delay 1000 -ignore_clock_latency -to   $scan_outputs
  set_false_path -hold                     -to   $scan_outputs
}
