// ============================================================================
// register_readback_tb.sv : mark write and read back at the shortest handshake
// ============================================================================

module register_readback_tb;

  timeunit 1ns;
  timeprecision 1ps;

  check_harness u_harness ();

  localparam int PORTS = 4;

  localparam logic [7:0] REG_ID   = 8'h00;
  localparam logic [7:0] REG_MARK = 8'h04;

  // The host answers every edge of reg_ack after this delay, and the write
  // of each pair starts at one of PHASES offsets from a core edge.
  localparam real REACTION_NS = 0.001;
  localparam int  PHASES      = 20;

  // Marks written in turn on each port, each different from the one before
  localparam int          MARKS             = 6;
  localparam logic [31:0] MARK_VALUE [MARKS] = '{32'd0, 32'd1, 32'd2, 32'd3, 32'd4, 32'd7};

  string fault      = "none";
  real   timeout_ns = 20000.0;

  function automatic void fail(string message);
    u_harness.fail(message);
  endfunction

  // --------------------------------------------------------------------------
  // Shortest handshake
  // --------------------------------------------------------------------------

  task automatic wait_ack(logic level, logic [7:0] address);
    fork
      wait (u_harness.reg_ack === level);
      #2000.0;
    join_any
    disable fork;
    if (u_harness.reg_ack !== level) fail($sformatf("reg_ack never went to %b for register 0x%02h", level, address));
  endtask

  // acked_at is the core edge that raised reg_ack. The block performs the
  // access, and loads the read data, at the edge before it.
  task automatic quick_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] value, output longint acked_at);
    u_harness.reg_write = write;
    u_harness.reg_addr = address;
    u_harness.reg_wdata = data;
    #(REACTION_NS);
    u_harness.reg_req = 1'b1;
    wait_ack(1'b1, address);
    acked_at = u_harness.core_edges;
    value = u_harness.reg_rdata;
    #(REACTION_NS);
    u_harness.reg_req = 1'b0;
    wait_ack(1'b0, address);
    #(REACTION_NS);
  endtask

  // --------------------------------------------------------------------------
  // Mark in the register block's arrival register
  // --------------------------------------------------------------------------

  // The edge at which the written mark reached the register that a read
  // selects from, counted from the write
  int         arrival_edges;
  int         arrival_port;
  logic [2:0] arrival_value;
  longint     write_edge;
  bit         arrival_seen = 1'b1;

  always @(negedge u_harness.clk_core) begin
    if (!arrival_seen && u_harness.dut.u_regs.mark[arrival_port] === arrival_value) begin
      arrival_edges = int'(u_harness.core_edges - write_edge);
      arrival_seen = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Write then read back
  // --------------------------------------------------------------------------

  int          turnaround_min = 1000;
  int          turnaround_max = 0;
  int          arrival_max    = 0;
  int          pairs          = 0;
  logic [11:0] held_mark;

  task automatic write_read_back(int port, logic [31:0] mark, real offset_ns);
    logic [31:0] ignored;
    logic [31:0] value;
    longint      write_acked;
    longint      read_acked;
    int          turnaround;

    @(posedge u_harness.clk_core);
    #(offset_ns);
    arrival_port = port;
    arrival_value = mark[2:0];
    arrival_seen = 1'b1;
    fork
      begin
        quick_access(1'b1, REG_MARK + 8'(port), mark, ignored, write_acked);
        quick_access(1'b0, REG_MARK + 8'(port), '0, value, read_acked);
      end
      begin
        wait (u_harness.reg_ack === 1'b1);
        write_edge = u_harness.core_edges - 1;
        arrival_seen = 1'b0;
        if (fault == "late_status") begin
          // Old mark held in the arrival register for eight more cycles
          held_mark = u_harness.dut.u_regs.mark;
          force u_harness.dut.u_regs.mark = held_mark;
          repeat (8) @(posedge u_harness.clk_core);
          release u_harness.dut.u_regs.mark;
        end
      end
    join

    // The read samples at the edge before its acknowledge
    turnaround = int'(read_acked - 1 - write_acked);
    if (turnaround < turnaround_min) turnaround_min = turnaround;
    if (turnaround > turnaround_max) turnaround_max = turnaround;
    if (!arrival_seen) fail($sformatf("MARK_%0d = %0d never reached the register block", port, mark));
    else if (arrival_edges > arrival_max) arrival_max = arrival_edges;
    if (value !== mark) begin
      fail($sformatf("MARK_%0d reads %0d after a write of %0d, %0d cycles after the write's acknowledge", port, value,
                     mark, turnaround));
    end
    pairs++;
  endtask

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  task automatic finish();
    $display("FIGURE %0d write and read-back pairs of MARK_0 to MARK_3, host reaction %0.3f ns, %0d write phases", pairs,
             REACTION_NS, PHASES);
    $display("FIGURE write acknowledge to read sampling: %0d to %0d core cycles", turnaround_min, turnaround_max);
    $display("FIGURE write to mark in the register block's arrival register: at most %0d core cycles", arrival_max);
    if (u_harness.all_errors() == 0 && pairs == PHASES * PORTS) begin
      $display("REGISTER READBACK PASS: %0d pairs, read sampled %0d cycles after the write's acknowledge, mark arrives %0d cycles after the write",
               pairs, turnaround_min, arrival_max);
    end else begin
      $display("REGISTER READBACK FAIL: %0d errors, %0d of %0d pairs", u_harness.all_errors(), pairs, PHASES * PORTS);
      $error("register read-back check failed");
    end
    $finish;
  endtask

  initial begin
    #(timeout_ns);
    fail($sformatf("time-out at %0.1f ns", timeout_ns));
    finish();
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    logic [31:0] value;

    void'($value$plusargs("fault=%s", fault));
    $display("NOTE fault %s", fault);
    if (fault != "none" && fault != "late_status") fail($sformatf("unknown fault %s", fault));

    #40.0;
    u_harness.rst_mem_n = 4'b1111;
    #7.3;
    u_harness.rst_core_n = 1'b1;
    wait (u_harness.host_cmd_ready === 1'b1);
    u_harness.register_read(REG_ID, value);
    if (value !== 32'h5241_494D) fail($sformatf("ID reads 0x%08h", value));

    for (int phase = 0; phase < PHASES; phase++) begin
      for (int p = 0; p < PORTS; p++) begin
        write_read_back(p, MARK_VALUE[(phase + p) % MARKS], 0.05 + phase * (0.9 / PHASES));
      end
    end
    finish();
  end

endmodule
