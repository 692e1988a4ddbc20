# ============================================================================
# raim_top.views.sdc : block clocks and modes for its timing views
# ============================================================================

# The hand-off gets one view of each mode, with that mode's case analysis.
# No view has port budgets, drivers or derates, which the chip applies
# itself. The partitions are timed by their views of every mode, so each
# mode also stops the clock pins of the partitions that it leaves unused.
# The flow names the mode in view_mode.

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
  fast {
    set_case_analysis 0 [get_ports {scan_mode scan_en}]
    set_case_analysis 0 [get_pins {u_port*/clk_mem_slow u_port*/clk_scan}]
  }
  slow {
    set_case_analysis 0 [get_ports {scan_mode scan_en}]
    set_case_analysis 0 [get_pins {u_port*/clk_mem_fast u_port*/clk_scan}]
  }
  shift {
    set_case_analysis 1 [get_ports {scan_mode scan_en}]
    set_case_analysis 1 [get_ports rst_*]
    set_case_analysis 0 [get_ports {mem?_rx_* mem?_cmd_ready mem?_wack_*}]
    set_case_analysis 0 [get_pins {u_port*/clk_core u_port*/clk_mem_fast u_port*/clk_mem_slow}]
  }
  default {
    error "raim_top.views.sdc: unknown view mode $::view_mode"
  }
}

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
