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

  localparam logic [1:0] STATUS_GOOD      = 2'd0;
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

  typedef struct {
    int port;
    int late;
    int marked;
  } codeword_case_t;

  localparam int CODEWORD_LINES  = 8;
  localparam int CODEWORD_SINGLE = 'h30005b;
  localparam int CODEWORD_ADDRESS [CODEWORD_LINES] = '{
    'h300002, 'h300011, 'h300016, 'h300025, 'h30002f, 'h300038, 'h300047, 'h30004d
  };

  string          case_name  = "burst";
  real            timeout_ns = 150000.0;
  late_case_t     cases [$];
  codeword_case_t codeword_cases [$];
  string          summaries [$];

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
  longint read_cycles [$];
  longint start_cycles [CHANNELS][$];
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
      start_cycles[c].delete();
      line_open[c] = 1'b0;
      line_position[c] = 0;
    end
    link_reads.delete();
    read_cycles.delete();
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
    start_cycles[channel].push_back(link_cycle);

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
      read_cycles.push_back(link_cycle);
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
    int         data_line;
  } result_t;

  result_t results [$];
  result_t returning;
  int      return_beat = -1;
  logic [127:0] expected [LINE_BEATS];
  logic [127:0] returned [LINE_BEATS];

  // Lines whose data a return is matched against
  int      known_lines [$];

  function automatic int line_of_data(int port);
    logic [127:0] written [LINE_BEATS];
    bit           same;
    foreach (known_lines[i]) begin
      written = u_harness.u_host.expected_line((known_lines[i] << 2) | port);
      same = 1'b1;
      for (int k = 0; k < LINE_BEATS; k++) if (returned[k] !== written[k]) same = 1'b0;
      if (same) return known_lines[i];
    end
    return -1;
  endfunction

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
      returning.data_line = -1;
      if (!u_harness.u_host.outstanding[port].exists(tag)) begin
        returning.line = -1;
      end else begin
        returning.line = u_harness.u_host.outstanding[port][tag].line;
        expected = u_harness.u_host.expected_line((returning.line << 2) | port);
      end
    end
    if (return_beat < 0) return;

    if (returning.line < 0 || u_harness.rd_data[port] !== expected[return_beat]) returning.data_wrong = 1'b1;
    returned[return_beat] = u_harness.rd_data[port];
    return_beat++;
    if (return_beat == LINE_BEATS) begin
      returning.data_line = line_of_data(port);
      results.push_back(returning);
      return_beat = -1;
    end
  endfunction

  always @(negedge u_harness.clk_core) begin
    if (link_watched) watch_return();
  end

  // --------------------------------------------------------------------------
  // Code of the link
  // --------------------------------------------------------------------------

  localparam int DATA_SYMBOLS  = 16;
  localparam int CHECK_SYMBOLS = 9;
  localparam int CODE_SYMBOLS  = DATA_SYMBOLS + CHECK_SYMBOLS;
  localparam int CHANNEL_DATA  = 4;

  localparam logic [8:0] FIELD_POLY = 9'h11D;
  localparam logic [7:0] ALPHA      = 8'h02;

  typedef logic [7:0] symbol_t;
  typedef symbol_t    data_t [DATA_SYMBOLS];
  typedef symbol_t    word_t [CODE_SYMBOLS];

  symbol_t generator [CHECK_SYMBOLS+1];

  function automatic symbol_t gf_multiply(symbol_t a, symbol_t b);
    symbol_t product;
    symbol_t shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product = product ^ shifted;
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? FIELD_POLY[7:0] : 8'h00);
    end
    return product;
  endfunction

  function automatic symbol_t gf_power(symbol_t a, int exponent);
    symbol_t value;
    value = 8'h01;
    repeat (exponent) value = gf_multiply(value, a);
    return value;
  endfunction

  function automatic symbol_t gf_inverse(symbol_t a);
    return gf_power(a, 254);
  endfunction

  // Product of (x + alpha^i) for i from 0 to 8
  function automatic void make_generator();
    symbol_t root;
    foreach (generator[i]) generator[i] = (i == 0) ? 8'h01 : 8'h00;
    for (int i = 0; i < CHECK_SYMBOLS; i++) begin
      root = gf_power(ALPHA, i);
      for (int j = i + 1; j > 0; j--) generator[j] = generator[j-1] ^ gf_multiply(generator[j], root);
      generator[0] = gf_multiply(generator[0], root);
    end
  endfunction

  // Check symbol k at position k, data symbol d at position 9 + d
  function automatic word_t encode(data_t data);
    word_t   word;
    symbol_t remainder [CHECK_SYMBOLS];
    symbol_t feedback;
    foreach (remainder[k]) remainder[k] = '0;
    for (int d = DATA_SYMBOLS - 1; d >= 0; d--) begin
      feedback = data[d] ^ remainder[CHECK_SYMBOLS-1];
      for (int k = CHECK_SYMBOLS - 1; k > 0; k--) remainder[k] = remainder[k-1] ^ gf_multiply(feedback, generator[k]);
      remainder[0] = gf_multiply(feedback, generator[0]);
    end
    for (int k = 0; k < CHECK_SYMBOLS; k++) word[k] = remainder[k];
    for (int d = 0; d < DATA_SYMBOLS; d++) word[CHECK_SYMBOLS + d] = data[d];
    return word;
  endfunction

  function automatic int position_channel(int position);
    if (position < CHANNELS - 1) return position;
    if (position < CHECK_SYMBOLS) return CHANNELS - 1;
    return (position - CHECK_SYMBOLS) / CHANNEL_DATA;
  endfunction

  function automatic data_t beat_symbols(logic [127:0] beat);
    data_t data;
    for (int d = 0; d < DATA_SYMBOLS; d++) data[d] = beat[8*d +: 8];
    return data;
  endfunction

  // Vectors of the Cardwell-RAIM specification, section 2.2
  function automatic bit encoder_right();
    data_t   counting;
    data_t   ones;
    word_t   word;
    symbol_t counting_check [CHECK_SYMBOLS] = '{8'h6F, 8'h8E, 8'hDA, 8'h4D, 8'hC1, 8'h81, 8'h9A, 8'hD5, 8'h79};
    symbol_t ones_check [CHECK_SYMBOLS] = '{8'hBC, 8'h17, 8'h5F, 8'hA4, 8'h45, 8'h3E, 8'h49, 8'h2C, 8'h4E};
    bit      right;
    right = 1'b1;
    for (int d = 0; d < DATA_SYMBOLS; d++) begin
      counting[d] = 8'(d);
      ones[d] = 8'hFF;
    end
    word = encode(counting);
    for (int k = 0; k < CHECK_SYMBOLS; k++) if (word[k] !== counting_check[k]) right = 1'b0;
    word = encode(ones);
    for (int k = 0; k < CHECK_SYMBOLS; k++) if (word[k] !== ones_check[k]) right = 1'b0;
    return right;
  endfunction

  // --------------------------------------------------------------------------
  // Lines that differ in two channels only
  // --------------------------------------------------------------------------

  // The data symbols of the two channels are the unknowns, and every check
  // symbol of the other channels must be zero. With one data channel and
  // channel 4 that is 3 equations in 4 unknowns, with two data channels 7 in
  // 8, so the pattern is unique up to a factor. Returns 0 unless the
  // solutions are the multiples of one vector.
  data_t pattern;

  function automatic bit solve_pattern(int first, int second);
    int      unknowns [$];
    int      rows [$];
    int      pivot_column [$];
    symbol_t matrix [CHECK_SYMBOLS][2*CHANNEL_DATA];
    symbol_t scale;
    symbol_t factor;
    symbol_t swap;
    data_t   unit;
    word_t   word;
    int      rank;
    int      pivot;
    int      free_column;
    bit      used;

    for (int d = 0; d < DATA_SYMBOLS; d++) begin
      if (d / CHANNEL_DATA == first || d / CHANNEL_DATA == second) unknowns.push_back(d);
    end
    for (int k = 0; k < CHECK_SYMBOLS; k++) begin
      if (position_channel(k) != first && position_channel(k) != second) rows.push_back(k);
    end

    // Columns are the check symbols of each unknown alone
    foreach (unknowns[u]) begin
      foreach (unit[d]) unit[d] = '0;
      unit[unknowns[u]] = 8'h01;
      word = encode(unit);
      foreach (rows[r]) matrix[r][u] = word[rows[r]];
    end

    // Reduced row echelon form
    rank = 0;
    for (int column = 0; column < unknowns.size() && rank < rows.size(); column++) begin
      pivot = -1;
      for (int r = rank; r < rows.size(); r++) begin
        if (pivot < 0 && matrix[r][column] != 8'h00) pivot = r;
      end
      if (pivot < 0) continue;
      for (int u = 0; u < unknowns.size(); u++) begin
        swap = matrix[rank][u];
        matrix[rank][u] = matrix[pivot][u];
        matrix[pivot][u] = swap;
      end
      scale = gf_inverse(matrix[rank][column]);
      for (int u = 0; u < unknowns.size(); u++) matrix[rank][u] = gf_multiply(matrix[rank][u], scale);
      for (int r = 0; r < rows.size(); r++) begin
        if (r == rank || matrix[r][column] == 8'h00) continue;
        factor = matrix[r][column];
        for (int u = 0; u < unknowns.size(); u++) matrix[r][u] = matrix[r][u] ^ gf_multiply(factor, matrix[rank][u]);
      end
      pivot_column.push_back(column);
      rank++;
    end
    if (rank != unknowns.size() - 1) return 1'b0;

    // The one free unknown set to 1
    free_column = -1;
    for (int u = 0; u < unknowns.size(); u++) begin
      used = 1'b0;
      foreach (pivot_column[r]) if (pivot_column[r] == u) used = 1'b1;
      if (!used) free_column = u;
    end
    foreach (pattern[d]) pattern[d] = '0;
    pattern[unknowns[free_column]] = 8'h01;
    foreach (pivot_column[r]) pattern[unknowns[pivot_column[r]]] = matrix[r][free_column];
    return 1'b1;
  endfunction

  // Line k is the base line with alpha^k times the pattern added to every beat
  logic [127:0] base_line [LINE_BEATS];
  logic [127:0] codeword_line [CODEWORD_LINES][LINE_BEATS];

  function automatic void make_lines();
    symbol_t factor;
    foreach (base_line[b]) base_line[b] = {$urandom, $urandom, $urandom, $urandom};
    for (int k = 0; k < CODEWORD_LINES; k++) begin
      factor = gf_power(ALPHA, k);
      for (int b = 0; b < LINE_BEATS; b++) begin
        codeword_line[k][b] = base_line[b];
        for (int d = 0; d < DATA_SYMBOLS; d++) codeword_line[k][b][8*d +: 8] ^= gf_multiply(factor, pattern[d]);
      end
    end
  endfunction

  // Every two lines must differ in each symbol of the two channels and in no
  // other symbol of any beat. Returns the number of pairs of beats that do
  // not.
  function automatic int lines_wrong(int first, int second);
    word_t words [CODEWORD_LINES];
    int    wrong;
    bit    beat_wrong;
    bit    paired;
    wrong = 0;
    for (int b = 0; b < LINE_BEATS; b++) begin
      for (int k = 0; k < CODEWORD_LINES; k++) words[k] = encode(beat_symbols(codeword_line[k][b]));
      for (int i = 0; i < CODEWORD_LINES; i++) begin
        for (int j = i + 1; j < CODEWORD_LINES; j++) begin
          beat_wrong = 1'b0;
          for (int p = 0; p < CODE_SYMBOLS; p++) begin
            paired = position_channel(p) == first || position_channel(p) == second;
            if (paired == (words[i][p] == words[j][p])) beat_wrong = 1'b1;
          end
          if (beat_wrong) wrong++;
        end
      end
    end
    return wrong;
  endfunction

  // Link beats of a line as the far end stored it
  function automatic bit stored_line(input int port, input int address, output logic [219:0] line [LINE_BEATS]);
    case (port)
      0: begin
        if (!u_harness.g_far[0].u_far_end.memory.exists(address)) return 1'b0;
        for (int b = 0; b < LINE_BEATS; b++) line[b] = u_harness.g_far[0].u_far_end.memory[address][b];
      end
      1: begin
        if (!u_harness.g_far[1].u_far_end.memory.exists(address)) return 1'b0;
        for (int b = 0; b < LINE_BEATS; b++) line[b] = u_harness.g_far[1].u_far_end.memory[address][b];
      end
      2: begin
        if (!u_harness.g_far[2].u_far_end.memory.exists(address)) return 1'b0;
        for (int b = 0; b < LINE_BEATS; b++) line[b] = u_harness.g_far[2].u_far_end.memory[address][b];
      end
      default: begin
        if (!u_harness.g_far[3].u_far_end.memory.exists(address)) return 1'b0;
        for (int b = 0; b < LINE_BEATS; b++) line[b] = u_harness.g_far[3].u_far_end.memory[address][b];
      end
    endcase
    return 1'b1;
  endfunction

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

  // One case: lines that differ only in the late and the marked channel,
  // read back to back once the mark has moved from the late channel to the
  // other one. A line may come back with its own data or uncorrectable,
  // never with the data of another line.
  task automatic run_codeword_case(codeword_case_t test);
    logic [219:0] stored [CODEWORD_LINES][LINE_BEATS];
    logic [219:0] line [LINE_BEATS];
    logic [127:0] pattern_bits;
    int           beats_wrong;
    bit           differs;
    bit           written;
    real          started;
    int           mark;
    int           retry_count;
    int           reads_before;
    int           repeats;
    int           own;
    int           uncorrectable;
    int           other;
    int           returns [int];
    int           reference;
    longint       due;
    int           timing_wrong;
    int           overlaps;
    string        label;

    label = $sformatf("port %0d channel %0d late, channel %0d marked", test.port, test.late, test.marked);
    link_reset(test.port, test.late);
    results.delete();
    known_lines.delete();

    // Lines
    if (!solve_pattern(test.late, test.marked)) begin
      fail($sformatf("%s: no single pattern confined to the two channels", label));
      return;
    end
    make_lines();
    beats_wrong = lines_wrong(test.late, test.marked);
    if (beats_wrong != 0) begin
      fail($sformatf("%s: %0d pairs of beats differ outside channels %0d and %0d or match inside them", label,
                     beats_wrong, test.late, test.marked));
      return;
    end
    foreach (pattern[d]) pattern_bits[8*d +: 8] = pattern[d];

    // Writes on an on-time link
    for (int k = 0; k < CODEWORD_LINES; k++) begin
      u_harness.u_host.queue_write(test.port, CODEWORD_ADDRESS[k]);
      for (int b = 0; b < LINE_BEATS; b++) u_harness.u_host.directed[$].data[b] = codeword_line[k][b];
      known_lines.push_back(CODEWORD_ADDRESS[k]);
    end
    u_harness.u_host.queue_write(test.port, CODEWORD_SINGLE);
    wait_returns($sformatf("writing the lines of %s", label));
    started = $realtime;
    do begin
      repeat (4) @(negedge u_harness.clk_core);
      written = stored_line(test.port, CODEWORD_SINGLE, line);
      for (int k = 0; k < CODEWORD_LINES; k++) written &= stored_line(test.port, CODEWORD_ADDRESS[k], line);
    end while (!written && $realtime - started < 20000.0);
    repeat (BURST_PAUSE) @(posedge u_harness.clk_core);

    // The far end must hold the lines as crafted
    for (int k = 0; k < CODEWORD_LINES; k++) begin
      if (!stored_line(test.port, CODEWORD_ADDRESS[k], line)) begin
        fail($sformatf("%s: line 0x%0h not stored at the far end", label, CODEWORD_ADDRESS[k]));
        return;
      end
      stored[k] = line;
    end
    for (int k = 1; k < CODEWORD_LINES; k++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        differs = 1'b0;
        for (int b = 0; b < LINE_BEATS; b++) if (stored[k][b][44*c +: 44] !== stored[0][b][44*c +: 44]) differs = 1'b1;
        if (differs != (c == test.late || c == test.marked)) begin
          fail($sformatf("%s: lines 0x%0h and 0x%0h %s on channel %0d at the far end", label, CODEWORD_ADDRESS[0],
                         CODEWORD_ADDRESS[k], differs ? "differ" : "match", c));
        end
      end
    end

    u_harness.register_write(REG_RETRY_LIMIT, RETRY_LIMIT);
    u_harness.register_write(REG_MARK + 8'(test.port), NO_MARK);
    u_harness.register_write(REG_RETRY_COUNT + 8'(test.port), 0);
    set_far_end(test.port, test.late, LINE_BEATS);

    // Single read, which marks the late channel
    u_harness.u_host.queue_read(test.port, CODEWORD_SINGLE);
    wait_returns($sformatf("after the single read of %s", label));
    register_value(REG_MARK + 8'(test.port), mark);
    if (mark != test.late) fail($sformatf("%s: MARK reads %0d after the single read", label, mark));
    if (results.size() != 1 || results[0].status !== STATUS_CORRECTED || results[0].data_wrong) begin
      fail($sformatf("%s: single read returned %0d lines, first with status %0d", label, results.size(),
                     (results.size() > 0) ? results[0].status : 2'bxx));
    end
    if (!link_reads.exists(CODEWORD_SINGLE) || link_reads[CODEWORD_SINGLE] != 2) begin
      fail($sformatf("%s: the single read went %0d times to the far end", label,
                     link_reads.exists(CODEWORD_SINGLE) ? link_reads[CODEWORD_SINGLE] : 0));
    end
    results.delete();

    // Mark moved while the late channel stays late
    u_harness.register_write(REG_MARK + 8'(test.port), NO_MARK);
    u_harness.register_write(REG_MARK + 8'(test.port), test.marked);
    reads_before = reads_taken;

    // Burst
    for (int k = 0; k < CODEWORD_LINES; k++) u_harness.u_host.queue_read(test.port, CODEWORD_ADDRESS[k]);
    wait_returns($sformatf("in the burst of %s", label));
    repeat (BURST_PAUSE) @(posedge u_harness.clk_core);
    register_value(REG_MARK + 8'(test.port), mark);
    register_value(REG_RETRY_COUNT + 8'(test.port), retry_count);

    // Returns
    own = 0;
    uncorrectable = 0;
    other = 0;
    foreach (results[i]) begin
      if (returns.exists(results[i].line)) returns[results[i].line]++;
      else returns[results[i].line] = 1;
      if (results[i].status === STATUS_UNCORR) begin
        uncorrectable++;
      end else if (results[i].status !== STATUS_GOOD && results[i].status !== STATUS_CORRECTED) begin
        fail($sformatf("%s: read of line 0x%0h returned status %0d", label, results[i].line, results[i].status));
      end else if (!results[i].data_wrong) begin
        own++;
      end else begin
        other++;
        if (other <= 3 && results[i].data_line >= 0) begin
          fail($sformatf("%s: read of line 0x%0h returned status %0d with the data of line 0x%0h", label,
                         results[i].line, results[i].status, results[i].data_line));
        end else if (other <= 3) begin
          fail($sformatf("%s: read of line 0x%0h returned status %0d with the data of no line written", label,
                         results[i].line, results[i].status));
        end
      end
    end
    if (other > 3) fail($sformatf("%s: %0d reads returned good or corrected with another line's data", label, other));
    for (int k = 0; k < CODEWORD_LINES; k++) begin
      if (!returns.exists(CODEWORD_ADDRESS[k]) || returns[CODEWORD_ADDRESS[k]] != 1) begin
        fail($sformatf("%s: line 0x%0h returned %0d times", label, CODEWORD_ADDRESS[k],
                       returns.exists(CODEWORD_ADDRESS[k]) ? returns[CODEWORD_ADDRESS[k]] : 0));
      end
    end

    // Repeats at the far end
    repeats = reads_taken - reads_before - CODEWORD_LINES;
    for (int k = 0; k < CODEWORD_LINES; k++) begin
      if (link_reads.exists(CODEWORD_ADDRESS[k]) && link_reads[CODEWORD_ADDRESS[k]] > 1 + RETRY_LIMIT) begin
        fail($sformatf("%s: line 0x%0h read %0d times at the far end with RETRY_LIMIT %0d", label, CODEWORD_ADDRESS[k],
                       link_reads[CODEWORD_ADDRESS[k]], RETRY_LIMIT));
      end
    end

    // Answers as intended: each 6 cycles after its read or right after the
    // one before, the late channel exactly one line behind the others
    reference = (test.late == 0) ? 1 : 0;
    timing_wrong = 0;
    overlaps = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (start_cycles[c].size() != read_cycles.size()) begin
        fail($sformatf("%s: channel %0d started %0d lines for %0d reads", label, c, start_cycles[c].size(),
                       read_cycles.size()));
        timing_wrong++;
      end
    end
    for (int i = 0; i < read_cycles.size() && timing_wrong == 0; i++) begin
      due = read_cycles[i] + ANSWER_LATENCY;
      if (i > 0 && start_cycles[reference][i-1] + LINE_BEATS > due) due = start_cycles[reference][i-1] + LINE_BEATS;
      if (start_cycles[reference][i] != due) timing_wrong++;
      for (int c = 0; c < CHANNELS; c++) begin
        if (c != test.late && start_cycles[c][i] != start_cycles[reference][i]) timing_wrong++;
      end
      if (start_cycles[test.late][i] != start_cycles[reference][i] + LINE_BEATS) timing_wrong++;
      if (i + 1 < read_cycles.size() && start_cycles[test.late][i] == start_cycles[reference][i+1]) overlaps++;
    end
    if (timing_wrong != 0) fail($sformatf("%s: %0d answer starts off their cycle", label, timing_wrong));
    if (overlaps == 0) fail($sformatf("%s: no late line came in the cycles of the next answer", label));
    if (frames_checked != CHANNELS * 4 * reads_taken || frames_failed != 0) begin
      fail($sformatf("%s: %0d frames checked for %0d reads, %0d failed", label, frames_checked, reads_taken, frames_failed));
    end

    summaries.push_back($sformatf("%s: lines %0d, own data %0d, uncorrectable %0d, another line's data %0d, repeats %0d, final MARK %0d, RETRY_COUNT %0d",
                                  label, CODEWORD_LINES, own, uncorrectable, other, repeats, mark, retry_count));
    $display("FIGURE %s", summaries[$]);
    $display("FIGURE %s: pattern %h, %0d late lines in the cycles of the next answer, worst first beat %0d port cycles after its read, %0d frames with good CRC",
             label, pattern_bits, overlaps, response_worst, frames_checked - frames_failed);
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
    if (u_harness.all_errors() == 0 && summaries.size() == cases.size() + codeword_cases.size()) begin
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
      "codeword": begin
        codeword_cases.push_back('{port: 0, late: 1, marked: 4});
        codeword_cases.push_back('{port: 1, late: 3, marked: 4});
        codeword_cases.push_back('{port: 2, late: 2, marked: 0});
        codeword_cases.push_back('{port: 3, late: 4, marked: 1});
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
    if (codeword_cases.size() > 0) begin
      make_generator();
      if (!encoder_right()) begin
        fail("the bench's encoder misses the vectors of the code section");
        finish();
      end
    end
    foreach (codeword_cases[i]) run_codeword_case(codeword_cases[i]);
    finish();
  end

endmodule
