// ============================================================================
// check_harness.sv : block, clocks, host and far ends of the checks
// ============================================================================

module check_harness;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 4;

  // Errors of the bench and the harness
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

  // Resets, driven by the bench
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

  task automatic register_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] value);
    register_access(1'b0, address, '0, value);
  endtask

  // --------------------------------------------------------------------------
  // Core reset alone
  // --------------------------------------------------------------------------

  // Rising edges of clk_core from time zero
  longint core_edges = 0;

  always @(posedge clk_core) core_edges++;

  function automatic void allow_cut_lines(bit allowed);
    g_far[0].u_far_end.cut_lines_allowed = allowed;
    g_far[1].u_far_end.cut_lines_allowed = allowed;
    g_far[2].u_far_end.cut_lines_allowed = allowed;
    g_far[3].u_far_end.cut_lines_allowed = allowed;
  endfunction

  // Asserted just after a core edge, so that the host never counts a
  // command as taken by an edge that the reset has already blocked, and
  // released 0.25 ns after an edge. Write lines cut by the reset reach the
  // far end with a failing CRC.
  task automatic core_reset_alone(int cycles);
    @(posedge clk_core);
    #0.1;
    rst_core_n = 1'b0;
    u_host.abandon();
    allow_cut_lines(1'b1);
    repeat (cycles) @(posedge clk_core);
    #0.25;
    rst_core_n = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Drain
  // --------------------------------------------------------------------------

  // Stops new traffic and waits up to limit_ns for every read to return
  task automatic drain(real limit_ns);
    real started;
    u_host.issue = 1'b0;
    started = $realtime;
    while (u_host.all_outstanding() > 0 && $realtime - started < limit_ns) #100.0;
    if (u_host.all_outstanding() > 0) fail($sformatf("%0d reads never returned", u_host.all_outstanding()));
  endtask

  // --------------------------------------------------------------------------
  // Error counts
  // --------------------------------------------------------------------------

  function automatic int far_errors();
    return g_far[0].u_far_end.errors + g_far[1].u_far_end.errors + g_far[2].u_far_end.errors + g_far[3].u_far_end.errors;
  endfunction

  // Errors of the bench, the host and the far ends
  function automatic int all_errors();
    return errors + u_host.errors + far_errors();
  endfunction

endmodule
