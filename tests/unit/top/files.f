// ============================================================================
// files.f : sources of the top unit testbench
// ============================================================================

rtl/common/raim_pkg.sv
rtl/port/raim_code_pkg.sv
rtl/top/raim_top_pkg.sv
rtl/common/raim_sync.sv
rtl/common/raim_reset_sync.sv
rtl/common/raim_scan_ends.sv
rtl/common/raim_clock_gate.sv
rtl/common/raim_core_clock_mux.sv
rtl/macros/fakeregfile_128x64.sv
rtl/macros/fakeram_256x128.sv
rtl/top/raim_rr_sram.sv
rtl/top/raim_wm_sram.sv
rtl/top/raim_read_return.sv
rtl/top/raim_write_merge.sv
rtl/top/raim_host_wr.sv
rtl/top/raim_host_cmd.sv
rtl/top/raim_rate_switch.sv
rtl/top/raim_regs.sv
rtl/top/raim_order.sv
rtl/top/raim_top.sv
tb/cells/kit_cells.sv
tests/unit/top/raim_top_unit_pkg.sv
tests/unit/top/raim_port_standin.sv
tests/unit/top/raim_top_unit_tb.sv
