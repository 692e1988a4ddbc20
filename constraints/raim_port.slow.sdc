# ============================================================================
# raim_port.slow.sdc : port partition on the slow memory clock
# ============================================================================

set mode        slow
set constraints [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clocks and mode
# ----------------------------------------------------------------------------

source $constraints/clocks.sdc

# Functional operation: the clock muxes pass clk_core and the memory clock
set_case_analysis 0 [get_ports scan_mode]

# Functional operation: every scan flop captures its D input
set_case_analysis 0 [get_ports scan_en]

# Slow rate: the port mux holds the fast source's enable off
set_case_analysis 0 [get_pins u_port_clock_mux.u_fast_gate/B]

# Slow rate: the port mux holds the slow source's enable on
set_case_analysis 1 [get_pins u_port_clock_mux.u_slow_gate/B]

set port_source clk_mem_slow
source $constraints/port_clock.sdc

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

source $constraints/drivers.sdc
source /opt/signoff/sdc.tcl

source $constraints/port_core.sdc
source $constraints/port_link.sdc
source $constraints/port_test.sdc

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

source $constraints/port_crossings.sdc
