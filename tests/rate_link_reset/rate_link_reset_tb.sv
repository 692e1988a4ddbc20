// ============================================================================
// rate_link_reset_tb.sv : resets in the middle of a rate switch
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

  string case_name        = "request";
  real   timeout_ns       = 40000.0;
  real   sweep_timeout_ns = 2000000.0;

  function automatic void fail(string message);
    u_harness.fail(message);
  endfunction

  // --------------------------------------------------------------------------
  // Port clock muxes
  // --------------------------------------------------------------------------

  logic [PORTS-1:0] armed = '0;

  check_pulse_monitor #(.PORT (0), .LIMIT_PS (PULSE_MIN_PS)) u_monitor0 (
    .clock       (u_harness.dut.u_port0.u_port_clock_mux.u_clock_out.Y),
    .fast_enable (u_harness.dut.u_port0.u_port_clock_mux.u_fast_hold.QN),
    .slow_enable (u_harness.dut.u_port0.u_port_clock_mux.u_slow_hold.QN),
    .armed       (armed[0])
  );

  check_pulse_monitor #(.PORT (1), .LIMIT_PS (PULSE_MIN_PS)) u_monitor1 (
    .clock       (u_harness.dut.u_port1.u_port_clock_mux.u_clock_out.Y),
    .fast_enable (u_harness.dut.u_port1.u_port_clock_mux.u_fast_hold.QN),
    .slow_enable (u_harness.dut.u_port1.u_port_clock_mux.u_slow_hold.QN),
    .armed       (armed[1])
  );

  check_pulse_monitor #(.PORT (2), .LIMIT_PS (PULSE_MIN_PS)) u_monitor2 (
    .clock       (u_harness.dut.u_port2.u_port_clock_mux.u_clock_out.Y),
    .fast_enable (u_harness.dut.u_port2.u_port_clock_mux.u_fast_hold.QN),
    .slow_enable (u_harness.dut.u_port2.u_port_clock_mux.u_slow_hold.QN),
    .armed       (armed[2])
  );

  check_pulse_monitor #(.PORT (3), .LIMIT_PS (PULSE_MIN_PS)) u_monitor3 (
    .clock       (u_harness.dut.u_port3.u_port_clock_mux.u_clock_out.Y),
    .fast_enable (u_harness.dut.u_port3.u_port_clock_mux.u_fast_hold.QN),
    .slow_enable (u_harness.dut.u_port3.u_port_clock_mux.u_slow_hold.QN),
    .armed       (armed[3])
  );

  function automatic int monitor_errors();
    return u_monitor0.errors + u_monitor1.errors + u_monitor2.errors + u_monitor3.errors;
  endfunction

  function automatic int shortest_phase();
    int shortest;
    shortest = u_monitor0.shortest_phase();
    if (u_monitor1.shortest_phase() < shortest) shortest = u_monitor1.shortest_phase();
    if (u_monitor2.shortest_phase() < shortest) shortest = u_monitor2.shortest_phase();
    if (u_monitor3.shortest_phase() < shortest) shortest = u_monitor3.shortest_phase();
    return shortest;
  endfunction

  // Mux select and the two enables, as {select, fast, slow}
  function automatic logic [2:0] mux_state(int port);
    case (port)
      0: return {u_harness.dut.u_port0.u_port_clock_mux.select_slow, u_harness.dut.u_port0.u_port_clock_mux.u_fast_hold.QN,
                 u_harness.dut.u_port0.u_port_clock_mux.u_slow_hold.QN};
      1: return {u_harness.dut.u_port1.u_port_clock_mux.select_slow, u_harness.dut.u_port1.u_port_clock_mux.u_fast_hold.QN,
                 u_harness.dut.u_port1.u_port_clock_mux.u_slow_hold.QN};
      2: return {u_harness.dut.u_port2.u_port_clock_mux.select_slow, u_harness.dut.u_port2.u_port_clock_mux.u_fast_hold.QN,
                 u_harness.dut.u_port2.u_port_clock_mux.u_slow_hold.QN};
      default: return {u_harness.dut.u_port3.u_port_clock_mux.select_slow, u_harness.dut.u_port3.u_port_clock_mux.u_fast_hold.QN,
                       u_harness.dut.u_port3.u_port_clock_mux.u_slow_hold.QN};
    endcase
  endfunction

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
  // Core and link reset together in a switch to slow
  // --------------------------------------------------------------------------

  // Ports 1 and 2 run slow while another port is under test, so that the
  // register set-up after each core reset has rates to restore.
  localparam logic [PORTS-1:0] SLOW_PORTS = 4'b0110;

  // The sweep stops once this many errors are counted, because a port left
  // without a clock fails every later trial by time-out.
  localparam int SWEEP_ERROR_LIMIT = 40;

  // Reset fall after the rise of memp_rate, width in core cycles, and the
  // release of rst_core_n after that of rst_memp_n. The odd picoseconds
  // keep the reset edges off the edges of the core and fast clocks.
  real offsets_ns [] = '{0.047, 0.713, 1.391, 2.083, 2.767, 3.449, 4.131, 4.823, 5.507, 6.191, 7.553, 8.917, 9.971};
  int  widths [] = '{1, 2, 3, 10, 40};
  real gaps_ns [] = '{0.0, 0.9, 2.1, 3.0};

  logic [PORTS-1:0] rate_plan = '0;
  int               trials = 0;
  int               trials_in_switch [PORTS] = '{0, 0, 0, 0};

  function automatic int errors_so_far();
    return u_harness.all_errors() + monitor_errors();
  endfunction

  // Writes RATE and polls RATE_STATUS until no port is busy and every rate
  // is the one written
  task automatic apply_rates(logic [PORTS-1:0] rates, string when);
    logic [31:0] status;
    real         started;
    u_harness.register_write(REG_RATE, 32'(rates));
    started = $realtime;
    status = '1;
    while ((status[PORTS +: PORTS] !== '0 || status[PORTS-1:0] !== rates) && $realtime - started < 5000.0) begin
      #20.0;
      u_harness.register_read(REG_RATE_STATUS, status);
    end
    if (status[PORTS +: PORTS] !== '0 || status[PORTS-1:0] !== rates) begin
      fail($sformatf("RATE_STATUS 0x%08h %s, rates %b asked", status, when, rates));
    end
    for (int p = 0; p < PORTS; p++) begin
      if (u_harness.mem_rate[p] !== rates[p]) fail($sformatf("mem%0d_rate is %b %s", p, u_harness.mem_rate[p], when));
    end
  endtask

  // Power-up order of the integration notes: ready first, then the rates,
  // then the other registers, which the bench leaves at their reset values
  task automatic set_up_after_reset(int port);
    real started;
    started = $realtime;
    while (u_harness.host_cmd_ready !== 1'b1 && $realtime - started < 5000.0) @(negedge u_harness.clk_core);
    if (u_harness.host_cmd_ready !== 1'b1) fail($sformatf("host_cmd_ready low 5 us after the resets of port %0d", port));
    apply_rates(rate_plan, $sformatf("after the resets of port %0d", port));
  endtask

  // Both resets fall in one instant, offset_ns after memp_rate rises
  task automatic resets_in_switch(int port, real offset_ns, int width, real gap_ns);
    logic [2:0] mux;
    bit         in_switch;

    fork
      wait (u_harness.mem_rate[port] === 1'b1);
      #2000.0;
    join_any
    disable fork;
    if (u_harness.mem_rate[port] !== 1'b1) begin
      fail($sformatf("mem%0d_rate did not rise after the RATE write", port));
      return;
    end

    #(offset_ns);
    mux = mux_state(port);
    in_switch = mux[2] === 1'b1 && !(mux[1] === 1'b0 && mux[0] === 1'b1);
    if (in_switch) trials_in_switch[port]++;
    u_harness.rst_mem_n[port] = 1'b0;
    u_harness.rst_core_n = 1'b0;
    u_harness.u_host.abandon();
    $display("NOTE %0.3f ns: trial %0d, port %0d, resets low %0.3f ns after mem%0d_rate rose for %0d cycles, released %0.1f ns apart, mux select %b, enables fast %b slow %b%s",
             $realtime, trials, port, offset_ns, port, width, gap_ns, mux[2], mux[1], mux[0], in_switch ? ", in the switch" : "");

    #(width * 1.0);
    u_harness.rst_mem_n[port] = 1'b1;
    #(gap_ns);
    u_harness.rst_core_n = 1'b1;
  endtask

  // A full-line write and its read must come back on the port
  task automatic check_traffic(int port, int line);
    int  returned;
    real started;
    returned = u_harness.u_host.lines_compared[port];
    u_harness.u_host.queue_write(port, line);
    u_harness.u_host.queue_read(port, line);
    started = $realtime;
    while (u_harness.u_host.lines_compared[port] == returned && $realtime - started < 5000.0) #20.0;
    if (u_harness.u_host.lines_compared[port] == returned) fail($sformatf("port %0d compared no line after the resets", port));
  endtask

  task automatic both_resets_trial(int port, real offset_ns, int width, real gap_ns);
    if (u_harness.mem_rate[port] !== 1'b0) fail($sformatf("port %0d not at the fast rate before trial %0d", port, trials));

    // A core reset may lose writes that are not yet acknowledged
    u_harness.u_host.forget_written();
    fork
      u_harness.register_write(REG_RATE, 32'(rate_plan | (PORTS'(1) << port)));
      resets_in_switch(port, offset_ns, width, gap_ns);
    join

    set_up_after_reset(port);
    check_traffic(port, trials % u_harness.u_host.lines_per_port);
    trials++;
  endtask

  task automatic both_resets_sweep();
    int count;

    #40.0;
    u_harness.rst_mem_n = 4'b1111;
    armed = '1;
    #7.3;
    u_harness.rst_core_n = 1'b1;
    wait (u_harness.host_cmd_ready === 1'b1);

    for (int port = 0; port < PORTS && errors_so_far() < SWEEP_ERROR_LIMIT; port++) begin
      rate_plan = SLOW_PORTS & ~(PORTS'(1) << port);
      apply_rates(rate_plan, $sformatf("before the trials of port %0d", port));
      count = 0;
      foreach (offsets_ns[i]) begin
        foreach (widths[j]) begin
          foreach (gaps_ns[k]) begin
            if (errors_so_far() < SWEEP_ERROR_LIMIT) begin
              both_resets_trial(port, offsets_ns[i], widths[j], gaps_ns[k]);
              count++;
            end
          end
        end
      end
      $display("FIGURE port %0d: %0d trials, %0d with the resets inside the mux switch", port, count, trials_in_switch[port]);
      if (count == offsets_ns.size() * widths.size() * gaps_ns.size() && trials_in_switch[port] == 0) begin
        fail($sformatf("no trial of port %0d put the resets inside the mux switch", port));
      end
    end
    if (errors_so_far() >= SWEEP_ERROR_LIMIT) $display("NOTE sweep stopped after %0d trials on %0d errors", trials, errors_so_far());

    // Traffic on every port at the last rates
    u_harness.u_host.issue = 1'b1;
    #2000.0;
    u_harness.drain(10000.0);
  endtask

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  task automatic finish();
    int lines;
    u_monitor0.report();
    if (case_name == "both_resets") begin
      u_monitor1.report();
      u_monitor2.report();
      u_monitor3.report();
    end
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
    $display("FIGURE errors: bench %0d, host %0d, far ends %0d, mux outputs %0d", u_harness.errors, u_harness.u_host.errors,
             u_harness.far_errors(), monitor_errors());
    if (u_harness.all_errors() + monitor_errors() == 0) begin
      $display("RATE LINK RESET PASS: case %s, %0d lines checked, shortest phase %0d ps", case_name, lines,
               shortest_phase());
    end else begin
      $display("RATE LINK RESET FAIL: case %s, %0d errors, %0d lines checked", case_name,
               u_harness.all_errors() + monitor_errors(), lines);
      $error("rate link reset check failed");
    end
    $finish;
  endtask

  // The limit is read after the sequence has chosen it for the case
  initial begin
    #1.0;
    #(timeout_ns - 1.0);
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
    if (!(case_name inside {"request", "mux", "both_resets"})) begin
      fail($sformatf("unknown case %s", case_name));
      finish();
    end
    $display("NOTE case %s", case_name);

    if (case_name == "both_resets") begin
      timeout_ns = sweep_timeout_ns;
      both_resets_sweep();
      finish();
    end

    #40.0;
    u_harness.rst_mem_n = 4'b1111;
    armed[PORT] = 1'b1;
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
