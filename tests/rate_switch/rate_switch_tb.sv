// ============================================================================
// rate_switch_tb.sv : port rate switched under traffic on all ports
// ============================================================================

module rate_switch_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS        = 4;
  localparam int SWITCH_PORT  = 1;
  localparam int PULSE_MIN_PS = 625;

  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_RATE        = 8'h02;
  localparam logic [7:0] REG_RATE_STATUS = 8'h03;
  localparam logic [7:0] REG_MARK        = 8'h04;
  localparam logic [7:0] REG_CRC_COUNT   = 8'h0C;
  localparam logic [7:0] REG_CE_COUNT    = 8'h10;
  localparam logic [7:0] REG_UE_COUNT    = 8'h14;
  localparam logic [7:0] REG_RETRY_COUNT = 8'h18;

  // Traffic time at each rate, and the longest that a port with reads
  // waiting may go without returning a line
  real traffic_ns  = 2000.0;
  real stall_ns    = 3000.0;
  real timeout_ns  = 60000.0;
  string fault     = "none";

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) $display("ERROR %0.3f ns: %s", $realtime, message);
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
  // Clock monitors at each port-clock mux output
  // --------------------------------------------------------------------------

  logic armed = 1'b0;

  // Mux cells by their fixed instance names, which a netlist keeps with the
  // hierarchy separator escaped
  logic mux_clock [PORTS];
  logic mux_fast_enable [PORTS];
  logic mux_slow_enable [PORTS];

`ifdef NETLIST
  assign mux_clock[0]       = dut.u_port0.\u_port_clock_mux.u_clock_out .Y;
  assign mux_fast_enable[0] = dut.u_port0.\u_port_clock_mux.u_fast_hold .QN;
  assign mux_slow_enable[0] = dut.u_port0.\u_port_clock_mux.u_slow_hold .QN;
  assign mux_clock[1]       = dut.u_port1.\u_port_clock_mux.u_clock_out .Y;
  assign mux_fast_enable[1] = dut.u_port1.\u_port_clock_mux.u_fast_hold .QN;
  assign mux_slow_enable[1] = dut.u_port1.\u_port_clock_mux.u_slow_hold .QN;
  assign mux_clock[2]       = dut.u_port2.\u_port_clock_mux.u_clock_out .Y;
  assign mux_fast_enable[2] = dut.u_port2.\u_port_clock_mux.u_fast_hold .QN;
  assign mux_slow_enable[2] = dut.u_port2.\u_port_clock_mux.u_slow_hold .QN;
  assign mux_clock[3]       = dut.u_port3.\u_port_clock_mux.u_clock_out .Y;
  assign mux_fast_enable[3] = dut.u_port3.\u_port_clock_mux.u_fast_hold .QN;
  assign mux_slow_enable[3] = dut.u_port3.\u_port_clock_mux.u_slow_hold .QN;
`else
  assign mux_clock[0]       = dut.u_port0.u_port_clock_mux.u_clock_out.Y;
  assign mux_fast_enable[0] = dut.u_port0.u_port_clock_mux.u_fast_hold.QN;
  assign mux_slow_enable[0] = dut.u_port0.u_port_clock_mux.u_slow_hold.QN;
  assign mux_clock[1]       = dut.u_port1.u_port_clock_mux.u_clock_out.Y;
  assign mux_fast_enable[1] = dut.u_port1.u_port_clock_mux.u_fast_hold.QN;
  assign mux_slow_enable[1] = dut.u_port1.u_port_clock_mux.u_slow_hold.QN;
  assign mux_clock[2]       = dut.u_port2.u_port_clock_mux.u_clock_out.Y;
  assign mux_fast_enable[2] = dut.u_port2.u_port_clock_mux.u_fast_hold.QN;
  assign mux_slow_enable[2] = dut.u_port2.u_port_clock_mux.u_slow_hold.QN;
  assign mux_clock[3]       = dut.u_port3.u_port_clock_mux.u_clock_out.Y;
  assign mux_fast_enable[3] = dut.u_port3.u_port_clock_mux.u_fast_hold.QN;
  assign mux_slow_enable[3] = dut.u_port3.u_port_clock_mux.u_slow_hold.QN;
`endif

  check_pulse_monitor #(.PORT (0), .LIMIT_PS (PULSE_MIN_PS)) u_monitor0 (
    .clock       (mux_clock[0]),
    .fast_enable (mux_fast_enable[0]),
    .slow_enable (mux_slow_enable[0]),
    .armed       (armed)
  );

  check_pulse_monitor #(.PORT (1), .LIMIT_PS (PULSE_MIN_PS)) u_monitor1 (
    .clock       (mux_clock[1]),
    .fast_enable (mux_fast_enable[1]),
    .slow_enable (mux_slow_enable[1]),
    .armed       (armed)
  );

  check_pulse_monitor #(.PORT (2), .LIMIT_PS (PULSE_MIN_PS)) u_monitor2 (
    .clock       (mux_clock[2]),
    .fast_enable (mux_fast_enable[2]),
    .slow_enable (mux_slow_enable[2]),
    .armed       (armed)
  );

  check_pulse_monitor #(.PORT (3), .LIMIT_PS (PULSE_MIN_PS)) u_monitor3 (
    .clock       (mux_clock[3]),
    .fast_enable (mux_fast_enable[3]),
    .slow_enable (mux_slow_enable[3]),
    .armed       (armed)
  );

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
  // Rate switch of one port, timed from the register write
  // --------------------------------------------------------------------------

  localparam int SWITCHES = 8;

  int  switch_count = 0;
  int  waiting_at_start [SWITCHES][PORTS];
  int  lines_during_switch [SWITCHES][PORTS];
  int  answers_during_switch [SWITCHES][PORTS];

  function automatic int far_answers(int port);
    case (port)
      0:       return g_far[0].u_far_end.reads_answered + g_far[0].u_far_end.writes_answered;
      1:       return g_far[1].u_far_end.reads_answered + g_far[1].u_far_end.writes_answered;
      2:       return g_far[2].u_far_end.reads_answered + g_far[2].u_far_end.writes_answered;
      default: return g_far[3].u_far_end.reads_answered + g_far[3].u_far_end.writes_answered;
    endcase
  endfunction

  function automatic bit all_ports_busy();
    for (int p = 0; p < PORTS; p++) begin
      if (u_host.reads_outstanding(p) == 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic switch_rate(bit slow);
    logic [31:0] status;
    int          returned [PORTS];
    int          answered [PORTS];
    real         started;
    int          index;

    // Start only when every port has reads in flight
    index = switch_count;
    started = $realtime;
    while (!all_ports_busy() && $realtime - started < 2000.0) @(negedge clk_core);
    if (!all_ports_busy()) fail($sformatf("switch %0d: not every port has reads waiting", index));
    for (int p = 0; p < PORTS; p++) begin
      returned[p] = u_host.lines_checked[p];
      answered[p] = far_answers(p);
      waiting_at_start[index][p] = u_host.reads_outstanding(p);
    end
    started = $realtime;
    register_write(REG_RATE, slow ? (32'd1 << SWITCH_PORT) : 32'd0);
    status = '0;
    status[SWITCH_PORT] = !slow;
    while ((status[SWITCH_PORT] !== slow || status[SWITCH_PORT + 4] !== 1'b0) && $realtime - started < 10000.0) begin
      #20.0;
      register_read(REG_RATE_STATUS, status);
    end
    if (status[SWITCH_PORT] !== slow || status[SWITCH_PORT + 4] !== 1'b0) begin
      fail($sformatf("port %0d switch to %s unfinished, RATE_STATUS 0x%08h", SWITCH_PORT, slow ? "slow" : "fast", status));
    end
    if (mem_rate[SWITCH_PORT] !== slow) fail($sformatf("mem%0d_rate is %b after the switch", SWITCH_PORT, mem_rate[SWITCH_PORT]));
    for (int p = 0; p < PORTS; p++) begin
      lines_during_switch[index][p] = u_host.lines_checked[p] - returned[p];
      answers_during_switch[index][p] = far_answers(p) - answered[p];
    end
    switch_count++;
    $display("NOTE %0.3f ns: port %0d switched to %s in %0.1f ns", $realtime, SWITCH_PORT, slow ? "slow" : "fast",
             $realtime - started);
    for (int p = 0; p < PORTS; p++) begin
      $display("NOTE   port %0d: %0d reads waiting at the RATE write, %0d link answers and %0d host lines during the switch",
               p, waiting_at_start[index][p], answers_during_switch[index][p], lines_during_switch[index][p]);
    end
  endtask

  // --------------------------------------------------------------------------
  // Progress
  // --------------------------------------------------------------------------

  // A port whose reads wait must keep returning lines, the switching port
  // included once its switch is over.
  initial begin
    forever begin
      #100.0;
      for (int p = 0; p < PORTS; p++) begin
        if (armed && u_host.reads_outstanding(p) > 0 && $realtime - u_host.last_return[p] > stall_ns) begin
          fail($sformatf("traffic on port %0d stopped: %0d reads waiting, last line at %0.3f ns", p,
                         u_host.reads_outstanding(p), u_host.last_return[p]));
          u_host.last_return[p] = $realtime;
        end
      end
    end
  end

  initial begin
    #(timeout_ns);
    fail($sformatf("time-out at %0.1f ns", timeout_ns));
    finish();
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  function automatic int total_errors();
    int total;
    total = errors + u_host.errors;
    total += u_monitor0.errors + u_monitor1.errors + u_monitor2.errors + u_monitor3.errors;
    total += g_far[0].u_far_end.errors + g_far[1].u_far_end.errors;
    total += g_far[2].u_far_end.errors + g_far[3].u_far_end.errors;
    return total;
  endfunction

  task automatic finish();
    int lines;
    int shortest;
    u_monitor0.report();
    u_monitor1.report();
    u_monitor2.report();
    u_monitor3.report();
    g_far[0].u_far_end.report();
    g_far[1].u_far_end.report();
    g_far[2].u_far_end.report();
    g_far[3].u_far_end.report();
    lines = 0;
    for (int p = 0; p < PORTS; p++) begin
      $display("FIGURE port %0d reads %0d writes %0d lines checked %0d", p, u_host.reads_accepted[p],
               u_host.writes_accepted[p], u_host.lines_checked[p]);
      lines += u_host.lines_checked[p];
    end
    shortest = u_monitor0.shortest_phase();
    shortest = (u_monitor1.shortest_phase() < shortest) ? u_monitor1.shortest_phase() : shortest;
    shortest = (u_monitor2.shortest_phase() < shortest) ? u_monitor2.shortest_phase() : shortest;
    shortest = (u_monitor3.shortest_phase() < shortest) ? u_monitor3.shortest_phase() : shortest;
    if (total_errors() == 0) begin
      $display("RATE SWITCH PASS: %0d lines checked, shortest phase %0d ps, %0d switches", lines, shortest, switch_count);
    end else begin
      $display("RATE SWITCH FAIL: %0d errors, %0d lines checked, shortest phase %0d ps", total_errors(), lines, shortest);
      $error("rate-switch check failed");
    end
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    logic [31:0] value;

    void'($value$plusargs("fault=%s", fault));

    // Resets held while every clock runs, then released apart
    #40.0;
    rst_mem_n = 4'b1111;
    armed = 1'b1;
    #7.3;
    rst_core_n = 1'b1;
    wait (host_cmd_ready === 1'b1);
    $display("NOTE %0.3f ns: host_cmd_ready high", $realtime);

    register_read(REG_ID, value);
    if (value !== 32'h5241_494D) fail($sformatf("ID reads 0x%08h", value));

    $display("NOTE pulse limit %0d ps, fault %s", u_monitor0.limit_ps, fault);

    // Bad inputs that show the check failing
    case (fault)
      "none": ;
      // Each source gated straight from the rate select, past the enable flops
`ifdef NETLIST
      "mux_bypass": begin
        force dut.u_port1.\u_port_clock_mux.u_fast_gate .B = dut.u_port1.\u_port_clock_mux.u_slow_request .A;
        force dut.u_port1.\u_port_clock_mux.u_slow_gate .B = dut.u_port1.\u_port_clock_mux.u_fast_request .A;
      end
`else
      "mux_bypass": begin
        force dut.u_port1.u_port_clock_mux.u_fast_gate.B = dut.u_port1.u_port_clock_mux.u_slow_request.A;
        force dut.u_port1.u_port_clock_mux.u_slow_gate.B = dut.u_port1.u_port_clock_mux.u_fast_request.A;
      end
`endif
      "write_data": u_host.flip_write_port = 2;
      "far_end_stall": ;
      default: fail($sformatf("unknown fault %s", fault));
    endcase
    if (fault != "none") $display("NOTE %0.3f ns: fault %s applied", $realtime, fault);

    // One port goes slow and back four times, at varied phases of the
    // clocks, while all four carry traffic.
    u_host.issue = 1'b1;
    #(traffic_ns);
    if (fault == "far_end_stall") g_far[3].u_far_end.stall = 1'b1;
    for (int s = 0; s < SWITCHES; s++) begin
      switch_rate(s % 2 == 0);
      #(traffic_ns + 0.001 * $urandom_range(5000));
    end
    u_host.issue = 1'b0;

    // Drain
    while (u_host.all_outstanding() > 0 && $realtime < timeout_ns - 1000.0) #100.0;
    if (u_host.all_outstanding() > 0) fail($sformatf("%0d reads never returned", u_host.all_outstanding()));
    #200.0;

    // Nothing was marked, retried or corrected on any port
    for (int p = 0; p < PORTS; p++) begin
      register_read(REG_CRC_COUNT + p, value);
      if (value !== 0) fail($sformatf("port %0d CRC_COUNT is %0d", p, value));
      register_read(REG_RETRY_COUNT + p, value);
      if (value !== 0) fail($sformatf("port %0d RETRY_COUNT is %0d", p, value));
      register_read(REG_CE_COUNT + p, value);
      if (value !== 0) fail($sformatf("port %0d CE_COUNT is %0d", p, value));
      register_read(REG_UE_COUNT + p, value);
      if (value !== 0) fail($sformatf("port %0d UE_COUNT is %0d", p, value));
      register_read(REG_MARK + p, value);
      if (value !== 7) fail($sformatf("port %0d MARK is %0d", p, value));
    end
    for (int p = 0; p < PORTS; p++) begin
      if (u_host.lines_checked[p] == 0) fail($sformatf("port %0d returned no line", p));
    end
    finish();
  end

endmodule
