# ============================================================================
# raim_port.views.sdc : partition clocks and modes for its timing views
# ============================================================================

# The top's layout reads one view of each corner that keeps the arcs of
# every source (view mode all), and chooses a mode by case analysis on the
# partitions' clock pins. The hand-off also gets one view of each mode,
# with that mode's case analysis. No view has port budgets, drivers or
# derates, which the level above applies itself. The flow names the mode
# in view_mode.

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clocks at the pins
# ----------------------------------------------------------------------------

create_clock -name clk_core     -period 1000  [get_ports clk_core]
create_clock -name clk_mem_fast -period 1250  [get_ports clk_mem_fast]
create_clock -name clk_mem_slow -period 1667  [get_ports clk_mem_slow]
create_clock -name clk_scan     -period 10000 [get_ports clk_scan]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

switch $::view_mode {
  all {}
  fast {
    set_case_analysis 0 [get_ports {scan_mode scan_en}]
    set_case_analysis 1 [get_pins u_port_clock_mux.u_fast_gate/B]
    set_case_analysis 0 [get_pins u_port_clock_mux.u_slow_gate/B]
    set port_source clk_mem_fast
  }
  slow {
    set_case_analysis 0 [get_ports {scan_mode scan_en}]
    set_case_analysis 0 [get_pins u_port_clock_mux.u_fast_gate/B]
    set_case_analysis 1 [get_pins u_port_clock_mux.u_slow_gate/B]
    set port_source clk_mem_slow
  }
  shift {
    set_case_analysis 1 [get_ports {scan_mode scan_en}]
    set_case_analysis 1 [get_ports {rst_core_n rst_mem_n}]
    set port_source clk_scan
  }
  default {
    error "raim_port.views.sdc: unknown view mode $::view_mode"
  }
}

# ----------------------------------------------------------------------------
# Port clock
# ----------------------------------------------------------------------------

if {$::view_mode eq "all"} {

  # Each source reaches the link registers through the mux, and the view maps
  # each one's arcs back to its own clock pin.
  create_generated_clock -name clk_port_fast -source [get_ports clk_mem_fast] \
    -master_clock clk_mem_fast -divide_by 1 -combinational \
    [get_pins u_port_clock_mux.u_clock_out/Y]

  create_generated_clock -name clk_port_slow -source [get_ports clk_mem_slow] \
    -master_clock clk_mem_slow -divide_by 1 -combinational -add \
    [get_pins u_port_clock_mux.u_clock_out/Y]

  create_generated_clock -name clk_port_scan -source [get_ports clk_scan] \
    -master_clock clk_scan -divide_by 1 -combinational -add \
    [get_pins u_port_clock_mux.u_clock_out/Y]

  # Only one source drives the mux output at any time
  set_clock_groups -physically_exclusive \
    -group clk_port_fast -group clk_port_slow -group clk_port_scan

} else {

  # The source that the mode selects, as in the mode's own SDC
  create_generated_clock -name clk_port -source [get_ports $port_source] \
    -master_clock $port_source -divide_by 1 -combinational \
    [get_pins u_port_clock_mux.u_clock_out/Y]
}

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
