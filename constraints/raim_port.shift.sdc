# ============================================================================
# raim_port.shift.sdc : port partition in scan shift
# ============================================================================

set mode        shift
set constraints [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clocks and mode
# ----------------------------------------------------------------------------

source $constraints/clocks.sdc

# Scan test: both clock muxes pass clk_scan and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports scan_mode]

# Shift: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# Shift: the tester holds every reset released, so that no flop resets while
# the chains shift
set_case_analysis 1 [get_ports {rst_core_n rst_mem_n}]

set port_source clk_scan
source $constraints/port_clock.sdc

# Only the mux enable flops still run on the memory clocks in shift. Every
# clock of this mode takes the scan clock's setup margin.
set_clock_uncertainty -setup 300 [get_clocks {clk_core clk_mem_fast clk_mem_slow}]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

source $constraints/drivers.sdc
source /opt/signoff/sdc.tcl

source $constraints/port_core.sdc
source $constraints/port_link.sdc
source $constraints/port_test.sdc
