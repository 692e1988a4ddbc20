// ============================================================================
// rate_link_reset_tb.sv : link reset in the middle of a rate switch
// ============================================================================

module rate_link_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  check_harness u_harness ();

  localparam int PORTS        = 4;
  localparam int PORT         = 0;
  localparam int RESET_CYCLES = 30;
  localparam int PULSE_MIN_PS = 625;

  localparam logic [7:0] REG_RATE        = 8'h02;
  localparam logic [7:0] REG_RATE_STATUS = 8'h03;

  string case_name  = "request";
  real   timeout_ns = 40000.0;

  function automatic void fail(string message);
    u_harness.fail(message);
  endfunction

  // --------------------------------------------------------------------------
  // Port 0 clock mux
  // --------------------------------------------------------------------------

  logic armed = 1'b0;

  check_pulse_monitor #(.PORT (PORT), .LIMIT_PS (PULSE_MIN_PS)) u_monitor (
    .clock       (u_harness.dut.u_port0.u_port_clock_mux.u_clock_out.Y),
    .fast_enable (u_harness.dut.u_port0.u_port_clock_mux.u_fast_hold.QN),
    .slow_enable (u_harness.dut.u_port0.u_port_clock_mux.u_slow_hold.QN),
    .armed       (armed)
  );

  // --------------------------------------------------------------------------
  // Steps
  // --------------------------------------------------------------------------

  task automatic wait_reads_waiting();
    real started;
    started = $realtime;
    while (u_harness.u_host.reads_outstanding(PORT) == 0 && $realtime - started < 2000.0) @(negedge u_harness.clk_core);
    if (u_harness.u_host.reads_outstanding(PORT) == 0) fail($sformatf("no read waiting on port %0d", PORT));
  endtask

  // The link reset follows the first core edge that takes rate_set into the
  // partition by one core cycle, or the mux select by 0.3 ns
  real reset_at = 0.0;

  task automatic link_reset_in_switch();
    if (case_name == "request") begin
      @(posedge u_harness.clk_core iff u_harness.dut.rate_set[PORT] === 1'b1);
      @(posedge u_harness.clk_core);
      #0.1;
    end else begin
      wait (u_harness.mem_rate[PORT] === 1'b1);
      wait (u_harness.dut.u_port0.u_port_clock_mux.select_slow === 1'b1);
      #0.3;
    end
    u_harness.rst_mem_n[PORT] = 1'b0;
    reset_at = $realtime;
    $display("NOTE %0.3f ns: rst_mem%0d_n low, mem%0d_rate %b, mux select %b", $realtime, PORT, PORT,
             u_harness.mem_rate[PORT], u_harness.dut.u_port0.u_port_clock_mux.select_slow);
    repeat (RESET_CYCLES) @(posedge u_harness.clk_core);
    #0.25;
    u_harness.rst_mem_n[PORT] = 1'b1;
  endtask

  // Polls RATE_STATUS until the port's busy bit is clear, and returns the
  // rate bit
  task automatic wait_not_busy(string when, output bit slow, output bit done);
    logic [31:0] status;
    real         started;
    started = $realtime;
    status = '1;
    while (status[PORT + 4] !== 1'b0 && $realtime - started < 5000.0) begin
      #20.0;
      u_harness.register_read(REG_RATE_STATUS, status);
    end
    done = status[PORT + 4] === 1'b0;
    if (!done) fail($sformatf("port %0d switch still busy %s, RATE_STATUS 0x%08h", PORT, when, status));
    slow = status[PORT];
    if (u_harness.mem_rate[PORT] !== status[PORT]) begin
      fail($sformatf("mem%0d_rate is %b with RATE_STATUS 0x%08h %s", PORT, u_harness.mem_rate[PORT], status, when));
    end
  endtask

  // Lines must come back on the port again after its quiet time
  task automatic wait_port_resumes();
    int  returned;
    real started;
    returned = u_harness.u_host.lines_checked[PORT];
    started = $realtime;
    while (u_harness.u_host.lines_checked[PORT] == returned && $realtime - started < 3000.0) #20.0;
    if (u_harness.u_host.lines_checked[PORT] == returned) fail($sformatf("port %0d returned no line after the link reset", PORT));
    else $display("NOTE %0.3f ns: port %0d returns lines again", $realtime, PORT);
  endtask

  // A plain switch, which must finish at the rate asked
  task automatic switch_rate(bit slow);
    bit rate;
    bit done;
    u_harness.register_write(REG_RATE, slow ? (32'd1 << PORT) : 32'd0);
    wait_not_busy($sformatf("after a switch to %s", slow ? "slow" : "fast"), rate, done);
    if (rate !== slow) fail($sformatf("port %0d runs %s after a switch to %s", PORT, rate ? "slow" : "fast", slow ? "slow" : "fast"));
  endtask

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  task automatic finish();
    int lines;
    u_monitor.report();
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
    $display("FIGURE errors: bench %0d, host %0d, far ends %0d, mux output %0d", u_harness.errors, u_harness.u_host.errors,
             u_harness.far_errors(), u_monitor.errors);
    if (u_harness.all_errors() + u_monitor.errors == 0) begin
      $display("RATE LINK RESET PASS: case %s, %0d lines checked, shortest phase %0d ps", case_name, lines,
               u_monitor.shortest_phase());
    end else begin
      $display("RATE LINK RESET FAIL: case %s, %0d errors, %0d lines checked", case_name,
               u_harness.all_errors() + u_monitor.errors, lines);
      $error("rate link reset check failed");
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
    bit slow;
    bit done;

    void'($value$plusargs("case=%s", case_name));
    if (!(case_name inside {"request", "mux"})) begin
      fail($sformatf("unknown case %s", case_name));
      finish();
    end
    $display("NOTE case %s", case_name);

    #40.0;
    u_harness.rst_mem_n = 4'b1111;
    armed = 1'b1;
    #7.3;
    u_harness.rst_core_n = 1'b1;
    wait (u_harness.host_cmd_ready === 1'b1);

    // Port 0 goes slow under traffic, and its link is reset in mid-switch
    u_harness.u_host.issue = 1'b1;
    #1000.0;
    wait_reads_waiting();
    fork
      u_harness.register_write(REG_RATE, 32'd1 << PORT);
      link_reset_in_switch();
    join
    wait_not_busy("after the link reset", slow, done);
    if (done) begin
      $display("FIGURE switch ended at the %s rate, busy clear by %0.1f ns after the reset", slow ? "slow" : "fast",
               $realtime - reset_at);
    end
    wait_port_resumes();

    // The switch still works both ways
    #500.0;
    wait_reads_waiting();
    switch_rate(!slow);
    #500.0;
    switch_rate(slow);

    u_harness.drain(10000.0);
    finish();
  end

endmodule
