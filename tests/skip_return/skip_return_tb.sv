// ============================================================================
// skip_return_tb.sv : every read returns after channels skip answers
// ============================================================================

module skip_return_tb;

  timeunit 1ns;
  timeprecision 1ps;

  check_harness u_harness ();

  localparam int CHANNELS   = 5;
  localparam int LINE_BEATS = 16;
  localparam int PORT       = 0;

  localparam logic [7:0] REG_RETRY_LIMIT = 8'h01;
  localparam logic [7:0] REG_MARK        = 8'h04;

  localparam logic [1:0] STATUS_GOOD      = 2'd0;
  localparam logic [1:0] STATUS_CORRECTED = 2'd1;
  localparam logic [1:0] STATUS_UNCORR    = 2'd2;

  localparam int RETRY_LIMIT    = 2;
  localparam int ANSWER_LATENCY = 6;
  localparam int RESPONSE_MAX   = 192;
  localparam int FIRST_LINE     = 'h130;
  localparam int READ_LIMIT_NS  = 20000;

  // Reads of one round, in order, with channel m marked
  typedef enum int {
    MARKED_ONLY,
    PLUS_ONE,
    PLUS_TWO,
    PLUS_THREE,
    ZERO_BEATS,
    NO_BEATS
  } read_kind_t;

  localparam int KINDS  = 6;
  localparam int ROUNDS = 5;

  real        timeout_ns = 200000.0;
  string      summaries [$];
  int         reads_judged = 0;
  logic [1:0] round_status [KINDS];

  function automatic void fail(string message);
    u_harness.fail(message);
  endfunction

  // A read that never returns is reported even past the harness's limit of
  // printed errors
  function automatic void fail_shown(string message);
    if (u_harness.errors >= 20) $display("ERROR %0.3f ns: %s", $realtime, message);
    u_harness.fail(message);
  endfunction

  function automatic int line_of(int mark, read_kind_t kind);
    return FIRST_LINE + 8 * mark + int'(kind);
  endfunction

  function automatic string kind_text(read_kind_t kind, int mark);
    case (kind)
      MARKED_ONLY: return $sformatf("stored errors on channel %0d", mark);
      PLUS_ONE:    return $sformatf("stored errors on channel %0d plus 1 symbol", mark);
      PLUS_TWO:    return $sformatf("stored errors on channel %0d plus 2 symbols", mark);
      PLUS_THREE:  return $sformatf("stored errors on channel %0d plus 3 symbols", mark);
      ZERO_BEATS:  return $sformatf("all zeros on channel %0d", mark);
      default:     return $sformatf("no beats on channel %0d", mark);
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Link of port 0
  // --------------------------------------------------------------------------

  // Sampled an eighth of a period before each rising edge of the fast
  // clock, when the far end's beats and the block's commands are both
  // settled.
  bit     link_watched = 1'b0;
  bit     gaps_watched = 1'b0;
  longint link_cycle = 0;
  longint last_start = -1;
  real    last_start_ns = 0.0;
  int     gap_worst = 0;
  int     link_reads [int];

  function automatic void watch_link();
    int address;
    link_cycle++;

    if (u_harness.cmd_valid[PORT] === 1'b1 && u_harness.cmd_ready[PORT] === 1'b1 && u_harness.cmd_write[PORT] === 1'b0) begin
      address = int'(u_harness.cmd_addr[PORT]);
      if (link_reads.exists(address)) link_reads[address]++;
      else link_reads[address] = 1;
    end

    if ((u_harness.rx_valid[PORT] & u_harness.rx_start[PORT]) != '0) begin
      if (gaps_watched && last_start >= 0 && int'(link_cycle - last_start) > gap_worst) begin
        gap_worst = int'(link_cycle - last_start);
      end
      last_start = link_cycle;
      last_start_ns = $realtime;
    end
  endfunction

  initial begin
    forever begin
      @(negedge u_harness.clk_mem_fast);
      #0.5;
      if (link_watched) watch_link();
    end
  end

  function automatic int far_reads(int line);
    return link_reads.exists(line) ? link_reads[line] : 0;
  endfunction

  // --------------------------------------------------------------------------
  // Read returns of port 0
  // --------------------------------------------------------------------------

  // The host only checks the framing of each return, and the data and
  // status are judged here, because most lines of this test come back
  // corrected or uncorrectable.
  typedef struct {
    int         line;
    logic [1:0] status;
    bit         data_wrong;
  } result_t;

  result_t      results [$];
  result_t      returning;
  int           return_beat = -1;
  logic [127:0] expected [LINE_BEATS];

  function automatic void watch_return();
    int tag;
    if (u_harness.rd_valid[PORT] !== 1'b1) return;

    if (u_harness.rd_first[PORT] === 1'b1) begin
      tag = int'(u_harness.rd_tag[PORT]);
      return_beat = 0;
      returning.status = u_harness.rd_status[PORT];
      returning.data_wrong = 1'b0;
      if (!u_harness.u_host.outstanding[PORT].exists(tag)) begin
        returning.line = -1;
      end else begin
        returning.line = u_harness.u_host.outstanding[PORT][tag].line;
        expected = u_harness.u_host.expected_line((returning.line << 2) | PORT);
      end
    end
    if (return_beat < 0) return;

    if (returning.line < 0 || u_harness.rd_data[PORT] !== expected[return_beat]) returning.data_wrong = 1'b1;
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
  // Far end of port 0
  // --------------------------------------------------------------------------

  // Symbols 0 to 4 of channel m in every beat, the whole memory channel
  function automatic void spoil_channel(int line, int channel);
    for (int k = 0; k < LINE_BEATS; k++) begin
      for (int s = 0; s < 5; s++) begin
        u_harness.g_far[PORT].u_far_end.store_symbol_error(line, k, channel, s, 8'(8'h11 * (s + 1)) ^ 8'(k));
      end
    end
  endfunction

  // Extra errors lie on channels other than the marked one. One extra
  // symbol goes into four codewords, and two or three into one codeword,
  // so that line has one codeword past the correction.
  function automatic void spoil_line(int line, int mark, read_kind_t kind);
    spoil_channel(line, mark);
    case (kind)
      PLUS_ONE: begin
        for (int i = 0; i < 4; i++) begin
          u_harness.g_far[PORT].u_far_end.store_symbol_error(line, 5 * i, (mark + 1 + i) % CHANNELS, i, 8'h3C);
        end
      end
      PLUS_TWO: begin
        u_harness.g_far[PORT].u_far_end.store_symbol_error(line, 6, (mark + 1) % CHANNELS, 0, 8'h81);
        u_harness.g_far[PORT].u_far_end.store_symbol_error(line, 6, (mark + 2) % CHANNELS, 3, 8'h42);
      end
      PLUS_THREE: begin
        u_harness.g_far[PORT].u_far_end.store_symbol_error(line, 9, (mark + 1) % CHANNELS, 1, 8'h07);
        u_harness.g_far[PORT].u_far_end.store_symbol_error(line, 9, (mark + 2) % CHANNELS, 2, 8'hE0);
        u_harness.g_far[PORT].u_far_end.store_symbol_error(line, 9, (mark + 3) % CHANNELS, 4, 8'h99);
      end
      default: ;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Steps
  // --------------------------------------------------------------------------

  task automatic write_lines();
    int lines;
    real started;
    lines = 0;
    for (int m = 0; m < ROUNDS; m++) begin
      for (int k = 0; k < KINDS; k++) begin
        u_harness.u_host.queue_write(PORT, line_of(m, read_kind_t'(k)));
        lines++;
      end
    end
    started = $realtime;
    while (u_harness.g_far[PORT].u_far_end.writes_answered < lines && $realtime - started < 20000.0) #10.0;
    if (u_harness.g_far[PORT].u_far_end.writes_answered < lines) begin
      fail($sformatf("%0d of %0d lines written", u_harness.g_far[PORT].u_far_end.writes_answered, lines));
    end
    while ((u_harness.u_host.directed.size() > 0 || u_harness.u_host.cmd_pending || u_harness.u_host.write_queue.size() > 0)
           && $realtime - started < 20000.0) #10.0;
  endtask

  // One read, issued in the core cycle after the one before has returned.
  // A read that does not return ends the test, because the port is stuck.
  task automatic read_one(int mark, read_kind_t kind);
    int         line;
    int         reads;
    int         results_before;
    real        started;
    string      label;
    string      wanted;
    logic [1:0] status;
    bit         status_right;
    bit         reads_right;
    bit         data_right;

    line = line_of(mark, kind);
    label = $sformatf("MARK_0 %0d: read of line 0x%0h (%s)", mark, line, kind_text(kind, mark));
    if (kind == ZERO_BEATS) u_harness.g_far[PORT].u_far_end.zero_channel = mark;
    if (kind == NO_BEATS) u_harness.g_far[PORT].u_far_end.silent_channel = mark;
    results_before = results.size();
    u_harness.u_host.queue_read(PORT, line);

    started = $realtime;
    do begin
      @(negedge u_harness.clk_core);
    end while ((u_harness.u_host.directed.size() > 0 || u_harness.u_host.cmd_pending ||
                u_harness.u_host.all_outstanding() > 0) && $realtime - started < real'(READ_LIMIT_NS));

    if (u_harness.u_host.all_outstanding() > 0 || u_harness.u_host.directed.size() > 0) begin
      fail_shown($sformatf("%s did not return within %0d ns: %0d reads of it at the far end, last line start on the link at %0.1f ns",
                     label, READ_LIMIT_NS, far_reads(line), last_start_ns));
      finish();
    end

    // The host may see the last beat just before the return watcher does
    #0.1;
    reads = far_reads(line);
    if (results.size() != results_before + 1) begin
      fail($sformatf("%s: %0d lines returned", label, results.size() - results_before));
      return;
    end
    status = results[$].status;
    round_status[int'(kind)] = status;

    // A line past the correction is read again only when it used a channel
    // on trial, which the pins do not show, so one read or the full count
    // of repeats is accepted.
    case (kind)
      MARKED_ONLY, PLUS_ONE: begin
        status_right = status === STATUS_CORRECTED;
        reads_right = reads == 1;
        wanted = "corrected with its own data after 1 read";
      end
      PLUS_TWO, PLUS_THREE: begin
        status_right = status === STATUS_UNCORR;
        reads_right = reads == 1 || reads == 1 + RETRY_LIMIT;
        wanted = $sformatf("uncorrectable after 1 or %0d reads", 1 + RETRY_LIMIT);
      end
      default: begin
        status_right = status === STATUS_GOOD || status === STATUS_CORRECTED;
        reads_right = reads == 1;
        wanted = "good or corrected with its own data after 1 read";
      end
    endcase
    data_right = status === STATUS_UNCORR || !results[$].data_wrong;

    if (!status_right || !reads_right || !data_right) begin
      fail($sformatf("%s returned with status %0d%s after %0d reads at the far end, expected %s", label, status,
                     data_right ? "" : " and wrong data", reads, wanted));
    end
    reads_judged++;
  endtask

  // A round of reads with channel m marked
  task automatic run_round(int mark);
    string text;
    int    zero_before;
    int    silent_before;

    u_harness.register_write(REG_MARK + 8'(PORT), mark);
    foreach (round_status[k]) round_status[k] = 2'bxx;
    zero_before = u_harness.g_far[PORT].u_far_end.zero_answers;
    silent_before = u_harness.g_far[PORT].u_far_end.silent_answers;
    for (int k = 0; k < KINDS; k++) read_one(mark, read_kind_t'(k));

    // Inputs as intended
    if (u_harness.g_far[PORT].u_far_end.zero_answers != zero_before + 1 ||
        u_harness.g_far[PORT].u_far_end.silent_answers != silent_before + 1) begin
      fail($sformatf("MARK_0 %0d: far end sent %0d answers with zeros and %0d without beats", mark,
                     u_harness.g_far[PORT].u_far_end.zero_answers - zero_before,
                     u_harness.g_far[PORT].u_far_end.silent_answers - silent_before));
    end

    text = $sformatf("MARK_0 %0d:", mark);
    for (int k = 0; k < KINDS; k++) begin
      text = {text, $sformatf(" %0d/%0d", round_status[k], far_reads(line_of(mark, read_kind_t'(k))))};
    end
    summaries.push_back(text);
    $display("FIGURE %s (status/far-end reads of: errors on the marked channel, plus 1, 2 and 3 symbols, zeros, no beats)",
             text);
  endtask

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  task automatic finish();
    string text;
    text = "";
    foreach (summaries[i]) text = {text, (i > 0) ? "; " : "", summaries[i]};
    $display("FIGURE answer starts on port 0 at most %0d port cycles apart, far end %0d symbol errors stored",
             gap_worst, u_harness.g_far[PORT].u_far_end.symbol_errors);
    $display("FIGURE errors: bench %0d, host %0d, far ends %0d", u_harness.errors, u_harness.u_host.errors,
             u_harness.far_errors());
    if (u_harness.all_errors() == 0 && reads_judged == ROUNDS * KINDS) begin
      $display("SKIP RETURN PASS: %0d reads returned, answer starts at most %0d port cycles apart, status/reads %s",
               reads_judged, gap_worst, text);
    end else begin
      $display("SKIP RETURN FAIL: %0d errors, %0d of %0d reads judged, %s", u_harness.all_errors(), reads_judged,
               ROUNDS * KINDS, (text != "") ? text : "no round finished");
      $error("skip return check failed");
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
    u_harness.u_host.check_data = 1'b0;
    u_harness.g_far[PORT].u_far_end.latency_min = ANSWER_LATENCY;
    u_harness.g_far[PORT].u_far_end.latency_max = ANSWER_LATENCY;
    u_harness.g_far[PORT].u_far_end.ready_percent = 100;
    #40.0;
    u_harness.rst_mem_n = 4'b1111;
    #7.3;
    u_harness.rst_core_n = 1'b1;
    wait (u_harness.host_cmd_ready === 1'b1);
    link_watched = 1'b1;

    write_lines();
    for (int m = 0; m < ROUNDS; m++) begin
      for (int k = 0; k < int'(ZERO_BEATS); k++) spoil_line(line_of(m, read_kind_t'(k)), m, read_kind_t'(k));
    end
    u_harness.register_write(REG_RETRY_LIMIT, RETRY_LIMIT);

    // Reads back to back from here on. A channel that owes answers and
    // starts no line for the response limit would have its count cleared,
    // so every gap between answer starts is checked against it.
    gaps_watched = 1'b1;
    for (int m = 0; m < ROUNDS; m++) run_round(m);
    gaps_watched = 1'b0;
    if (gap_worst >= RESPONSE_MAX) begin
      fail($sformatf("answer starts up to %0d port cycles apart, at or past the response limit of %0d", gap_worst,
                     RESPONSE_MAX));
    end
    finish();
  end

endmodule
