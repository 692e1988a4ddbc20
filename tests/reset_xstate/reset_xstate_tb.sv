// ============================================================================
// reset_xstate_tb.sv : control outputs known after every reset
// ============================================================================

module reset_xstate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 4;

  localparam logic [7:0] REG_ID = 8'h00;

  // Every reset is held low from time zero to reset_ns. The outputs are
  // checked from acted_ns on, by which time the slowest clock has reset its
  // flops about thirty times over.
  real   reset_ns   = 100.0;
  real   acted_ns   = 50.0;
  real   timeout_ns = 30000.0;
  string fault      = "none";

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic clk_core     = 1'b0;
  logic clk_mem_fast = 1'b0;
  logic clk_mem_slow = 1'b0;
  logic clk_scan     = 1'b0;

  initial begin
    #0.210;
    forever #0.500 clk_core = !clk_core;
  end

  initial begin
    #0.430;
    forever #0.625 clk_mem_fast = !clk_mem_fast;
  end

  // 1.667 ns as half periods of 0.833 and 0.834 ns
  initial begin
    #0.770;
    forever begin
      #0.833 clk_mem_slow = !clk_mem_slow;
      #0.834 clk_mem_slow = !clk_mem_slow;
    end
  end

  initial begin
    forever #5.000 clk_scan = !clk_scan;
  end

  // --------------------------------------------------------------------------
  // Design and its far ends
  // --------------------------------------------------------------------------

  logic         rst_core_n = 1'b0;
  logic [3:0]   rst_mem_n  = 4'b0000;

  logic         host_cmd_valid;
  logic         host_cmd_ready;
  logic         host_cmd_write;
  logic         host_cmd_partial;
  logic [27:0]  host_cmd_addr;
  logic [7:0]   host_cmd_tag;
  logic         host_wr_valid;
  logic         host_wr_ready;
  logic [127:0] host_wr_data;
  logic [15:0]  host_wr_be;
  logic         host_wr_last;
  logic [3:0]   rd_valid;
  logic [127:0] rd_data [4];
  logic [7:0]   rd_tag [4];
  logic [3:0]   rd_first;
  logic [3:0]   rd_last;
  logic [1:0]   rd_status [4];

  logic         reg_req   = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr  = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;

  logic [39:0]  scan_out;

  logic [219:0] rx_data [4];
  logic [4:0]   rx_valid [4];
  logic [4:0]   rx_start [4];
  logic [219:0] tx_data [4];
  logic [4:0]   tx_valid [4];
  logic [4:0]   tx_start [4];
  logic         cmd_valid [4];
  logic         cmd_ready [4];
  logic         cmd_write [4];
  logic [25:0]  cmd_addr [4];
  logic         wack_valid [4];
  logic [4:0]   wack_ok [4];
  logic         mem_rate [4];

  raim_top dut (
    .clk_core         (clk_core),
    .clk_mem_fast     (clk_mem_fast),
    .clk_mem_slow     (clk_mem_slow),
    .clk_scan         (clk_scan),
    .rst_core_n       (rst_core_n),
    .rst_mem0_n       (rst_mem_n[0]),
    .rst_mem1_n       (rst_mem_n[1]),
    .rst_mem2_n       (rst_mem_n[2]),
    .rst_mem3_n       (rst_mem_n[3]),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (40'd0),
    .scan_out         (scan_out),
    .host_cmd_valid   (host_cmd_valid),
    .host_cmd_ready   (host_cmd_ready),
    .host_cmd_write   (host_cmd_write),
    .host_cmd_partial (host_cmd_partial),
    .host_cmd_addr    (host_cmd_addr),
    .host_cmd_tag     (host_cmd_tag),
    .host_wr_valid    (host_wr_valid),
    .host_wr_ready    (host_wr_ready),
    .host_wr_data     (host_wr_data),
    .host_wr_be       (host_wr_be),
    .host_wr_last     (host_wr_last),
    .host_rd0_valid   (rd_valid[0]),
    .host_rd0_data    (rd_data[0]),
    .host_rd0_tag     (rd_tag[0]),
    .host_rd0_first   (rd_first[0]),
    .host_rd0_last    (rd_last[0]),
    .host_rd0_status  (rd_status[0]),
    .host_rd1_valid   (rd_valid[1]),
    .host_rd1_data    (rd_data[1]),
    .host_rd1_tag     (rd_tag[1]),
    .host_rd1_first   (rd_first[1]),
    .host_rd1_last    (rd_last[1]),
    .host_rd1_status  (rd_status[1]),
    .host_rd2_valid   (rd_valid[2]),
    .host_rd2_data    (rd_data[2]),
    .host_rd2_tag     (rd_tag[2]),
    .host_rd2_first   (rd_first[2]),
    .host_rd2_last    (rd_last[2]),
    .host_rd2_status  (rd_status[2]),
    .host_rd3_valid   (rd_valid[3]),
    .host_rd3_data    (rd_data[3]),
    .host_rd3_tag     (rd_tag[3]),
    .host_rd3_first   (rd_first[3]),
    .host_rd3_last    (rd_last[3]),
    .host_rd3_status  (rd_status[3]),
    .reg_req          (reg_req),
    .reg_ack          (reg_ack),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .mem0_rx_data     (rx_data[0]),
    .mem0_rx_valid    (rx_valid[0]),
    .mem0_rx_start    (rx_start[0]),
    .mem0_tx_data     (tx_data[0]),
    .mem0_tx_valid    (tx_valid[0]),
    .mem0_tx_start    (tx_start[0]),
    .mem0_cmd_valid   (cmd_valid[0]),
    .mem0_cmd_ready   (cmd_ready[0]),
    .mem0_cmd_write   (cmd_write[0]),
    .mem0_cmd_addr    (cmd_addr[0]),
    .mem0_wack_valid  (wack_valid[0]),
    .mem0_wack_ok     (wack_ok[0]),
    .mem0_rate        (mem_rate[0]),
    .mem1_rx_data     (rx_data[1]),
    .mem1_rx_valid    (rx_valid[1]),
    .mem1_rx_start    (rx_start[1]),
    .mem1_tx_data     (tx_data[1]),
    .mem1_tx_valid    (tx_valid[1]),
    .mem1_tx_start    (tx_start[1]),
    .mem1_cmd_valid   (cmd_valid[1]),
    .mem1_cmd_ready   (cmd_ready[1]),
    .mem1_cmd_write   (cmd_write[1]),
    .mem1_cmd_addr    (cmd_addr[1]),
    .mem1_wack_valid  (wack_valid[1]),
    .mem1_wack_ok     (wack_ok[1]),
    .mem1_rate        (mem_rate[1]),
    .mem2_rx_data     (rx_data[2]),
    .mem2_rx_valid    (rx_valid[2]),
    .mem2_rx_start    (rx_start[2]),
    .mem2_tx_data     (tx_data[2]),
    .mem2_tx_valid    (tx_valid[2]),
    .mem2_tx_start    (tx_start[2]),
    .mem2_cmd_valid   (cmd_valid[2]),
    .mem2_cmd_ready   (cmd_ready[2]),
    .mem2_cmd_write   (cmd_write[2]),
    .mem2_cmd_addr    (cmd_addr[2]),
    .mem2_wack_valid  (wack_valid[2]),
    .mem2_wack_ok     (wack_ok[2]),
    .mem2_rate        (mem_rate[2]),
    .mem3_rx_data     (rx_data[3]),
    .mem3_rx_valid    (rx_valid[3]),
    .mem3_rx_start    (rx_start[3]),
    .mem3_tx_data     (tx_data[3]),
    .mem3_tx_valid    (tx_valid[3]),
    .mem3_tx_start    (tx_start[3]),
    .mem3_cmd_valid   (cmd_valid[3]),
    .mem3_cmd_ready   (cmd_ready[3]),
    .mem3_cmd_write   (cmd_write[3]),
    .mem3_cmd_addr    (cmd_addr[3]),
    .mem3_wack_valid  (wack_valid[3]),
    .mem3_wack_ok     (wack_ok[3]),
    .mem3_rate        (mem_rate[3])
  );

  check_host u_host (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .host_cmd_valid   (host_cmd_valid),
    .host_cmd_ready   (host_cmd_ready),
    .host_cmd_write   (host_cmd_write),
    .host_cmd_partial (host_cmd_partial),
    .host_cmd_addr    (host_cmd_addr),
    .host_cmd_tag     (host_cmd_tag),
    .host_wr_valid    (host_wr_valid),
    .host_wr_ready    (host_wr_ready),
    .host_wr_data     (host_wr_data),
    .host_wr_be       (host_wr_be),
    .host_wr_last     (host_wr_last),
    .rd_valid         (rd_valid),
    .rd_data          (rd_data),
    .rd_tag           (rd_tag),
    .rd_first         (rd_first),
    .rd_last          (rd_last),
    .rd_status        (rd_status)
  );

  for (genvar p = 0; p < PORTS; p++) begin : g_far
    check_far_end #(
      .PORT (p)
    ) u_far_end (
      .clk_mem_fast (clk_mem_fast),
      .clk_mem_slow (clk_mem_slow),
      .rst_mem_n    (rst_mem_n[p]),
      .rx_data      (rx_data[p]),
      .rx_valid     (rx_valid[p]),
      .rx_start     (rx_start[p]),
      .tx_data      (tx_data[p]),
      .tx_valid     (tx_valid[p]),
      .tx_start     (tx_start[p]),
      .cmd_valid    (cmd_valid[p]),
      .cmd_ready    (cmd_ready[p]),
      .cmd_write    (cmd_write[p]),
      .cmd_addr     (cmd_addr[p]),
      .wack_valid   (wack_valid[p]),
      .wack_ok      (wack_ok[p]),
      .rate         (mem_rate[p])
    );
  end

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

  assign control[0] = host_cmd_ready;
  assign control[1] = host_wr_ready;
  assign control[2] = reg_ack;

  for (genvar p = 0; p < PORTS; p++) begin : g_control
    localparam int BASE = 3 + p * PORT_BITS;
    assign control[BASE]            = rd_valid[p];
    assign control[BASE + 1]        = rd_first[p];
    assign control[BASE + 2]        = rd_last[p];
    assign control[BASE + 3 +: 2]   = rd_status[p];
    assign control[BASE + 5 +: 5]   = tx_valid[p];
    assign control[BASE + 10 +: 5]  = tx_start[p];
    assign control[BASE + 15]       = cmd_valid[p];
    assign control[BASE + 16]       = cmd_write[p];
    assign control[BASE + 17 +: 26] = cmd_addr[p];
    assign control[BASE + 43]       = mem_rate[p];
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
    assign qualified_unknown[p] = (rd_valid[p] === 1'b1 && $isunknown({rd_tag[p], rd_data[p]})) ||
                                  (tx_valid[p] !== 5'b00000 && $isunknown(tx_data[p]));
  end

  assign rdata_unknown = (reg_ack === 1'b1) && $isunknown(reg_rdata);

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
        fail($sformatf("%s is unknown", signal_name[s]));
      end
      signal_samples[s]++;
      signal_last[s] = $realtime;
    end
  endfunction

  // Changes are seen as they happen, and every core edge is a sample
  always @(control) begin
    if (armed && $isunknown(control)) scan_controls();
  end

  always @(posedge clk_core) begin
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
  logic reset_at_last_edge = 1'b0;

  always @(posedge clk_core) begin
    if (armed && reset_at_last_edge && rst_core_n === 1'b0 && {host_cmd_ready, host_wr_ready, reg_ack, rd_valid} !== 7'd0) begin
      fail($sformatf("handshake high in core reset: cmd_ready %b wr_ready %b reg_ack %b read valid %b", host_cmd_ready,
                     host_wr_ready, reg_ack, rd_valid));
    end
    reset_at_last_edge = (rst_core_n === 1'b0);
  end

  always @(qualified_unknown or rdata_unknown) begin
    if (armed) begin
      for (int p = 0; p < PORTS; p++) begin
        if (qualified_unknown[p]) begin
          field_events++;
          fail($sformatf("port %0d: read tag or data, or link data, unknown while its valid is high", p));
        end
      end
      if (rdata_unknown) begin
        field_events++;
        fail("reg_rdata is unknown while reg_ack is high");
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] value);
    real started;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    #0.9;
    reg_req = 1'b1;
    started = $realtime;
    while (reg_ack !== 1'b1 && $realtime - started < 2000.0) #0.37;
    if (reg_ack !== 1'b1) fail($sformatf("no reg_ack for register 0x%02h", address));
    value = reg_rdata;
    #0.6;
    reg_req = 1'b0;
    started = $realtime;
    while (reg_ack !== 1'b0 && $realtime - started < 2000.0) #0.37;
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack stays high after register 0x%02h", address));
    #0.9;
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] value);
    register_access(1'b0, address, '0, value);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic wait_command_ready(string after);
    real started;
    started = $realtime;
    while (host_cmd_ready !== 1'b1 && $realtime - started < 5000.0) @(negedge clk_core);
    if (host_cmd_ready !== 1'b1) fail($sformatf("host_cmd_ready stays low after %s", after));
  endtask

  // Asserted just after a core edge, so that the host never counts a command
  // as taken by an edge that the reset has already blocked
  task automatic core_reset(real length_ns);
    @(posedge clk_core);
    #0.1;
    rst_core_n = 1'b0;
    u_host.issue = 1'b0;
    u_host.abandon();
    for (int p = 0; p < PORTS; p++) cut_allowed(p, 1'b1);
    #(length_ns);
    rst_core_n = 1'b1;
    u_host.issue = 1'b1;
    wait_command_ready("the core reset");
    $display("NOTE %0.3f ns: core reset of %0.1f ns over, host_cmd_ready high", $realtime, length_ns);
  endtask

  task automatic link_reset(int port, real length_ns);
    #0.37;
    rst_mem_n[port] = 1'b0;
    #(length_ns);
    rst_mem_n[port] = 1'b1;
    $display("NOTE %0.3f ns: link reset of port %0d over", $realtime, port);
  endtask

  function automatic void cut_allowed(int port, bit allowed);
    case (port)
      0:       g_far[0].u_far_end.cut_lines_allowed = allowed;
      1:       g_far[1].u_far_end.cut_lines_allowed = allowed;
      2:       g_far[2].u_far_end.cut_lines_allowed = allowed;
      default: g_far[3].u_far_end.cut_lines_allowed = allowed;
    endcase
  endfunction

  function automatic int far_errors();
    return g_far[0].u_far_end.errors + g_far[1].u_far_end.errors + g_far[2].u_far_end.errors + g_far[3].u_far_end.errors;
  endfunction

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  task automatic finish();
    int lines;
    int signals_unknown;
    lines = 0;
    for (int p = 0; p < PORTS; p++) lines += u_host.lines_checked[p];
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
    if (errors == 0 && u_host.errors == 0 && far_errors() == 0) begin
      $display("RESET XSTATE PASS: %0d control outputs known in %0d samples, %0d lines returned", SIGNALS, samples, lines);
    end else begin
      $display("RESET XSTATE FAIL: %0d control outputs unknown, %0d field events, %0d bench errors, %0d host, %0d far end",
               signals_unknown, field_events, errors, u_host.errors, far_errors());
      $error("reset four-state check failed");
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
    real         drain_start;

    void'($value$plusargs("fault=%s", fault));
    u_host.check_data = 1'b0;

    // Power-on: every reset low from time zero, all inputs known
    #(acted_ns);
    armed = 1'b1;
    $display("NOTE %0.3f ns: check armed", $realtime);
    #(reset_ns - acted_ns);
    rst_mem_n = 4'b1111;
    #7.3;
    rst_core_n = 1'b1;
    u_host.issue = 1'b1;
    wait_command_ready("power-on reset");
    $display("NOTE %0.3f ns: power-on reset over, host_cmd_ready high", $realtime);
    register_read(REG_ID, value);
    if (value !== 32'h5241_494D) fail($sformatf("ID reads 0x%08h", value));
    #1000.0;

    if (fault == "x_output") begin
      $display("NOTE %0.3f ns: fault x_output, mem2_cmd_valid forced unknown for 5 ns", $realtime);
      force dut.mem2_cmd_valid = 1'bx;
      #5.0;
      release dut.mem2_cmd_valid;
    end else if (fault != "none") begin
      fail($sformatf("unknown fault %s", fault));
    end

    // Core reset alone in mid-traffic, then a register access at once
    core_reset(40.0);
    register_read(REG_ID, value);
    if (value !== 32'h5241_494D) fail($sformatf("ID reads 0x%08h after the core reset", value));
    for (int p = 0; p < PORTS; p++) cut_allowed(p, 1'b0);
    #1000.0;

    // Each link reset alone in mid-traffic
    for (int p = 0; p < PORTS; p++) begin
      link_reset(p, 40.0);
      #600.0;
    end
    #1000.0;

    // Drain
    u_host.issue = 1'b0;
    drain_start = $realtime;
    while (u_host.all_outstanding() > 0 && $realtime - drain_start < 10000.0) #100.0;
    if (u_host.all_outstanding() > 0) fail($sformatf("%0d reads never returned", u_host.all_outstanding()));
    #100.0;
    finish();
  end

endmodule
