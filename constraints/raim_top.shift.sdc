# ============================================================================
# raim_top.shift.sdc : block in scan shift
# ============================================================================

set mode        shift
set constraints [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clocks and mode
# ----------------------------------------------------------------------------

source $constraints/clocks.sdc
source $constraints/top_sram.sdc

# Scan test: every clock mux passes clk_scan and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports scan_mode]

# Shift: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# Shift: the tester holds every reset released, so that no flop resets while
# the chains shift
set_case_analysis 1 [get_ports rst_*]

# Shift: the link is idle and the tester holds the link inputs still. The
# link flops behind them take their scan inputs, and their data paths from
# the pins would otherwise be padded for a hold that shift never uses.
set_case_analysis 0 [get_ports {mem?_rx_* mem?_cmd_ready mem?_wack_*}]

# Scan test: the partitions' clock muxes pass clk_scan alone, so their timing
# views drop their arcs on the core and memory clocks
set_case_analysis 0 [get_pins {u_port*/clk_core u_port*/clk_mem_fast u_port*/clk_mem_slow}]

# Every clock of this mode takes the scan clock's setup margin
set_clock_uncertainty -setup 300 [get_clocks {clk_core clk_mem_fast clk_mem_slow}]

set port_source clk_scan

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

source $constraints/drivers.sdc
source /opt/signoff/sdc.tcl

source $constraints/top_host.sdc
source $constraints/top_link.sdc
source $constraints/top_register.sdc
source $constraints/top_test.sdc
