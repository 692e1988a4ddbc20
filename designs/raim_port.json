{
  "top": "raim_port",
  "files": [
    "rtl/common/raim_pkg.sv",
    "rtl/port/raim_code_pkg.sv",
    "rtl/common/raim_clock_gate.sv",
    "rtl/common/raim_core_clock_mux.sv",
    "rtl/common/raim_port_clock_mux.sv",
    "rtl/common/raim_reset_sync.sv",
    "rtl/common/raim_scan_ends.sv",
    "rtl/common/raim_sync.sv",
    "rtl/port/raim_align_buffer.sv",
    "rtl/port/raim_crc_check.sv",
    "rtl/port/raim_crc_gen.sv",
    "rtl/port/raim_crc_step.sv",
    "rtl/port/raim_cross_fifo.sv",
    "rtl/port/raim_dec_correct.sv",
    "rtl/port/raim_dec_evaluate.sv",
    "rtl/port/raim_dec_forney.sv",
    "rtl/port/raim_dec_locate.sv",
    "rtl/port/raim_dec_syndrome.sv",
    "rtl/port/raim_decoder.sv",
    "rtl/port/raim_encoder.sv",
    "rtl/port/raim_line_verdict.sv",
    "rtl/port/raim_link_receive.sv",
    "rtl/port/raim_link_state.sv",
    "rtl/port/raim_link_transmit.sv",
    "rtl/port/raim_mark.sv",
    "rtl/port/raim_pop_control.sv",
    "rtl/port/raim_port.sv",
    "rtl/port/raim_rate_control.sv",
    "rtl/port/raim_tag_queue.sv",
    "rtl/port/raim_transmit_control.sv",
    "rtl/port/raim_write_ack.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_mem_fast",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_mem_slow",
      "period_ns": 1.667,
      "target_ns": 1.667
    },
    {
      "port": "clk_scan",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mem_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "raim_tb",
    "files": [
      "rtl/top/raim_top_pkg.sv",
      "rtl/top/raim_host_cmd.sv",
      "rtl/top/raim_host_wr.sv",
      "rtl/top/raim_order.sv",
      "rtl/top/raim_rate_switch.sv",
      "rtl/top/raim_read_return.sv",
      "rtl/top/raim_regs.sv",
      "rtl/top/raim_rr_sram.sv",
      "rtl/top/raim_top.sv",
      "rtl/top/raim_wm_sram.sv",
      "rtl/top/raim_write_merge.sv",
      "tb/raim_ref_pkg.sv",
      "tb/raim_tb_pkg.sv",
      "tb/raim_phy.sv",
      "tb/raim_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload",
      "+test=symbol",
      "+test=crc",
      "+test=channels",
      "+test=scrub",
      "+test=partial",
      "+test=core_reset",
      "+test=link_reset",
      "+test=rate",
      "+test=registers",
      "+test=ordering",
      "+test=scan_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/raim_ref_pkg.sv",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": [
        "rtl/macros/fakeregfile_128x64.sv"
      ]
    },
    {
      "name": "fakeram_256x128",
      "model": [
        "rtl/macros/fakeram_256x128.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/raim_port/config.mk",
    "sdc": [
      "constraints/raim_port.fast.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_drain_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "IBM zEnterprise redundant array of independent memory subsystem, IBM Journal of Research and Development, vol. 56, no. 1/2, 2012"
    ]
  }
}
