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

  # The scan inputs are bounded like asynchronous pins. The chain-end gates
  # stop them inside the block while scan_mode is low, but the partitions'
  # timing views serve every mode and keep their arcs.
  set_max_delay 1000 -ignore_clock_latency -from $scan_inputs
  set_false_path -hold                     -from $scan_inputs

  # The scan outputs are held low by their chain-end gates while scan_mode
  # is low, so no path reaches them and they need no bound. The partitions'
  # views keep the arcs of their scan outputs, so the gates' effect is
  # stated at the partitions' pins.
  set_case_analysis 0 [get_pins u_port*/scan_out*]
}
