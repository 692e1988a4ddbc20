# ============================================================================
# raim_port.views.sdc : partition clocks for its timing views
# ============================================================================

# One view of each corner serves all three modes at the top, so the view
# keeps the arcs of every source. No mode is set here. The top chooses one
# by case analysis on the partitions' clock pins, and applies its own port
# budgets, drivers and derates.

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clocks at the pins
# ----------------------------------------------------------------------------

create_clock -name clk_core     -period 1000  [get_ports clk_core]
create_clock -name clk_mem_fast -period 1250  [get_ports clk_mem_fast]
create_clock -name clk_mem_slow -period 1667  [get_ports clk_mem_slow]
create_clock -name clk_scan     -period 10000 [get_ports clk_scan]

# ----------------------------------------------------------------------------
# Port clock, one for each source of the mux
# ----------------------------------------------------------------------------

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

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
