// ============================================================================
// late_burst_tb.sv : a channel whole lines late in back-to-back answers
// ============================================================================

module late_burst_tb;

  timeunit 1ns;
  timeprecision 1ps;

  check_harness u_harness ();

  localparam int CHANNELS   = 5;
  localparam int LINE_BEATS = 16;

  localparam logic [7:0] REG_RETRY_LIMIT = 8'h01;
  localparam logic [7:0] REG_MARK        = 8'h04;
  localparam logic [7:0] REG_RETRY_COUNT = 8'h18;

  localparam logic [1:0] STATUS_CORRECTED = 2'd1;
  localparam logic [1:0] STATUS_UNCORR    = 2'd2;

  localparam int NO_MARK        = 7;
  localparam int RETRY_LIMIT    = 2;
  localparam int ANSWER_LATENCY = 6;
  localparam int RESPONSE_MAX   = 192;
  localparam int BURST_PAUSE    = 100;
  localparam int SINGLE_LINE    = 63;

  // The mark is cleared while the channel is still late. The port may then
  // decode every line with the late channel erased and read none again, or
  // count the channel late once, mark it again and read that one line a
  // second time. So one repeat is allowed, and only with the channel marked
  // at the end.
  localparam int REPEATS_ALLOWED = 1;

  typedef struct {
    int port;
    int channel;
    int cycles;
    int bursts;
    int burst_lines;
  } late_case_t;

  string      case_name  = "burst";
  real        timeout_ns = 150000.0;
  late_case_t cases [$];
  string      summaries [$];

  function automatic void fail(string message);
    u_harness.fail(message);
  endfunction

  // --------------------------------------------------------------------------
  // Far ends by port number
  // --------------------------------------------------------------------------

  task automatic set_far_end(int port, int channel, int cycles);
    case (port)
      0: begin
        u_harness.g_far[0].u_far_end.late_channel = channel;
        u_harness.g_far[0].u_far_end.late_cycles = cycles;
        u_harness.g_far[0].u_far_end.latency_min = ANSWER_LATENCY;
        u_harness.g_far[0].u_far_end.latency_max = ANSWER_LATENCY;
        u_harness.g_far[0].u_far_end.ready_percent = 100;
      end
      1: begin
        u_harness.g_far[1].u_far_end.late_channel = channel;
        u_harness.g_far[1].u_far_end.late_cycles = cycles;
        u_harness.g_far[1].u_far_end.latency_min = ANSWER_LATENCY;
        u_harness.g_far[1].u_far_end.latency_max = ANSWER_LATENCY;
        u_harness.g_far[1].u_far_end.ready_percent = 100;
      end
      2: begin
        u_harness.g_far[2].u_far_end.late_channel = channel;
        u_harness.g_far[2].u_far_end.late_cycles = cycles;
        u_harness.g_far[2].u_far_end.latency_min = ANSWER_LATENCY;
        u_harness.g_far[2].u_far_end.latency_max = ANSWER_LATENCY;
        u_harness.g_far[2].u_far_end.ready_percent = 100;
      end
      default: begin
        u_harness.g_far[3].u_far_end.late_channel = channel;
        u_harness.g_far[3].u_far_end.late_cycles = cycles;
        u_harness.g_far[3].u_far_end.latency_min = ANSWER_LATENCY;
        u_harness.g_far[3].u_far_end.latency_max = ANSWER_LATENCY;
        u_harness.g_far[3].u_far_end.ready_percent = 100;
      end
    endcase
  endtask

  // --------------------------------------------------------------------------
  // Link of the port under test
  // --------------------------------------------------------------------------

  // Sampled an eighth of a period before each rising edge of the fast
  // clock, when the far end's beats and the block's commands are both
  // settled, so each sample is what the next edge takes.
  bit     link_watched = 1'b0;
  int     link_port = 0;
  int     link_late = -1;
  longint link_cycle = 0;

  longint commands_owed [CHANNELS][$];
  int     link_reads [int];
  int     reads_taken = 0;
  int     response_worst = 0;
  int     frames_checked = 0;
  int     frames_failed = 0;

  int     line_position [CHANNELS];
  bit     line_open [CHANNELS];
  logic [39:0] frame_payload [CHANNELS][4];
  logic [3:0]  frame_crc_share [CHANNELS][4];

  // Gaps between the answer starts of one burst, on a channel in time
  bit     burst_open = 1'b0;
  longint last_start = -1;
  int     gap_worst = 0;

  function automatic void link_reset(int port, int late_channel);
    link_port = port;
    link_late = late_channel;
    for (int c = 0; c < CHANNELS; c++) begin
      commands_owed[c].delete();
      line_open[c] = 1'b0;
      line_position[c] = 0;
    end
    link_reads.delete();
    reads_taken = 0;
    response_worst = 0;
    frames_checked = 0;
    frames_failed = 0;
    gap_worst = 0;
  endfunction

  function automatic void check_frame(int channel);
    logic [15:0] crc;
    crc = u_harness.g_far[0].u_far_end.frame_crc(frame_payload[channel][0], frame_payload[channel][1],
                                                 frame_payload[channel][2], frame_payload[channel][3]);
    frames_checked++;
    if ({frame_crc_share[channel][0], frame_crc_share[channel][1], frame_crc_share[channel][2], frame_crc_share[channel][3]}
        !== crc) begin
      frames_failed++;
      fail($sformatf("port %0d channel %0d frame in link cycle %0d fails CRC", link_port, channel, link_cycle));
    end
  endfunction

  function automatic void watch_start(int channel);
    int response;
    if (line_open[channel]) fail($sformatf("port %0d channel %0d line restarted at beat %0d", link_port, channel,
                                           line_position[channel]));
    line_open[channel] = 1'b1;
    line_position[channel] = 0;

    if (commands_owed[channel].size() == 0) begin
      fail($sformatf("port %0d channel %0d line start in link cycle %0d without a read", link_port, channel, link_cycle));
    end else begin
      response = int'(link_cycle - commands_owed[channel].pop_front());
      if (response > response_worst) response_worst = response;
      if (response > RESPONSE_MAX) begin
        fail($sformatf("port %0d channel %0d first beat %0d port cycles after its read", link_port, channel, response));
      end
    end

    if (channel == ((link_late == 0) ? 1 : 0) && burst_open) begin
      if (last_start >= 0 && int'(link_cycle - last_start) > gap_worst) gap_worst = int'(link_cycle - last_start);
      last_start = link_cycle;
    end
  endfunction

  function automatic void watch_link();
    logic [43:0] beat;
    int          port;
    port = link_port;
    link_cycle++;

    if (u_harness.cmd_valid[port] === 1'b1 && u_harness.cmd_ready[port] === 1'b1 && u_harness.cmd_write[port] === 1'b0) begin
      for (int c = 0; c < CHANNELS; c++) commands_owed[c].push_back(link_cycle);
      if (link_reads.exists(int'(u_harness.cmd_addr[port]))) link_reads[int'(u_harness.cmd_addr[port])]++;
      else link_reads[int'(u_harness.cmd_addr[port])] = 1;
      reads_taken++;
    end

    for (int c = 0; c < CHANNELS; c++) begin
      if (u_harness.rx_valid[port][c] !== 1'b1) continue;
      if (u_harness.rx_start[port][c] === 1'b1) watch_start(c);
      if (!line_open[c]) begin
        fail($sformatf("port %0d channel %0d beat outside a line", port, c));
        continue;
      end
      beat = u_harness.rx_data[port][44*c +: 44];
      frame_payload[c][line_position[c] % 4] = beat[39:0];
      frame_crc_share[c][line_position[c] % 4] = beat[43:40];
      if (line_position[c] % 4 == 3) check_frame(c);
      line_position[c]++;
      if (line_position[c] == LINE_BEATS) line_open[c] = 1'b0;
    end
  endfunction

  initial begin
    forever begin
      @(negedge u_harness.clk_mem_fast);
      #0.5;
      if (link_watched) watch_link();
    end
  end

  // --------------------------------------------------------------------------
  // Read returns of the port under test
  // --------------------------------------------------------------------------

  // The host only checks the framing of each return, and the data and
  // status are judged here, because every line of this test comes back
  // corrected.
  typedef struct {
    int         line;
    logic [1:0] status;
    bit         data_wrong;
  } result_t;

  result_t results [$];
  result_t returning;
  int      return_beat = -1;
  logic [127:0] expected [LINE_BEATS];

  function automatic void watch_return();
    int port;
    int tag;
    port = link_port;
    if (u_harness.rd_valid[port] !== 1'b1) return;

    if (u_harness.rd_first[port] === 1'b1) begin
      tag = int'(u_harness.rd_tag[port]);
      return_beat = 0;
      returning.status = u_harness.rd_status[port];
      returning.data_wrong = 1'b0;
      if (!u_harness.u_host.outstanding[port].exists(tag)) begin
        returning.line = -1;
      end else begin
        returning.line = u_harness.u_host.outstanding[port][tag].line;
        expected = u_harness.u_host.expected_line((returning.line << 2) | port);
      end
    end
    if (return_beat < 0) return;

    if (returning.line < 0 || u_harness.rd_data[port] !== expected[return_beat]) returning.data_wrong = 1'b1;
    return_beat++;
    if (return_beat == LINE_BEATS) begin
      results.push_back(returning);
      return_beat = -1;
    end
  endfunction

  always @(negedge u_harness.clk_core) begin
    if (link_watched) watch_return();
  end

  // --------------------------------------------------------------------------
  // Steps
  // --------------------------------------------------------------------------

  // Every queued command taken and every read returned
  task automatic wait_returns(string when);
    real started;
    started = $realtime;
    do begin
      repeat (4) @(negedge u_harness.clk_core);
    end while ((u_harness.u_host.directed.size() > 0 || u_harness.u_host.cmd_pending ||
                u_harness.u_host.write_queue.size() > 0 || u_harness.u_host.all_outstanding() > 0) &&
               $realtime - started < 20000.0);
    if (u_harness.u_host.all_outstanding() > 0 || u_harness.u_host.directed.size() > 0) begin
      fail($sformatf("%0d reads never returned %s", u_harness.u_host.all_outstanding(), when));
    end
  endtask

  task automatic register_value(input logic [7:0] address, output int value);
    logic [31:0] data;
    u_harness.register_read(address, data);
    value = int'(data);
  endtask

  // One case: the lines written on time, the late channel marked by a
  // single read, the mark cleared and the bursts read back
  task automatic run_case(late_case_t late);
    int    lines;
    int    mark;
    int    retry_count;
    int    reads_before;
    int    repeats;
    int    corrected;
    int    uncorrectable;
    int    wrong;
    string repeated;
    string label;

    label = $sformatf("port %0d channel %0d late %0d", late.port, late.channel, late.cycles);
    lines = late.bursts * late.burst_lines;
    link_reset(late.port, late.channel);
    results.delete();

    // Lines to read, written on an on-time link
    for (int line = 0; line < lines; line++) u_harness.u_host.queue_write(late.port, line);
    u_harness.u_host.queue_write(late.port, SINGLE_LINE);
    wait_returns($sformatf("writing the lines of %s", label));
    u_harness.register_write(REG_RETRY_LIMIT, RETRY_LIMIT);
    u_harness.register_write(REG_MARK + 8'(late.port), NO_MARK);
    u_harness.register_write(REG_RETRY_COUNT + 8'(late.port), 0);
    set_far_end(late.port, late.channel, late.cycles);

    // Single read, which marks the channel
    u_harness.u_host.queue_read(late.port, SINGLE_LINE);
    wait_returns($sformatf("after the single read of %s", label));
    register_value(REG_MARK + 8'(late.port), mark);
    if (mark != late.channel) fail($sformatf("%s: MARK reads %0d after the single read", label, mark));
    if (results.size() != 1 || results[0].status !== STATUS_CORRECTED || results[0].data_wrong) begin
      fail($sformatf("%s: single read returned %0d lines, first with status %0d", label, results.size(),
                     (results.size() > 0) ? results[0].status : 2'bxx));
    end
    if (!link_reads.exists(SINGLE_LINE) || link_reads[SINGLE_LINE] != 2) begin
      fail($sformatf("%s: the single read went %0d times to the far end", label,
                     link_reads.exists(SINGLE_LINE) ? link_reads[SINGLE_LINE] : 0));
    end
    results.delete();

    // Mark cleared while the channel stays late
    u_harness.register_write(REG_MARK + 8'(late.port), NO_MARK);
    reads_before = reads_taken;

    // Bursts of back-to-back answers
    for (int burst = 0; burst < late.bursts; burst++) begin
      last_start = -1;
      burst_open = 1'b1;
      for (int k = 0; k < late.burst_lines; k++) u_harness.u_host.queue_read(late.port, burst * late.burst_lines + k);
      wait_returns($sformatf("in burst %0d of %s", burst, label));
      burst_open = 1'b0;
      repeat (BURST_PAUSE) @(posedge u_harness.clk_core);
    end

    register_value(REG_MARK + 8'(late.port), mark);
    register_value(REG_RETRY_COUNT + 8'(late.port), retry_count);

    // Returns
    corrected = 0;
    uncorrectable = 0;
    wrong = 0;
    foreach (results[i]) begin
      if (results[i].status === STATUS_CORRECTED) corrected++;
      if (results[i].status === STATUS_UNCORR) uncorrectable++;
      if (results[i].status !== STATUS_CORRECTED || results[i].data_wrong) begin
        wrong++;
        if (wrong <= 4) begin
          fail($sformatf("%s: return %0d (line %0d) has status %0d%s", label, i, results[i].line, results[i].status,
                         results[i].data_wrong ? " and wrong data" : ""));
        end
      end
    end
    if (results.size() != lines) fail($sformatf("%s: %0d of %0d lines returned", label, results.size(), lines));
    if (wrong > 4) fail($sformatf("%s: %0d lines returned wrong in all", label, wrong));

    // Reads at the far end
    repeats = reads_taken - reads_before - lines;
    repeated = "";
    for (int line = 0; line < lines; line++) begin
      if (!link_reads.exists(line)) fail($sformatf("%s: line %0d never read at the far end", label, line));
      else if (link_reads[line] > 1) repeated = {repeated, $sformatf(" %0d", line)};
    end
    if (repeats > REPEATS_ALLOWED || (repeats > 0 && mark != late.channel)) begin
      fail($sformatf("%s: %0d repeated reads (lines%s) with MARK %0d at the end, %0d allowed with the channel marked",
                     label, repeats, repeated, mark, REPEATS_ALLOWED));
    end
    if (retry_count != repeats + 1) begin
      fail($sformatf("%s: RETRY_COUNT reads %0d, the far end saw %0d repeats", label, retry_count, repeats + 1));
    end

    // Marks
    if (mark != NO_MARK && mark != late.channel) fail($sformatf("%s: MARK reads %0d at the end", label, mark));

    // Inputs as intended
    if (gap_worst != LINE_BEATS) fail($sformatf("%s: answer starts up to %0d port cycles apart", label, gap_worst));
    if (frames_checked != CHANNELS * 4 * (reads_taken) || frames_failed != 0) begin
      fail($sformatf("%s: %0d frames checked for %0d reads, %0d failed", label, frames_checked, reads_taken, frames_failed));
    end

    summaries.push_back($sformatf("%s: lines %0d, corrected %0d, uncorrectable %0d, repeats %0d, final MARK %0d, RETRY_COUNT %0d",
                                  label, lines, corrected, uncorrectable, repeats, mark, retry_count));
    $display("FIGURE %s", summaries[$]);
    $display("FIGURE %s: longest gap between answer starts %0d port cycles, worst first beat %0d port cycles after its read, %0d frames with good CRC",
             label, gap_worst, response_worst, frames_checked - frames_failed);
  endtask

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  task automatic finish();
    string text;
    text = "";
    foreach (summaries[i]) text = {text, (i > 0) ? "; " : "", summaries[i]};
    $display("FIGURE errors: bench %0d, host %0d, far ends %0d", u_harness.errors, u_harness.u_host.errors,
             u_harness.far_errors());
    if (u_harness.all_errors() == 0 && summaries.size() == cases.size()) begin
      $display("LATE BURST PASS: %s", text);
    end else begin
      $display("LATE BURST FAIL: %0d errors, %s", u_harness.all_errors(), (text != "") ? text : "no case finished");
      $error("late burst check failed");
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
    void'($value$plusargs("case=%s", case_name));
    case (case_name)
      "burst": begin
        cases.push_back('{port: 0, channel: 4, cycles: 16, bursts: 4, burst_lines: 7});
        cases.push_back('{port: 2, channel: 1, cycles: 16, bursts: 4, burst_lines: 7});
      end
      "two": begin
        cases.push_back('{port: 1, channel: 3, cycles: 32, bursts: 1, burst_lines: 28});
      end
      default: begin
        fail($sformatf("unknown case %s", case_name));
        finish();
      end
    endcase

    u_harness.u_host.check_data = 1'b0;
    #40.0;
    u_harness.rst_mem_n = 4'b1111;
    #7.3;
    u_harness.rst_core_n = 1'b1;
    wait (u_harness.host_cmd_ready === 1'b1);
    link_watched = 1'b1;

    foreach (cases[i]) run_case(cases[i]);
    finish();
  end

endmodule
