rtl/common/raim_pkg.sv
rtl/port/raim_code_pkg.sv
rtl/common/raim_sync.sv
rtl/common/raim_reset_sync.sv
rtl/common/raim_scan_ends.sv
rtl/common/raim_clock_gate.sv
rtl/common/raim_core_clock_mux.sv
rtl/common/raim_port_clock_mux.sv
rtl/port/raim_crc_step.sv
rtl/port/raim_crc_check.sv
rtl/port/raim_align_buffer.sv
rtl/port/raim_link_receive.sv
rtl/port/raim_link_state.sv
rtl/port/raim_cross_fifo.sv
rtl/port/raim_pop_control.sv
rtl/port/raim_line_verdict.sv
rtl/port/raim_mark.sv
rtl/port/raim_write_ack.sv
rtl/port/raim_tag_queue.sv
rtl/port/raim_transmit_control.sv
rtl/port/raim_link_transmit.sv
rtl/port/raim_crc_gen.sv
rtl/port/raim_rate_control.sv
rtl/port/raim_dec_syndrome.sv
rtl/port/raim_dec_forney.sv
rtl/port/raim_dec_locate.sv
rtl/port/raim_dec_evaluate.sv
rtl/port/raim_dec_correct.sv
rtl/port/raim_decoder.sv
rtl/port/raim_encoder.sv
rtl/port/raim_port.sv
tb/cells/kit_cells.sv
tests/unit/port/raim_port_tb.sv
