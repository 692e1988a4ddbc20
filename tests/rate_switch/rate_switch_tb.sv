// ============================================================================
// rate_switch_tb.sv : port rate switched under traffic on all ports
// ============================================================================

module rate_switch_tb;

  timeunit 1ns;
  timeprecision 1ps;

  check_harness u_harness ();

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
  assign mux_clock[0]       = u_harness.dut.u_port0.\u_port_clock_mux.u_clock_out .Y;
  assign mux_fast_enable[0] = u_harness.dut.u_port0.\u_port_clock_mux.u_fast_hold .QN;
  assign mux_slow_enable[0] = u_harness.dut.u_port0.\u_port_clock_mux.u_slow_hold .QN;
  assign mux_clock[1]       = u_harness.dut.u_port1.\u_port_clock_mux.u_clock_out .Y;
  assign mux_fast_enable[1] = u_harness.dut.u_port1.\u_port_clock_mux.u_fast_hold .QN;
  assign mux_slow_enable[1] = u_harness.dut.u_port1.\u_port_clock_mux.u_slow_hold .QN;
  assign mux_clock[2]       = u_harness.dut.u_port2.\u_port_clock_mux.u_clock_out .Y;
  assign mux_fast_enable[2] = u_harness.dut.u_port2.\u_port_clock_mux.u_fast_hold .QN;
  assign mux_slow_enable[2] = u_harness.dut.u_port2.\u_port_clock_mux.u_slow_hold .QN;
  assign mux_clock[3]       = u_harness.dut.u_port3.\u_port_clock_mux.u_clock_out .Y;
  assign mux_fast_enable[3] = u_harness.dut.u_port3.\u_port_clock_mux.u_fast_hold .QN;
  assign mux_slow_enable[3] = u_harness.dut.u_port3.\u_port_clock_mux.u_slow_hold .QN;
`else
  assign mux_clock[0]       = u_harness.dut.u_port0.u_port_clock_mux.u_clock_out.Y;
  assign mux_fast_enable[0] = u_harness.dut.u_port0.u_port_clock_mux.u_fast_hold.QN;
  assign mux_slow_enable[0] = u_harness.dut.u_port0.u_port_clock_mux.u_slow_hold.QN;
  assign mux_clock[1]       = u_harness.dut.u_port1.u_port_clock_mux.u_clock_out.Y;
  assign mux_fast_enable[1] = u_harness.dut.u_port1.u_port_clock_mux.u_fast_hold.QN;
  assign mux_slow_enable[1] = u_harness.dut.u_port1.u_port_clock_mux.u_slow_hold.QN;
  assign mux_clock[2]       = u_harness.dut.u_port2.u_port_clock_mux.u_clock_out.Y;
  assign mux_fast_enable[2] = u_harness.dut.u_port2.u_port_clock_mux.u_fast_hold.QN;
  assign mux_slow_enable[2] = u_harness.dut.u_port2.u_port_clock_mux.u_slow_hold.QN;
  assign mux_clock[3]       = u_harness.dut.u_port3.u_port_clock_mux.u_clock_out.Y;
  assign mux_fast_enable[3] = u_harness.dut.u_port3.u_port_clock_mux.u_fast_hold.QN;
  assign mux_slow_enable[3] = u_harness.dut.u_port3.u_port_clock_mux.u_slow_hold.QN;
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
  // Rate switch of one port, timed from the register write
  // --------------------------------------------------------------------------

  localparam int SWITCHES = 8;

  int  switch_count = 0;
  int  waiting_at_start [SWITCHES][PORTS];
  int  lines_during_switch [SWITCHES][PORTS];
  int  answers_during_switch [SWITCHES][PORTS];

  function automatic int far_answers(int port);
    case (port)
      0:       return u_harness.g_far[0].u_far_end.reads_answered + u_harness.g_far[0].u_far_end.writes_answered;
      1:       return u_harness.g_far[1].u_far_end.reads_answered + u_harness.g_far[1].u_far_end.writes_answered;
      2:       return u_harness.g_far[2].u_far_end.reads_answered + u_harness.g_far[2].u_far_end.writes_answered;
      default: return u_harness.g_far[3].u_far_end.reads_answered + u_harness.g_far[3].u_far_end.writes_answered;
    endcase
  endfunction

  function automatic bit all_ports_busy();
    for (int p = 0; p < PORTS; p++) begin
      if (u_harness.u_host.reads_outstanding(p) == 0) return 1'b0;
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
    while (!all_ports_busy() && $realtime - started < 2000.0) @(negedge u_harness.clk_core);
    if (!all_ports_busy()) u_harness.fail($sformatf("switch %0d: not every port has reads waiting", index));
    for (int p = 0; p < PORTS; p++) begin
      returned[p] = u_harness.u_host.lines_checked[p];
      answered[p] = far_answers(p);
      waiting_at_start[index][p] = u_harness.u_host.reads_outstanding(p);
    end
    started = $realtime;
    u_harness.register_write(REG_RATE, slow ? (32'd1 << SWITCH_PORT) : 32'd0);
    status = '0;
    status[SWITCH_PORT] = !slow;
    while ((status[SWITCH_PORT] !== slow || status[SWITCH_PORT + 4] !== 1'b0) && $realtime - started < 10000.0) begin
      #20.0;
      u_harness.register_read(REG_RATE_STATUS, status);
    end
    if (status[SWITCH_PORT] !== slow || status[SWITCH_PORT + 4] !== 1'b0) begin
      u_harness.fail($sformatf("port %0d switch to %s unfinished, RATE_STATUS 0x%08h", SWITCH_PORT, slow ? "slow" : "fast",
                               status));
    end
    if (u_harness.mem_rate[SWITCH_PORT] !== slow) begin
      u_harness.fail($sformatf("mem%0d_rate is %b after the switch", SWITCH_PORT, u_harness.mem_rate[SWITCH_PORT]));
    end
    for (int p = 0; p < PORTS; p++) begin
      lines_during_switch[index][p] = u_harness.u_host.lines_checked[p] - returned[p];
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
        if (armed && u_harness.u_host.reads_outstanding(p) > 0
                  && $realtime - u_harness.u_host.last_return[p] > stall_ns) begin
          u_harness.fail($sformatf("traffic on port %0d stopped: %0d reads waiting, last line at %0.3f ns", p,
                         u_harness.u_host.reads_outstanding(p), u_harness.u_host.last_return[p]));
          u_harness.u_host.last_return[p] = $realtime;
        end
      end
    end
  end

  initial begin
    #(timeout_ns);
    u_harness.fail($sformatf("time-out at %0.1f ns", timeout_ns));
    finish();
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  function automatic int total_errors();
    int total;
    total = u_harness.all_errors();
    total += u_monitor0.errors + u_monitor1.errors + u_monitor2.errors + u_monitor3.errors;
    return total;
  endfunction

  task automatic finish();
    int lines;
    int shortest;
    int monitor_errors;
    int short_phases;
    u_monitor0.report();
    u_monitor1.report();
    u_monitor2.report();
    u_monitor3.report();
    u_harness.g_far[0].u_far_end.report();
    u_harness.g_far[1].u_far_end.report();
    u_harness.g_far[2].u_far_end.report();
    u_harness.g_far[3].u_far_end.report();
    lines = 0;
    for (int p = 0; p < PORTS; p++) begin
      $display("FIGURE port %0d reads %0d writes %0d lines checked %0d", p, u_harness.u_host.reads_accepted[p],
               u_harness.u_host.writes_accepted[p], u_harness.u_host.lines_checked[p]);
      lines += u_harness.u_host.lines_checked[p];
    end
    shortest = u_monitor0.shortest_phase();
    shortest = (u_monitor1.shortest_phase() < shortest) ? u_monitor1.shortest_phase() : shortest;
    shortest = (u_monitor2.shortest_phase() < shortest) ? u_monitor2.shortest_phase() : shortest;
    shortest = (u_monitor3.shortest_phase() < shortest) ? u_monitor3.shortest_phase() : shortest;
    monitor_errors = u_monitor0.errors + u_monitor1.errors + u_monitor2.errors + u_monitor3.errors;
    short_phases = u_monitor0.short_phases + u_monitor1.short_phases + u_monitor2.short_phases + u_monitor3.short_phases;
    $display("FIGURE errors: bench %0d, host %0d, far ends %0d, mux outputs %0d (phases under %0d ps %0d, others %0d)",
             u_harness.errors, u_harness.u_host.errors, u_harness.far_errors(), monitor_errors, PULSE_MIN_PS, short_phases,
             monitor_errors - short_phases);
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

    // A port that drives a command in its power-up reset, after the far
    // end's allowance
    if (fault == "power_up_active") begin
      fork
        begin
          #30.0;
          $display("NOTE %0.3f ns: fault %s applied", $realtime, fault);
          force u_harness.dut.mem2_cmd_valid = 1'b1;
          #2.5;
          release u_harness.dut.mem2_cmd_valid;
        end
      join_none
    end

    // Resets held while every clock runs, then released apart
    #40.0;
    u_harness.rst_mem_n = 4'b1111;
    armed = 1'b1;
    #7.3;
    u_harness.rst_core_n = 1'b1;
    wait (u_harness.host_cmd_ready === 1'b1);
    $display("NOTE %0.3f ns: host_cmd_ready high", $realtime);

    u_harness.register_read(REG_ID, value);
    if (value !== 32'h5241_494D) u_harness.fail($sformatf("ID reads 0x%08h", value));

    $display("NOTE pulse limit %0d ps, fault %s", u_monitor0.limit_ps, fault);

    // Bad inputs that show the check failing
    case (fault)
      "none": ;
      // Each source gated straight from the rate select, past the enable flops
`ifdef NETLIST
      "mux_bypass": begin
        force u_harness.dut.u_port1.\u_port_clock_mux.u_fast_gate .B
          = u_harness.dut.u_port1.\u_port_clock_mux.u_slow_request .A;
        force u_harness.dut.u_port1.\u_port_clock_mux.u_slow_gate .B
          = u_harness.dut.u_port1.\u_port_clock_mux.u_fast_request .A;
      end
`else
      "mux_bypass": begin
        force u_harness.dut.u_port1.u_port_clock_mux.u_fast_gate.B = u_harness.dut.u_port1.u_port_clock_mux.u_slow_request.A;
        force u_harness.dut.u_port1.u_port_clock_mux.u_slow_gate.B = u_harness.dut.u_port1.u_port_clock_mux.u_fast_request.A;
      end
`endif
      "write_data": u_harness.u_host.flip_write_port = 2;
      "far_end_stall": ;
      "power_up_active": ;
      default: u_harness.fail($sformatf("unknown fault %s", fault));
    endcase
    if (fault != "none" && fault != "power_up_active") $display("NOTE %0.3f ns: fault %s applied", $realtime, fault);

    // One port goes slow and back four times, at varied phases of the
    // clocks, while all four carry traffic.
    u_harness.u_host.issue = 1'b1;
    #(traffic_ns);
    if (fault == "far_end_stall") u_harness.g_far[3].u_far_end.stall = 1'b1;
    for (int s = 0; s < SWITCHES; s++) begin
      switch_rate(s % 2 == 0);
      #(traffic_ns + 0.001 * $urandom_range(5000));
    end

    // Drain
    u_harness.drain(timeout_ns - 1000.0 - $realtime);
    #200.0;

    // Nothing was marked, retried or corrected on any port
    for (int p = 0; p < PORTS; p++) begin
      u_harness.register_read(REG_CRC_COUNT + p, value);
      if (value !== 0) u_harness.fail($sformatf("port %0d CRC_COUNT is %0d", p, value));
      u_harness.register_read(REG_RETRY_COUNT + p, value);
      if (value !== 0) u_harness.fail($sformatf("port %0d RETRY_COUNT is %0d", p, value));
      u_harness.register_read(REG_CE_COUNT + p, value);
      if (value !== 0) u_harness.fail($sformatf("port %0d CE_COUNT is %0d", p, value));
      u_harness.register_read(REG_UE_COUNT + p, value);
      if (value !== 0) u_harness.fail($sformatf("port %0d UE_COUNT is %0d", p, value));
      u_harness.register_read(REG_MARK + p, value);
      if (value !== 7) u_harness.fail($sformatf("port %0d MARK is %0d", p, value));
    end
    for (int p = 0; p < PORTS; p++) begin
      if (u_harness.u_host.lines_checked[p] == 0) u_harness.fail($sformatf("port %0d returned no line", p));
    end
    finish();
  end

endmodule
