// ============================================================================
// read_latency_tb.sv : pop to read-return SRAM write under read traffic
// ============================================================================

module read_latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  check_harness u_harness ();

  localparam int PORTS = 4;

  localparam logic [7:0] REG_RATE        = 8'h02;
  localparam logic [7:0] REG_RATE_STATUS = 8'h03;

  // The cache reserves its return slot this many core cycles after the pop
  int    latency_limit = 14;
  real   traffic_ns    = 8000.0;
  real   timeout_ns    = 30000.0;
  string fault         = "none";
  string rate          = "fast";

  // --------------------------------------------------------------------------
  // Latency monitors
  // --------------------------------------------------------------------------

  // A pop is the edge at which the pop control takes one beat of every
  // channel from the alignment buffers. The SRAM write is the edge at which
  // both halves of the read-return buffer store the corrected beat.
  logic armed = 1'b0;

  read_latency_monitor #(.PORT (0)) u_monitor0 (
    .clk_core   (u_harness.clk_core),
    .armed      (armed),
    .pop        (u_harness.dut.u_port0.u_pop_control.fire),
    .pop_beat   (u_harness.dut.u_port0.u_pop_control.beat),
    .write      (u_harness.dut.g_slice[0].u_read_return.u_sram.write),
    .write_addr (u_harness.dut.g_slice[0].u_read_return.u_sram.write_addr)
  );

  read_latency_monitor #(.PORT (1)) u_monitor1 (
    .clk_core   (u_harness.clk_core),
    .armed      (armed),
    .pop        (u_harness.dut.u_port1.u_pop_control.fire),
    .pop_beat   (u_harness.dut.u_port1.u_pop_control.beat),
    .write      (u_harness.dut.g_slice[1].u_read_return.u_sram.write),
    .write_addr (u_harness.dut.g_slice[1].u_read_return.u_sram.write_addr)
  );

  read_latency_monitor #(.PORT (2)) u_monitor2 (
    .clk_core   (u_harness.clk_core),
    .armed      (armed),
    .pop        (u_harness.dut.u_port2.u_pop_control.fire),
    .pop_beat   (u_harness.dut.u_port2.u_pop_control.beat),
    .write      (u_harness.dut.g_slice[2].u_read_return.u_sram.write),
    .write_addr (u_harness.dut.g_slice[2].u_read_return.u_sram.write_addr)
  );

  read_latency_monitor #(.PORT (3)) u_monitor3 (
    .clk_core   (u_harness.clk_core),
    .armed      (armed),
    .pop        (u_harness.dut.u_port3.u_pop_control.fire),
    .pop_beat   (u_harness.dut.u_port3.u_pop_control.beat),
    .write      (u_harness.dut.g_slice[3].u_read_return.u_sram.write),
    .write_addr (u_harness.dut.g_slice[3].u_read_return.u_sram.write_addr)
  );

  initial begin
    #(timeout_ns);
    u_harness.fail($sformatf("time-out at %0.1f ns", timeout_ns));
    finish();
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  task automatic finish();
    int worst;
    int codewords;
    int orphans;
    int error_count;

    u_monitor0.close();
    u_monitor1.close();
    u_monitor2.close();
    u_monitor3.close();
    u_monitor0.report();
    u_monitor1.report();
    u_monitor2.report();
    u_monitor3.report();

    worst = u_monitor0.worst;
    worst = (u_monitor1.worst > worst) ? u_monitor1.worst : worst;
    worst = (u_monitor2.worst > worst) ? u_monitor2.worst : worst;
    worst = (u_monitor3.worst > worst) ? u_monitor3.worst : worst;
    codewords = u_monitor0.codewords + u_monitor1.codewords + u_monitor2.codewords + u_monitor3.codewords;
    orphans = u_monitor0.orphan_pops + u_monitor1.orphan_pops + u_monitor2.orphan_pops + u_monitor3.orphan_pops;
    orphans += u_monitor0.orphan_writes + u_monitor1.orphan_writes + u_monitor2.orphan_writes + u_monitor3.orphan_writes;

    for (int p = 0; p < PORTS; p++) begin
      if (u_harness.u_host.lines_checked[p] == 0) u_harness.fail($sformatf("port %0d returned no line", p));
    end
    if (codewords == 0) u_harness.fail("no codeword was measured");
    if (worst > latency_limit) begin
      u_harness.fail($sformatf("worst latency %0d cycles is over the limit of %0d", worst, latency_limit));
    end

    error_count = u_monitor0.errors + u_monitor1.errors + u_monitor2.errors + u_monitor3.errors;
    error_count += u_harness.all_errors();

    if (error_count == 0) begin
      $display("READ LATENCY PASS: worst %0d cycles over %0d codewords, ports %s", worst, codewords, rate);
    end else begin
      $display("READ LATENCY FAIL: worst %0d cycles over %0d codewords, ports %s, limit %0d, %0d unmatched, %0d errors",
               worst, codewords, rate, latency_limit, orphans, error_count);
      $error("read latency check failed");
    end
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Faults between the decoder and rd_valid of port 1
  // --------------------------------------------------------------------------

  localparam int DECODER_LATENCY = raim_code_pkg::DECODER_LATENCY;

  logic [raim_pkg::DATA_BITS-1:0] held_data;
  logic [1:0]                     held_status;
  logic [3:0]                     held_beat;

  // Beat 7 of a line is dropped at the output register's input
  task automatic lose_beat();
    @(negedge u_harness.clk_core iff u_harness.dut.u_port1.decoded_valid === 1'b1 &&
                                     u_harness.dut.u_port1.decoded_beat === 4'd7);
    force u_harness.dut.u_port1.decoded_valid = 1'b0;
    @(negedge u_harness.clk_core);
    release u_harness.dut.u_port1.decoded_valid;
    $display("NOTE %0.3f ns: fault lost_beat, beat 7 of a port 1 line dropped before rd_valid", $realtime);
  endtask

  // A decoded beat reaches the output register one cycle late, with its
  // data, status and beat number held. Only a beat that the decoder follows
  // with an empty cycle is taken, so the pop DECODER_LATENCY - 1 cycles back
  // must be empty.
  task automatic delay_beat();
    logic [15:0] pops;
    pops = '0;
    forever begin
      @(negedge u_harness.clk_core);
      pops = {pops[14:0], u_harness.dut.u_port1.pop_valid === 1'b1};
      if (u_harness.dut.u_port1.decoded_valid === 1'b1 && pops[DECODER_LATENCY - 1] == 1'b0) break;
    end
    held_data = u_harness.dut.u_port1.decoded_data;
    held_status = u_harness.dut.u_port1.decoded_status;
    held_beat = u_harness.dut.u_port1.decoded_beat;
    force u_harness.dut.u_port1.decoded_valid = 1'b0;

    @(negedge u_harness.clk_core);
    force u_harness.dut.u_port1.decoded_valid = 1'b1;
    force u_harness.dut.u_port1.decoded_data = held_data;
    force u_harness.dut.u_port1.decoded_status = held_status;
    force u_harness.dut.u_port1.decoded_beat = held_beat;

    @(negedge u_harness.clk_core);
    release u_harness.dut.u_port1.decoded_valid;
    release u_harness.dut.u_port1.decoded_data;
    release u_harness.dut.u_port1.decoded_status;
    release u_harness.dut.u_port1.decoded_beat;
    $display("NOTE %0.3f ns: fault late_beat, beat %0d of a port 1 line one cycle late at rd_valid", $realtime, held_beat);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // Every port to the slow clock before traffic starts
  task automatic all_ports_slow();
    logic [31:0] status;
    real         started;

    started = $realtime;
    u_harness.register_write(REG_RATE, 32'h0000_000F);
    status = '0;
    while ((status[3:0] !== 4'hF || status[7:4] !== 4'h0) && $realtime - started < 10000.0) begin
      #20.0;
      u_harness.register_read(REG_RATE_STATUS, status);
    end
    if (status[3:0] !== 4'hF || status[7:4] !== 4'h0) begin
      u_harness.fail($sformatf("switch to slow unfinished, RATE_STATUS 0x%08h", status));
    end
    for (int p = 0; p < PORTS; p++) begin
      if (u_harness.mem_rate[p] !== 1'b1) u_harness.fail($sformatf("mem%0d_rate is %b after the switch", p, u_harness.mem_rate[p]));
    end
    $display("NOTE %0.3f ns: every port on the slow clock", $realtime);
  endtask

  initial begin
    void'($value$plusargs("latency_limit=%d", latency_limit));
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("rate=%s", rate));
    $display("NOTE latency limit %0d core cycles, fault %s, ports %s", latency_limit, fault, rate);

    // Mostly reads, so that every port keeps its decoder busy
    u_harness.u_host.write_percent = 10;

    #40.0;
    u_harness.rst_mem_n = 4'b1111;
    #7.3;
    u_harness.rst_core_n = 1'b1;
    armed = 1'b1;
    wait (u_harness.host_cmd_ready === 1'b1);
    $display("NOTE %0.3f ns: host_cmd_ready high", $realtime);

    if (rate == "slow") begin
      all_ports_slow();
    end else if (rate != "fast") begin
      u_harness.fail($sformatf("unknown rate %s", rate));
    end

    u_harness.u_host.issue = 1'b1;

    // A bad input that shows the pairing failing: one beat of port 1 never
    // reaches its SRAM.
    if (fault == "lost_write") begin
      #1000.0;
      wait (u_harness.dut.g_slice[1].u_read_return.u_sram.write === 1'b1);
      @(negedge u_harness.clk_core);
      force u_harness.dut.g_slice[1].u_read_return.u_sram.write = 1'b0;
      @(negedge u_harness.clk_core);
      release u_harness.dut.g_slice[1].u_read_return.u_sram.write;
      $display("NOTE %0.3f ns: fault lost_write, one SRAM write of port 1 suppressed", $realtime);
      #(traffic_ns - 1000.0);
    end else if (fault inside {"lost_beat", "late_beat"}) begin
      #1000.0;
      if (fault == "lost_beat") lose_beat();
      else delay_beat();
      #(traffic_ns - 1000.0);
    end else begin
      if (fault != "none") u_harness.fail($sformatf("unknown fault %s", fault));
      #(traffic_ns);
    end

    // Drain, then leave time for the last pops to reach the SRAMs
    u_harness.drain(10000.0);
    #200.0;
    finish();
  end

endmodule
