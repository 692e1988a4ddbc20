// ============================================================================
// reset_xstate_tb.sv : control outputs known after every reset
// ============================================================================

module reset_xstate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  check_harness u_harness ();

  localparam int PORTS = 4;

  localparam logic [7:0] REG_ID = 8'h00;

  // Every reset is held low from time zero to reset_ns. The outputs are
  // checked from acted_ns on, by which time the slowest clock has reset its
  // flops about thirty times over.
  real   reset_ns   = 100.0;
  real   acted_ns   = 50.0;
  real   timeout_ns = 30000.0;
  string fault      = "none";

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  // Per port: read valid, first, last, status, transmit valid and start,
  // command valid, write and address, rate
  localparam int PORT_SIGNALS = 10;
  localparam int PORT_BITS    = 44;
  localparam int SIGNALS      = 3 + PORTS * PORT_SIGNALS;
  localparam int CONTROLS     = 3 + PORTS * PORT_BITS;

  logic [CONTROLS-1:0] control;
  string               signal_name [SIGNALS];
  int                  signal_of [CONTROLS];

  assign control[0] = u_harness.host_cmd_ready;
  assign control[1] = u_harness.host_wr_ready;
  assign control[2] = u_harness.reg_ack;

  for (genvar p = 0; p < PORTS; p++) begin : g_control
    localparam int BASE = 3 + p * PORT_BITS;
    assign control[BASE]            = u_harness.rd_valid[p];
    assign control[BASE + 1]        = u_harness.rd_first[p];
    assign control[BASE + 2]        = u_harness.rd_last[p];
    assign control[BASE + 3 +: 2]   = u_harness.rd_status[p];
    assign control[BASE + 5 +: 5]   = u_harness.tx_valid[p];
    assign control[BASE + 10 +: 5]  = u_harness.tx_start[p];
    assign control[BASE + 15]       = u_harness.cmd_valid[p];
    assign control[BASE + 16]       = u_harness.cmd_write[p];
    assign control[BASE + 17 +: 26] = u_harness.cmd_addr[p];
    assign control[BASE + 43]       = u_harness.mem_rate[p];
  end

  initial begin
    int widths [PORT_SIGNALS];
    int bit_index;
    int signal;
    widths = '{1, 1, 1, 2, 5, 5, 1, 1, 26, 1};
    signal_name[0] = "host_cmd_ready";
    signal_name[1] = "host_wr_ready";
    signal_name[2] = "reg_ack";
    for (int i = 0; i < 3; i++) signal_of[i] = i;
    bit_index = 3;
    for (int p = 0; p < PORTS; p++) begin
      signal = 3 + p * PORT_SIGNALS;
      signal_name[signal]     = $sformatf("host_rd%0d_valid", p);
      signal_name[signal + 1] = $sformatf("host_rd%0d_first", p);
      signal_name[signal + 2] = $sformatf("host_rd%0d_last", p);
      signal_name[signal + 3] = $sformatf("host_rd%0d_status", p);
      signal_name[signal + 4] = $sformatf("mem%0d_tx_valid", p);
      signal_name[signal + 5] = $sformatf("mem%0d_tx_start", p);
      signal_name[signal + 6] = $sformatf("mem%0d_cmd_valid", p);
      signal_name[signal + 7] = $sformatf("mem%0d_cmd_write", p);
      signal_name[signal + 8] = $sformatf("mem%0d_cmd_addr", p);
      signal_name[signal + 9] = $sformatf("mem%0d_rate", p);
      for (int s = 0; s < PORT_SIGNALS; s++) begin
        for (int b = 0; b < widths[s]; b++) signal_of[bit_index++] = signal + s;
      end
    end
  end

  // Fields that a valid qualifies must be known while it is high
  logic [PORTS-1:0] qualified_unknown;
  logic             rdata_unknown;

  for (genvar p = 0; p < PORTS; p++) begin : g_qualified
    assign qualified_unknown[p] = (u_harness.rd_valid[p] === 1'b1 && $isunknown({u_harness.rd_tag[p], u_harness.rd_data[p]}))
                               || (u_harness.tx_valid[p] !== 5'b00000 && $isunknown(u_harness.tx_data[p]));
  end

  assign rdata_unknown = (u_harness.reg_ack === 1'b1) && $isunknown(u_harness.reg_rdata);

  // --------------------------------------------------------------------------
  // Unknown-value monitor
  // --------------------------------------------------------------------------

  bit  armed = 1'b0;
  int  samples = 0;
  int  unknown_samples = 0;
  int  field_events = 0;
  real settled_at = 0.0;
  int  signal_samples [SIGNALS];
  real signal_first [SIGNALS];
  real signal_last [SIGNALS];

  function automatic void scan_controls();
    bit unknown [SIGNALS];
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(control[i])) unknown[signal_of[i]] = 1'b1;
    end
    for (int s = 0; s < SIGNALS; s++) begin
      if (!unknown[s]) continue;
      if (signal_samples[s] == 0) begin
        signal_first[s] = $realtime;
        u_harness.fail($sformatf("%s is unknown", signal_name[s]));
      end
      signal_samples[s]++;
      signal_last[s] = $realtime;
    end
  endfunction

  // Changes are seen as they happen, and every core edge is a sample
  always @(control) begin
    if (armed && $isunknown(control)) scan_controls();
  end

  always @(posedge u_harness.clk_core) begin
    if (armed) begin
      samples++;
      if ($isunknown(control)) begin
        unknown_samples++;
        scan_controls();
      end
    end else if ($isunknown(control)) begin
      settled_at = $realtime;
    end
  end

  // Handshakes come from flops, so they are low from the first edge that
  // sees the core reset until it ends
  logic       reset_at_last_edge = 1'b0;
  logic [6:0] handshakes;

  assign handshakes = {u_harness.host_cmd_ready, u_harness.host_wr_ready, u_harness.reg_ack, u_harness.rd_valid};

  always @(posedge u_harness.clk_core) begin
    if (armed && reset_at_last_edge && u_harness.rst_core_n === 1'b0 && handshakes !== 7'd0) begin
      u_harness.fail($sformatf("handshake high in core reset: cmd_ready %b wr_ready %b reg_ack %b read valid %b", handshakes[6],
                     handshakes[5], handshakes[4], handshakes[3:0]));
    end
    reset_at_last_edge = (u_harness.rst_core_n === 1'b0);
  end

  always @(qualified_unknown or rdata_unknown) begin
    if (armed) begin
      for (int p = 0; p < PORTS; p++) begin
        if (qualified_unknown[p]) begin
          field_events++;
          u_harness.fail($sformatf("port %0d: read tag or data, or link data, unknown while its valid is high", p));
        end
      end
      if (rdata_unknown) begin
        field_events++;
        u_harness.fail("reg_rdata is unknown while reg_ack is high");
      end
    end
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic wait_command_ready(string after);
    real started;
    started = $realtime;
    while (u_harness.host_cmd_ready !== 1'b1 && $realtime - started < 5000.0) @(negedge u_harness.clk_core);
    if (u_harness.host_cmd_ready !== 1'b1) u_harness.fail($sformatf("host_cmd_ready stays low after %s", after));
  endtask

  // Asserted just after a core edge, so that the host never counts a command
  // as taken by an edge that the reset has already blocked
  task automatic core_reset(real length_ns);
    @(posedge u_harness.clk_core);
    #0.1;
    u_harness.rst_core_n = 1'b0;
    u_harness.u_host.issue = 1'b0;
    u_harness.u_host.abandon();
    for (int p = 0; p < PORTS; p++) cut_allowed(p, 1'b1);
    #(length_ns);
    u_harness.rst_core_n = 1'b1;
    u_harness.u_host.issue = 1'b1;
    wait_command_ready("the core reset");
    $display("NOTE %0.3f ns: core reset of %0.1f ns over, host_cmd_ready high", $realtime, length_ns);
  endtask

  task automatic link_reset(int port, real length_ns);
    #0.37;
    u_harness.rst_mem_n[port] = 1'b0;
    #(length_ns);
    u_harness.rst_mem_n[port] = 1'b1;
    $display("NOTE %0.3f ns: link reset of port %0d over", $realtime, port);
  endtask

  function automatic void cut_allowed(int port, bit allowed);
    case (port)
      0:       u_harness.g_far[0].u_far_end.cut_lines_allowed = allowed;
      1:       u_harness.g_far[1].u_far_end.cut_lines_allowed = allowed;
      2:       u_harness.g_far[2].u_far_end.cut_lines_allowed = allowed;
      default: u_harness.g_far[3].u_far_end.cut_lines_allowed = allowed;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  task automatic finish();
    int lines;
    int signals_unknown;
    lines = 0;
    for (int p = 0; p < PORTS; p++) lines += u_harness.u_host.lines_checked[p];
    signals_unknown = 0;
    for (int s = 0; s < SIGNALS; s++) begin
      if (signal_samples[s] == 0) continue;
      signals_unknown++;
      $display("FIGURE unknown %s from %0.3f ns to %0.3f ns, %0d samples", signal_name[s], signal_first[s],
               signal_last[s], signal_samples[s]);
    end
    $display("FIGURE %0d control outputs (%0d bits), %0d core-edge samples from %0.1f ns, %0d with an unknown",
             SIGNALS, CONTROLS, samples, acted_ns, unknown_samples);
    $display("FIGURE last unknown sample before the check at %0.3f ns, %0d lines returned", settled_at, lines);
    if (u_harness.all_errors() == 0) begin
      $display("RESET XSTATE PASS: %0d control outputs known in %0d samples, %0d lines returned", SIGNALS, samples, lines);
    end else begin
      $display("RESET XSTATE FAIL: %0d control outputs unknown, %0d field events, %0d bench errors, %0d host, %0d far end",
               signals_unknown, field_events, u_harness.errors, u_harness.u_host.errors, u_harness.far_errors());
      $error("reset four-state check failed");
    end
    $finish;
  endtask

  initial begin
    #(timeout_ns);
    u_harness.fail($sformatf("time-out at %0.1f ns", timeout_ns));
    finish();
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    logic [31:0] value;

    void'($value$plusargs("fault=%s", fault));
    u_harness.u_host.check_data = 1'b0;

    // Power-on: every reset low from time zero, all inputs known
    #(acted_ns);
    armed = 1'b1;
    $display("NOTE %0.3f ns: check armed", $realtime);
    #(reset_ns - acted_ns);
    u_harness.rst_mem_n = 4'b1111;
    #7.3;
    u_harness.rst_core_n = 1'b1;
    u_harness.u_host.issue = 1'b1;
    wait_command_ready("power-on reset");
    $display("NOTE %0.3f ns: power-on reset over, host_cmd_ready high", $realtime);
    u_harness.register_read(REG_ID, value);
    if (value !== 32'h5241_494D) u_harness.fail($sformatf("ID reads 0x%08h", value));
    #1000.0;

    if (fault == "x_output") begin
      $display("NOTE %0.3f ns: fault x_output, mem2_cmd_valid forced unknown for 5 ns", $realtime);
      force u_harness.dut.mem2_cmd_valid = 1'bx;
      #5.0;
      release u_harness.dut.mem2_cmd_valid;
    end else if (fault != "none") begin
      u_harness.fail($sformatf("unknown fault %s", fault));
    end

    // Core reset alone in mid-traffic, then a register access at once
    core_reset(40.0);
    u_harness.register_read(REG_ID, value);
    if (value !== 32'h5241_494D) u_harness.fail($sformatf("ID reads 0x%08h after the core reset", value));
    for (int p = 0; p < PORTS; p++) cut_allowed(p, 1'b0);
    #1000.0;

    // Each link reset alone in mid-traffic
    for (int p = 0; p < PORTS; p++) begin
      link_reset(p, 40.0);
      #600.0;
    end
    #1000.0;

    // Drain
    u_harness.drain(10000.0);
    #100.0;
    finish();
  end

endmodule
