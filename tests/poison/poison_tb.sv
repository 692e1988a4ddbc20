// ============================================================================
// poison_tb.sv : poisoned lines against full-line writes
// ============================================================================

module poison_tb;

  timeunit 1ns;
  timeprecision 1ps;

  check_harness u_harness ();

  localparam int PORTS = 4;

  localparam logic [7:0] REG_MARK        = 8'h04;
  localparam logic [7:0] REG_SCRUB_CTRL  = 8'h08;
  localparam logic [7:0] REG_SCRUB_LIMIT = 8'h09;
  localparam logic [7:0] REG_STATUS      = 8'h0A;
  localparam logic [7:0] REG_ERROR_ADDR  = 8'h0B;

  localparam int HOST_SLOTS      = 7;
  localparam int HOST_ENTRIES    = 15;
  localparam int HOST_LOG_PLACES = 14;

  localparam logic [1:0] STATUS_GOOD   = 2'd0;
  localparam logic [1:0] STATUS_UNCORR = 2'd2;

  // A value that any program can write
  localparam logic [127:0] PLAIN_VALUE = 128'hB7E1_5163_9E37_79B9_7F4A_7C15_F39C_C060;

  localparam int VALUE_LINE  = 3;
  localparam int POISON_LINE = 5;

  // Marks tried on every read of a poisoned line, 7 for none
  localparam int MARKS [6] = '{7, 0, 1, 2, 3, 4};

  typedef logic [219:0] link_beat_t;
  typedef link_beat_t   link_line_t [16];

  real timeout_ns = 200000.0;

  function automatic void fail(string message);
    u_harness.fail(message);
  endfunction

  // --------------------------------------------------------------------------
  // Block state
  // --------------------------------------------------------------------------

  function automatic bit pools_full();
    for (int p = 0; p < PORTS; p++) begin
      if (u_harness.dut.u_host_cmd.slot_credits[p] != HOST_SLOTS ||
          u_harness.dut.u_host_cmd.entry_credits[p] != HOST_ENTRIES ||
          u_harness.dut.u_host_cmd.log_credits[p] != HOST_LOG_PLACES) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Every directed command taken, every read returned and every write
  // acknowledged
  task automatic settle(string when);
    real started;
    started = $realtime;
    do begin
      repeat (4) @(negedge u_harness.clk_core);
    end while ((u_harness.u_host.directed.size() > 0 || u_harness.u_host.cmd_pending ||
                u_harness.u_host.write_queue.size() > 0 || u_harness.u_host.all_outstanding() > 0 || !pools_full()) &&
               $realtime - started < 20000.0);
    if (!pools_full() || u_harness.u_host.all_outstanding() > 0) fail($sformatf("commands never completed %s", when));
  endtask

  function automatic int far_writes(int port);
    case (port)
      0:       return u_harness.g_far[0].u_far_end.writes_taken;
      1:       return u_harness.g_far[1].u_far_end.writes_taken;
      2:       return u_harness.g_far[2].u_far_end.writes_taken;
      default: return u_harness.g_far[3].u_far_end.writes_taken;
    endcase
  endfunction

  function automatic int host_address(int port, int line);
    return (line << 2) | port;
  endfunction

  // --------------------------------------------------------------------------
  // Read statuses
  // --------------------------------------------------------------------------

  logic [1:0] statuses [PORTS][$];

  always @(negedge u_harness.clk_core) begin
    for (int p = 0; p < PORTS; p++) begin
      if (u_harness.rd_valid[p] === 1'b1 && u_harness.rd_first[p] === 1'b1) statuses[p].push_back(u_harness.rd_status[p]);
    end
  end

  // One read of a line and the status of its return. The host checks the
  // data of a line that it expects to be good.
  task automatic read_expect(int port, int line, logic [1:0] status, string what);
    statuses[port].delete();
    u_harness.u_host.queue_read(port, line);
    settle(what);
    if (statuses[port].size() != 1) begin
      fail($sformatf("%s: port %0d returned %0d lines", what, port, statuses[port].size()));
    end else if (statuses[port][0] !== status) begin
      fail($sformatf("%s: port %0d line 0x%0h returned status %0d, expected %0d", what, port, line, statuses[port][0],
                     status));
    end
  endtask

  task automatic write_value(int port, int line, logic [127:0] value);
    u_harness.u_host.queue_write(port, line);
    for (int k = 0; k < 16; k++) u_harness.u_host.directed[u_harness.u_host.directed.size() - 1].data[k] = value;
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    u_harness.register_read(address, value);
    if (value !== expected) fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  // --------------------------------------------------------------------------
  // Uncorrectable line in the far end
  // --------------------------------------------------------------------------

  // Data symbol 0 of channels 0 and 1 in beat 0 is changed and frame 0 of
  // both channels gets its CRC again, so the line reads back with two
  // symbol errors in one codeword and no CRC failure.
  function automatic link_line_t spoil(link_line_t line);
    logic [15:0] crc;
    for (int c = 0; c < 2; c++) begin
      line[0][44*c +: 8] = line[0][44*c +: 8] ^ 8'h5A;
      crc = u_harness.g_far[0].u_far_end.frame_crc(line[0][44*c +: 40], line[1][44*c +: 40], line[2][44*c +: 40],
                                                   line[3][44*c +: 40]);
      for (int b = 0; b < 4; b++) line[b][44*c + 40 +: 4] = crc[15 - 4*b -: 4];
    end
    return line;
  endfunction

  task automatic spoil_far_line(int port, int line);
    case (port)
      0: u_harness.g_far[0].u_far_end.memory[line] = spoil(u_harness.g_far[0].u_far_end.memory[line]);
      1: u_harness.g_far[1].u_far_end.memory[line] = spoil(u_harness.g_far[1].u_far_end.memory[line]);
      2: u_harness.g_far[2].u_far_end.memory[line] = spoil(u_harness.g_far[2].u_far_end.memory[line]);
      default: u_harness.g_far[3].u_far_end.memory[line] = spoil(u_harness.g_far[3].u_far_end.memory[line]);
    endcase
  endtask

  // --------------------------------------------------------------------------
  // Steps
  // --------------------------------------------------------------------------

  // A full-line write of the value on every beat reads back good
  task automatic plain_value(string what);
    for (int p = 0; p < PORTS; p++) write_value(p, VALUE_LINE, PLAIN_VALUE);
    settle(what);
    for (int p = 0; p < PORTS; p++) read_expect(p, VALUE_LINE, STATUS_GOOD, what);
  endtask

  // A partial write over an uncorrectable line poisons it
  task automatic poison(int port, string what);
    u_harness.register_write(REG_STATUS, 32'hFFFF);
    u_harness.u_host.uncertain[host_address(port, POISON_LINE)] = 1'b1;
    u_harness.u_host.queue_write(port, POISON_LINE, 1'b1);
    settle(what);
    expect_register(REG_STATUS, 32'h1 << (8 + port), what);
    expect_register(REG_ERROR_ADDR, host_address(port, POISON_LINE), what);
  endtask

  // A poisoned line reads uncorrectable under every mark
  task automatic poisoned_reads(int port, string what);
    foreach (MARKS[m]) begin
      u_harness.register_write(REG_MARK + port, MARKS[m]);
      read_expect(port, POISON_LINE, STATUS_UNCORR, $sformatf("%s, mark %0d", what, MARKS[m]));
    end
    u_harness.register_write(REG_MARK + port, 32'd7);
  endtask

  // The scrub reads every poisoned line and writes none back
  task automatic scrub_pass();
    int writes [PORTS];
    u_harness.register_write(REG_STATUS, 32'hFFFF);
    for (int p = 0; p < PORTS; p++) writes[p] = far_writes(p);
    u_harness.register_write(REG_SCRUB_LIMIT, POISON_LINE);
    u_harness.register_write(REG_SCRUB_CTRL, 32'h0000_0001);
    #3000.0;
    u_harness.register_write(REG_SCRUB_CTRL, 32'h0);
    settle("after the scrub");
    for (int p = 0; p < PORTS; p++) begin
      if (far_writes(p) != writes[p]) fail($sformatf("scrub wrote %0d lines back on port %0d", far_writes(p) - writes[p], p));
    end
    expect_register(REG_STATUS, 32'h0000_00F0, "after the scrub");
  endtask

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  task automatic finish();
    for (int p = 0; p < PORTS; p++) begin
      $display("FIGURE port %0d reads %0d writes %0d lines returned %0d compared %0d", p,
               u_harness.u_host.reads_accepted[p], u_harness.u_host.writes_accepted[p], u_harness.u_host.lines_checked[p],
               u_harness.u_host.lines_compared[p]);
    end
    $display("FIGURE errors: bench %0d, host %0d, far ends %0d", u_harness.errors, u_harness.u_host.errors,
             u_harness.far_errors());
    if (u_harness.all_errors() == 0) begin
      $display("POISON PASS: %0d reads of poisoned lines under %0d marks, %0d full-line writes of the plain value",
               2 * PORTS * $size(MARKS), $size(MARKS), 3 * PORTS);
    end else begin
      $display("POISON FAIL: %0d errors", u_harness.all_errors());
      $error("poison check failed");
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
    #40.0;
    u_harness.rst_mem_n = 4'b1111;
    #7.3;
    u_harness.rst_core_n = 1'b1;
    wait (u_harness.host_cmd_ready === 1'b1);

    plain_value("plain value on a new line");

    // Good lines, spoiled in the far end and poisoned by a partial write
    for (int p = 0; p < PORTS; p++) u_harness.u_host.queue_write(p, POISON_LINE);
    settle("writing the lines to spoil");
    for (int p = 0; p < PORTS; p++) spoil_far_line(p, POISON_LINE);
    for (int p = 0; p < PORTS; p++) begin
      poison(p, $sformatf("first poison on port %0d", p));
      poisoned_reads(p, "first poison");
    end

    scrub_pass();

    // A partial write keeps the line poisoned, a full-line write heals it
    for (int p = 0; p < PORTS; p++) begin
      poison(p, $sformatf("partial write over poison on port %0d", p));
      poisoned_reads(p, "partial write over poison");
      u_harness.u_host.queue_write(p, POISON_LINE);
      settle("healing");
      read_expect(p, POISON_LINE, STATUS_GOOD, "after a full-line write");
    end

    // The plain value again, over a line that was poisoned
    for (int p = 0; p < PORTS; p++) write_value(p, POISON_LINE, PLAIN_VALUE);
    settle("plain value over a healed line");
    for (int p = 0; p < PORTS; p++) read_expect(p, POISON_LINE, STATUS_GOOD, "plain value over a healed line");
    plain_value("plain value written again");

    finish();
  end

endmodule
