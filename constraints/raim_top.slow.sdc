# ============================================================================
# raim_top.slow.sdc : block with every port on the slow memory clock
# ============================================================================

set mode        slow
set constraints [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clocks and mode
# ----------------------------------------------------------------------------

source $constraints/clocks.sdc
source $constraints/top_sram.sdc

# Functional operation: the clock muxes pass clk_core and the memory clocks
set_case_analysis 0 [get_ports scan_mode]

# Functional operation: every scan flop captures its D input
set_case_analysis 0 [get_ports scan_en]

# Slow rate: every port mux passes clk_mem_slow alone, so the partitions'
# timing views drop their arcs on clk_mem_fast and clk_scan
set_case_analysis 0 [get_pins {u_port*/clk_mem_fast u_port*/clk_scan}]

set port_source clk_mem_slow

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

source $constraints/drivers.sdc
source /opt/signoff/sdc.tcl

source $constraints/top_host.sdc
source $constraints/top_link.sdc
source $constraints/top_register.sdc
source $constraints/top_test.sdc
