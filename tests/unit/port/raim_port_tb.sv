// ============================================================================
// raim_port_tb.sv : unit testbench of the port partition
// ============================================================================

module raim_port_tb;

  import raim_pkg::*;

  parameter int ALIGN_DEPTH = 6;

  // Skew that the alignment buffers absorb without a late channel, in beats
  localparam int SKEW_WINDOW = ALIGN_DEPTH - 4;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk_core     = 1'b0;
  logic clk_mem_fast = 1'b0;
  logic clk_mem_slow = 1'b0;
  logic clk_scan     = 1'b0;

  always #0.5   clk_core     = !clk_core;
  always #0.625 clk_mem_fast = !clk_mem_fast;
  always #0.833 clk_mem_slow = !clk_mem_slow;

  // ==========================================================================
  // Partition
  // ==========================================================================

  logic                      rst_core_n;
  logic                      rst_mem_n;
  logic                      scan_mode;
  logic                      scan_en;
  logic [7:0]                scan_in;
  logic [7:0]                scan_out;
  logic [LINK_BITS-1:0]      mem_rx_data;
  logic [CHANNELS-1:0]       mem_rx_valid;
  logic [CHANNELS-1:0]       mem_rx_start;
  logic [LINK_BITS-1:0]      mem_tx_data;
  logic [CHANNELS-1:0]       mem_tx_valid;
  logic [CHANNELS-1:0]       mem_tx_start;
  logic                      mem_cmd_valid;
  logic                      mem_cmd_ready;
  logic                      mem_cmd_write;
  logic [PORT_ADDR_BITS-1:0] mem_cmd_addr;
  logic                      mem_wack_valid;
  logic [CHANNELS-1:0]       mem_wack_ok;
  logic                      mem_rate;
  logic                      req_valid;
  logic                      req_ready;
  logic                      req_write;
  logic [PORT_ADDR_BITS-1:0] req_addr;
  logic [REQ_TAG_BITS-1:0]   req_tag;
  logic                      wr_valid;
  logic                      wr_ready;
  logic [DATA_BITS-1:0]      wr_data;
  logic                      wr_poison;
  logic                      rd_valid;
  logic [REQ_TAG_BITS-1:0]   rd_tag;
  logic [3:0]                rd_beat;
  logic [DATA_BITS-1:0]      rd_data;
  logic [1:0]                rd_status;
  logic                      line_valid;
  logic [REQ_TAG_BITS-1:0]   line_tag;
  logic [1:0]                line_status;
  logic                      wack_valid;
  logic [REQ_TAG_BITS-1:0]   wack_tag;
  logic                      wack_ok;
  logic                      cfg_mark_write;
  logic [2:0]                cfg_mark;
  logic                      cfg_hold_mark;
  logic                      rate_set;
  logic                      rate_value;
  logic [2:0]                mark;
  logic                      crc_event;
  logic                      rate_now;
  logic                      link_up;
  logic                      link_idle;
  logic                      flush_busy;

  raim_port #(
    .ALIGN_DEPTH (ALIGN_DEPTH)
  ) dut (
    .clk_core       (clk_core),
    .clk_mem_fast   (clk_mem_fast),
    .clk_mem_slow   (clk_mem_slow),
    .clk_scan       (clk_scan),
    .rst_core_n     (rst_core_n),
    .rst_mem_n      (rst_mem_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mem_rx_data    (mem_rx_data),
    .mem_rx_valid   (mem_rx_valid),
    .mem_rx_start   (mem_rx_start),
    .mem_tx_data    (mem_tx_data),
    .mem_tx_valid   (mem_tx_valid),
    .mem_tx_start   (mem_tx_start),
    .mem_cmd_valid  (mem_cmd_valid),
    .mem_cmd_ready  (mem_cmd_ready),
    .mem_cmd_write  (mem_cmd_write),
    .mem_cmd_addr   (mem_cmd_addr),
    .mem_wack_valid (mem_wack_valid),
    .mem_wack_ok    (mem_wack_ok),
    .mem_rate       (mem_rate),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_tag        (req_tag),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_data        (wr_data),
    .wr_poison      (wr_poison),
    .rd_valid       (rd_valid),
    .rd_tag         (rd_tag),
    .rd_beat        (rd_beat),
    .rd_data        (rd_data),
    .rd_status      (rd_status),
    .line_valid     (line_valid),
    .line_tag       (line_tag),
    .line_status    (line_status),
    .wack_valid     (wack_valid),
    .wack_tag       (wack_tag),
    .wack_ok        (wack_ok),
    .cfg_mark_write (cfg_mark_write),
    .cfg_mark       (cfg_mark),
    .cfg_hold_mark  (cfg_hold_mark),
    .rate_set       (rate_set),
    .rate_value     (rate_value),
    .mark           (mark),
    .crc_event      (crc_event),
    .rate_now       (rate_now),
    .link_up        (link_up),
    .link_idle      (link_idle),
    .flush_busy     (flush_busy)
  );

  // ==========================================================================
  // Results
  // ==========================================================================

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("%t ERROR %s", $realtime, text);
  endtask

  function automatic logic [15:0] crc_payload(input logic [15:0] crc, input logic [PAYLOAD_BITS-1:0] payload);
    logic [15:0] value;
    value = crc;
    for (int bit_index = PAYLOAD_BITS - 1; bit_index >= 0; bit_index--) begin
      value = {value[14:0], 1'b0} ^ ((value[15] ^ payload[bit_index]) ? CRC_POLY : 16'h0000);
    end
    return value;
  endfunction

  // ==========================================================================
  // Far end
  // ==========================================================================

  typedef logic [LINE_BEATS-1:0][CHANNELS-1:0][PAYLOAD_BITS-1:0] line_t;
  typedef logic [LINE_BEATS-1:0][CHANNELS-1:0][SHARE_BITS-1:0]   shares_t;

  typedef enum int {
    FAULT_NONE,
    FAULT_CRC,
    FAULT_SYMBOL,
    FAULT_DOUBLE,
    FAULT_NO_START
  } fault_t;

  typedef struct {
    bit write;
    int addr;
    int taken;
  } command_t;

  typedef struct {
    logic [BEAT_BITS:0] beat;
    bit                 start;
  } scheduled_t;

  line_t      far_memory [int];
  command_t   far_answers [$];
  command_t   far_writes [$];
  line_t      far_lines [$];
  bit [CHANNELS-1:0] far_line_ok [$];
  int         far_line_start [$];
  scheduled_t far_schedule [int];

  int         phy_cycle = 0;
  bit         phy_rate = 1'b0;
  int         channel_skew [CHANNELS] = '{0, 0, 0, 0, 0};
  bit [CHANNELS-1:0] dead_channels = '0;
  int         ready_percent = 90;
  int         answer_delay = 12;
  int         rx_free = 0;
  int         wack_due = -1;
  bit [CHANNELS-1:0] wack_bits;

  // With wack_together set, the first acknowledge waits wack_hold port
  // cycles after its command was taken, and the ones behind it follow at once
  bit         wack_together = 1'b0;
  int         wack_hold = 0;
  bit [CHANNELS-1:0] wack_queue [$];
  int         wack_run = 0;
  int         wack_run_longest = 0;

  // late_channel is late by late_min to late_max beats in each of the next
  // late_answers answers, within the response limit
  int         late_channel = 2;
  int         late_min = 0;
  int         late_max = 0;
  int         late_answers = 0;
  int         channel_free [CHANNELS] = '{0, 0, 0, 0, 0};

  // With back_to_back set, an answer may begin in the cycle after the last
  // beat of the one before it
  bit         back_to_back = 1'b0;

  // No answer begins before port cycle answer_hold_until
  int         answer_hold_until = 0;

  // skip_channel sends no beat at all in the next skip_answers answers, and
  // skipped_at keeps the port cycle at which the last of them began
  int         skip_channel = 0;
  int         skip_answers = 0;
  int         skipped_at = -1;

  // Channels in short_channels send only the first short_beats beats of
  // their line in the next answer
  bit [CHANNELS-1:0] short_channels = '0;
  int         short_beats = LINE_BEATS;

  // Longest time between the first beats of two answers, in port cycles
  int         answer_last = -1;
  int         answer_gap_longest = 0;

  // Longest time from a command to a first beat of its answer, in port cycles
  int         response_longest = 0;

  fault_t     read_fault = FAULT_NONE;
  int         fault_channel = 0;
  int         fault_channel_2 = 1;
  int         write_fault_channel = -1;
  int         reads_answered = 0;
  int         writes_stored = 0;

  line_t      tx_line;
  int         tx_beat = -1;
  int         tx_started = 0;

  // Sends one read answer with the configured skew and faults
  task automatic schedule_read(input int addr, input int taken);
    line_t    line;
    int       base;
    int       first [CHANNELS];
    logic [15:0] crc;
    logic [CHANNELS-1:0][FRAME_BEATS-1:0][15:0] frame_crc;
    int       symbol_beat;
    bit       skipped;
    if (far_memory.exists(addr)) begin
      line = far_memory[addr];
    end else begin
      line = '0;
    end

    // Symbol errors go in before the CRC, so only the code sees them
    symbol_beat = $urandom_range(LINE_BEATS - 1);
    if (read_fault == FAULT_SYMBOL || read_fault == FAULT_DOUBLE) begin
      for (int beat = 0; beat < LINE_BEATS; beat++) begin
        line[beat][fault_channel][8*(beat % 5) +: 8] ^= 8'($urandom_range(255, 1));
        if (read_fault == FAULT_DOUBLE && beat == symbol_beat) begin
          line[beat][fault_channel_2][8*((beat + 2) % 5) +: 8] ^= 8'($urandom_range(255, 1));
        end
      end
    end

    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int frame = 0; frame < LINE_BEATS / FRAME_BEATS; frame++) begin
        crc = CRC_INIT;
        for (int beat = 0; beat < FRAME_BEATS; beat++) begin
          crc = crc_payload(crc, line[FRAME_BEATS*frame + beat][channel]);
        end
        frame_crc[channel][frame] = crc;
      end
    end

    // Each channel sends its lines in command order
    base = phy_cycle + 1;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      first[channel] = base + channel_skew[channel];
      if (late_answers > 0 && channel == late_channel) begin
        first[channel] = base + $urandom_range(late_max, late_min);
      end
      if (first[channel] < channel_free[channel]) begin
        first[channel] = channel_free[channel];
      end
      if (late_answers > 0 && first[channel] >= taken + LINK_RESPONSE_MAX) begin
        fail($sformatf("channel %0d answers %0d port cycles after its command", channel, first[channel] - taken));
      end
    end
    if (late_answers > 0) begin
      late_answers--;
    end
    if (answer_last >= 0 && base - answer_last > answer_gap_longest) begin
      answer_gap_longest = base - answer_last;
    end
    answer_last = base;

    for (int channel = 0; channel < CHANNELS; channel++) begin
      skipped = skip_answers > 0 && channel == skip_channel;
      if (!dead_channels[channel] && !skipped) begin
        channel_free[channel] = first[channel] + LINE_BEATS;
        if (first[channel] - taken > response_longest) begin
          response_longest = first[channel] - taken;
        end
        for (int beat = 0; beat < LINE_BEATS; beat++) begin
          scheduled_t entry;
          logic [3:0] share;
          share = frame_crc[channel][beat / FRAME_BEATS][15 - 4*(beat % FRAME_BEATS) -: 4];
          entry.beat  = {1'b1, share, line[beat][channel]};
          entry.start = beat == 0;
          if (read_fault == FAULT_CRC && channel == fault_channel && beat == 5) begin
            entry.beat[0] = !entry.beat[0];
          end
          if (read_fault == FAULT_NO_START && channel == fault_channel && beat == 0) begin
            entry.start = 1'b0;
          end
          if (short_channels[channel] && beat >= short_beats) begin
            break;
          end
          far_schedule[CHANNELS * (first[channel] + beat) + channel] = entry;
        end
      end
    end
    if (skip_answers > 0) begin
      skip_answers--;
      skipped_at = base;
    end
    rx_free = base + LINE_BEATS;
    read_fault = FAULT_NONE;
    short_channels = '0;
    reads_answered++;
  endtask

  // Checks a received write line frame by frame
  function automatic bit [CHANNELS-1:0] check_line(input line_t line, input shares_t shares);
    bit [CHANNELS-1:0] ok;
    logic [15:0]       crc;
    logic [15:0]       sent;
    ok = '1;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int frame = 0; frame < LINE_BEATS / FRAME_BEATS; frame++) begin
        crc = CRC_INIT;
        for (int beat = 0; beat < FRAME_BEATS; beat++) begin
          crc = crc_payload(crc, line[FRAME_BEATS*frame + beat][channel]);
          sent[15 - 4*beat -: 4] = shares[FRAME_BEATS*frame + beat][channel];
        end
        if (crc != sent) begin
          ok[channel] = 1'b0;
        end
      end
    end
    return ok;
  endfunction

  shares_t tx_shares;

  task automatic far_reset();
    far_answers.delete();
    far_writes.delete();
    far_lines.delete();
    far_line_ok.delete();
    far_line_start.delete();
    far_schedule.delete();
    tx_beat = -1;
    wack_due = -1;
    wack_queue.delete();
    channel_free = '{0, 0, 0, 0, 0};
  endtask

  task automatic phy_step();
    bit ready;
    #0.1;
    phy_cycle++;

    if (!rst_mem_n) begin
      far_reset();
      mem_cmd_ready  = 1'b0;
      mem_rx_valid   = '0;
      mem_rx_start   = '0;
      mem_wack_valid = 1'b0;
      phy_rate = mem_rate;
      return;
    end

    // Commands, taken at the next edge
    ready = $urandom_range(99) < ready_percent;
    if (mem_cmd_valid && ready) begin
      command_t command;
      command.write = mem_cmd_write;
      command.addr  = int'(mem_cmd_addr);
      command.taken = phy_cycle + 1;
      far_answers.push_back(command);
      if (command.write) begin
        far_writes.push_back(command);
      end
    end
    mem_cmd_ready = ready;

    // Write lines
    if (mem_tx_valid != '0) begin
      if (mem_tx_valid != '1 || (mem_tx_start != '0 && mem_tx_start != '1)) begin
        fail($sformatf("transmit channels out of step: valid %b start %b", mem_tx_valid, mem_tx_start));
      end
      if (mem_tx_start[0]) begin
        if (tx_beat >= 0) begin
          fail("write line restarted before its sixteenth beat");
        end
        tx_beat = 0;
        tx_started = phy_cycle;
      end else if (tx_beat < 0) begin
        fail("write beat outside a line");
      end
      if (tx_beat >= 0) begin
        for (int channel = 0; channel < CHANNELS; channel++) begin
          tx_line[tx_beat][channel]   = mem_tx_data[BEAT_BITS*channel +: PAYLOAD_BITS];
          tx_shares[tx_beat][channel] = mem_tx_data[BEAT_BITS*channel + PAYLOAD_BITS +: SHARE_BITS];
        end
        if (write_fault_channel >= 0 && tx_beat == 6) begin
          tx_line[tx_beat][write_fault_channel][3] ^= 1'b1;
        end
        tx_beat++;
        if (tx_beat == LINE_BEATS) begin
          far_lines.push_back(tx_line);
          far_line_ok.push_back(check_line(tx_line, tx_shares));
          far_line_start.push_back(tx_started);
          tx_beat = -1;
          write_fault_channel = -1;
        end
      end
    end else if (tx_beat >= 0) begin
      fail("gap inside a write line");
      tx_beat = -1;
    end

    // Answers in command order
    if (far_answers.size() != 0 && phy_cycle + int'(back_to_back) >= rx_free) begin
      command_t head;
      head = far_answers[0];
      if (!head.write && phy_cycle >= head.taken + answer_delay && phy_cycle + 1 >= answer_hold_until) begin
        schedule_read(head.addr, head.taken);
        void'(far_answers.pop_front());
      end else if (head.write && far_lines.size() != 0 && (wack_together ? phy_cycle >= head.taken + wack_hold : wack_due < 0)) begin
        line_t line;
        bit [CHANNELS-1:0] ok;
        int started;
        line    = far_lines.pop_front();
        ok      = far_line_ok.pop_front();
        started = far_line_start.pop_front();
        if (started < head.taken) begin
          fail($sformatf("write line began at %0d, before its command was taken at %0d", started, head.taken));
        end
        if (ok == '1) begin
          far_memory[head.addr] = line;
          writes_stored++;
        end
        if (wack_together) begin
          wack_queue.push_back(ok);
          wack_hold = 0;
        end else begin
          wack_due  = phy_cycle + 3;
          wack_bits = ok;
        end
        void'(far_answers.pop_front());
        void'(far_writes.pop_front());
      end
    end

    // Receive pins
    for (int channel = 0; channel < CHANNELS; channel++) begin
      int key;
      key = CHANNELS * (phy_cycle + 1) + channel;
      if (far_schedule.exists(key)) begin
        scheduled_t entry;
        entry = far_schedule[key];
        far_schedule.delete(key);
        mem_rx_valid[channel] = 1'b1;
        mem_rx_start[channel] = entry.start;
        mem_rx_data[BEAT_BITS*channel +: BEAT_BITS] = entry.beat[BEAT_BITS-1:0];
      end else begin
        mem_rx_valid[channel] = 1'b0;
        mem_rx_start[channel] = 1'b0;
        mem_rx_data[BEAT_BITS*channel +: BEAT_BITS] = BEAT_BITS'($urandom);
      end
    end

    if (wack_queue.size() != 0) begin
      mem_wack_valid = 1'b1;
      mem_wack_ok    = wack_queue.pop_front();
    end else begin
      mem_wack_valid = phy_cycle + 1 == wack_due;
      mem_wack_ok    = wack_bits;
      if (phy_cycle + 1 == wack_due) begin
        wack_due = -1;
      end
    end
    wack_run = mem_wack_valid ? wack_run + 1 : 0;
    if (wack_run > wack_run_longest) begin
      wack_run_longest = wack_run;
    end

    phy_rate = mem_rate;
  endtask

  // The far end follows mem_rate. Rates change only with the link idle.
  always @(posedge clk_mem_fast) begin
    if (!phy_rate) begin
      phy_step();
    end
  end

  always @(posedge clk_mem_slow) begin
    if (phy_rate) begin
      phy_step();
    end
  end

  // ==========================================================================
  // Core-side monitor
  // ==========================================================================

  typedef struct {
    bit                   active;
    bit                   write;
    int                   addr;
    logic [LINE_BEATS-1:0][DATA_BITS-1:0] data;
  } request_t;

  request_t             requests [32];
  int                   verdicts [32];
  int                   uncorr_beats [32];
  int                   wack_results [32];
  logic [LINE_BEATS-1:0][DATA_BITS-1:0] host_memory [int];
  int                   count_status [4] = '{0, 0, 0, 0};
  int                   crc_events = 0;
  int                   rd_beat_next = 0;
  int                   rd_line_tag = -1;
  logic [DATA_BITS-1:0] rd_line [LINE_BEATS];
  int                   rd_line_uncorr = 0;
  logic [LINE_BEATS-1:0][DATA_BITS-1:0] returned_data [32];
  bit                   data_beats_reported = 1'b1;
  bit                   check_outputs_in_reset = 1'b1;
  bit                   core_reset_held = 1'b0;
  bit                   reset_done = 1'b0;
  bit                   link_reset_held = 1'b0;

  always @(posedge clk_core) begin
    #0.1;
    if (crc_event) begin
      crc_events++;
    end

    // No control output is unknown once both resets have acted
    if (reset_done && $isunknown({req_ready, wr_ready, rd_valid, line_valid, wack_valid, mark, crc_event, rate_now,
                                  link_up, link_idle, flush_busy, mem_cmd_valid, mem_tx_valid, mem_tx_start,
                                  mem_rate, scan_out})) begin
      fail("a control output is unknown");
    end

    // Registers drop at the first edge after the reset is asserted
    if (core_reset_held && check_outputs_in_reset) begin
      if (req_ready || wr_ready || rd_valid || line_valid || wack_valid) begin
        fail("a transfer is offered while the core side is in reset");
      end
    end
    if (core_reset_held || link_reset_held) begin
      rd_beat_next = 0;
    end
    core_reset_held = !rst_core_n;
    link_reset_held = !rst_mem_n;

    if (rd_valid) begin
      if (int'(rd_beat) != rd_beat_next) begin
        fail($sformatf("read beat %0d where %0d was due", rd_beat, rd_beat_next));
      end
      if (rd_beat == 4'd0) begin
        rd_line_tag = int'(rd_tag);
      end else if (int'(rd_tag) != rd_line_tag) begin
        fail("read tag changes within a line");
      end
      rd_line[rd_beat] = rd_data;
      rd_line_uncorr = (rd_beat == 4'd0 ? 0 : rd_line_uncorr) + int'(rd_status == CW_UNCORR);
      rd_beat_next = (rd_beat_next + 1) % LINE_BEATS;
    end

    if (line_valid) begin
      int tag;
      tag = int'(line_tag);
      count_status[line_status]++;
      if (tag != rd_line_tag) begin
        fail("line verdict tag differs from its beats");
      end
      if (!requests[tag].active || requests[tag].write) begin
        fail($sformatf("line verdict for tag %0d, which has no read waiting", tag));
      end else begin
        verdicts[tag] = int'(line_status);
        uncorr_beats[tag] = rd_line_uncorr;
        for (int beat = 0; beat < LINE_BEATS; beat++) begin
          returned_data[tag][beat] = rd_line[beat];
        end
        if ((line_status == LINE_GOOD || line_status == LINE_CORRECTED) && data_beats_reported) begin
          for (int beat = 0; beat < LINE_BEATS; beat++) begin
            if (rd_line[beat] !== requests[tag].data[beat]) begin
              fail($sformatf("tag %0d address %0d beat %0d: data %h, expected %h",
                             tag, requests[tag].addr, beat, rd_line[beat], requests[tag].data[beat]));
            end
          end
        end
        requests[tag].active = 1'b0;
      end
    end

    if (wack_valid) begin
      int tag;
      tag = int'(wack_tag);
      if (!requests[tag].active || !requests[tag].write) begin
        fail($sformatf("write acknowledge for tag %0d, which has no write waiting", tag));
      end else begin
        wack_results[tag] = int'(wack_ok);
        if (wack_ok) begin
          host_memory[requests[tag].addr] = requests[tag].data;
        end
        requests[tag].active = 1'b0;
      end
    end
  end

  bit flush_seen = 1'b0;

  always @(posedge clk_core) begin
    if (flush_busy) begin
      flush_seen = 1'b1;
    end
  end

  // Line starts that the link side numbers in step with a newer answer
  int step_starts [CHANNELS] = '{0, 0, 0, 0, 0};

  always @(posedge dut.clk_port) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (dut.port_rst_n && dut.beat_step[channel]) begin
        step_starts[channel]++;
      end
    end
  end

  // ==========================================================================
  // Core-side driver
  // ==========================================================================

  int next_tag = 0;

  task automatic core_cycles(input int count);
    repeat (count) begin
      @(posedge clk_core);
    end
    #0.1;
  endtask

  task automatic port_cycles(input int count);
    repeat (count) begin
      if (phy_rate) begin
        @(posedge clk_mem_slow);
      end else begin
        @(posedge clk_mem_fast);
      end
    end
    @(posedge clk_core);
    #0.1;
  endtask

  function automatic int take_tag();
    int tag;
    tag = next_tag;
    next_tag = (next_tag + 1) % 32;
    verdicts[tag] = -1;
    wack_results[tag] = -1;
    return tag;
  endfunction

  // Called 0.1 ns after a core edge; returns 0.1 ns after the edge that takes it
  task automatic request(input bit write, input int addr, input int tag);
    requests[tag].active = 1'b1;
    requests[tag].write  = write;
    requests[tag].addr   = addr;
    req_valid = 1'b1;
    req_write = write;
    req_addr  = PORT_ADDR_BITS'(addr);
    req_tag   = REQ_TAG_BITS'(tag);
    while (!req_ready) begin
      core_cycles(1);
    end
    core_cycles(1);
    req_valid = 1'b0;
  endtask

  task automatic write_line(input int addr, output int tag, input bit poisoned = 1'b0, input bit given = 1'b0,
                            input logic [LINE_BEATS-1:0][DATA_BITS-1:0] data = '0);
    tag = take_tag();
    for (int beat = 0; beat < LINE_BEATS; beat++) begin
      if (given) begin
        requests[tag].data[beat] = data[beat];
      end else begin
        requests[tag].data[beat] = {$urandom, $urandom, $urandom, $urandom};
      end
    end
    request(1'b1, addr, tag);
    for (int beat = 0; beat < LINE_BEATS; beat++) begin
      wr_valid  = 1'b1;
      wr_data   = requests[tag].data[beat];
      wr_poison = poisoned;
      while (!wr_ready) begin
        core_cycles(1);
      end
      core_cycles(1);
      wr_valid  = 1'b0;
      wr_poison = 1'b0;
      if ($urandom_range(3) == 0) begin
        core_cycles(1);
      end
    end
  endtask

  task automatic read_line(input int addr, output int tag);
    tag = take_tag();
    if (host_memory.exists(addr)) begin
      requests[tag].data = host_memory[addr];
    end else begin
      requests[tag].data = '0;
    end
    request(1'b0, addr, tag);
  endtask

  task automatic wait_idle(input string what);
    int limit;
    limit = 0;
    core_cycles(4);
    while (!link_idle && limit < 20000) begin
      core_cycles(1);
      limit++;
    end
    if (!link_idle) begin
      fail({"port never went idle after ", what});
    end
    core_cycles(4);
  endtask

  // Writes a line and repeats it until its acknowledge is good
  task automatic store(input int addr, input bit given = 1'b0, input logic [LINE_BEATS-1:0][DATA_BITS-1:0] data = '0);
    int tag;
    for (int attempt = 0; attempt < 3; attempt++) begin
      write_line(addr, tag, 1'b0, given, data);
      wait_idle("a write");
      if (wack_results[tag] == 1) begin
        return;
      end
    end
    fail($sformatf("write of address %0d never acknowledged as good", addr));
  endtask

  // Reads lines back to back and returns each one's verdict
  task automatic fetch(input int addrs [], output int results []);
    int tags [];
    tags = new[addrs.size()];
    results = new[addrs.size()];
    foreach (addrs[index]) begin
      read_line(addrs[index], tags[index]);
    end
    wait_idle("reads");
    foreach (tags[index]) begin
      results[index] = verdicts[tags[index]];
      if (results[index] < 0) begin
        fail($sformatf("read of address %0d got no verdict", addrs[index]));
      end
    end
  endtask

  // Reads a line again after each retry verdict, as the top does
  task automatic fetch_until_done(input int addr, output int result, output int retries);
    int results [];
    retries = 0;
    for (int attempt = 0; attempt < 4; attempt++) begin
      fetch('{addr}, results);
      result = results[0];
      if (result != int'(LINE_RETRY)) begin
        return;
      end
      retries++;
    end
  endtask

  task automatic expect_all(input int results [], input int allowed_mask, input string what);
    foreach (results[index]) begin
      if (results[index] < 0 || !allowed_mask[results[index]]) begin
        fail($sformatf("%s: read %0d has verdict %0d", what, index, results[index]));
      end
    end
  endtask

  task automatic write_mark(input int value);
    cfg_mark_write = 1'b1;
    cfg_mark = 3'(value);
    core_cycles(1);
    cfg_mark_write = 1'b0;
    core_cycles(2);
  endtask

  task automatic change_rate(input bit slow);
    int limit;
    rate_set = 1'b1;
    rate_value = slow;
    core_cycles(1);
    rate_set = 1'b0;
    limit = 0;
    while (rate_now != slow && limit < 1000) begin
      core_cycles(1);
      limit++;
    end
    if (rate_now != slow || mem_rate != slow) begin
      fail($sformatf("rate change to %0d never completed", slow));
    end
    core_cycles(20);
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  localparam int GOOD_ONLY     = 1 << LINE_GOOD;
  localparam int CLEAN         = (1 << LINE_GOOD) | (1 << LINE_CORRECTED);
  localparam int RETRY_ONLY    = 1 << LINE_RETRY;

  int addrs [] = '{3, 17, 100, 4095, 9, 12, 8000000, 33};

  task automatic store_all();
    foreach (addrs[index]) begin
      store(addrs[index]);
    end
  endtask

  task automatic test_basic();
    int results [];
    store_all();
    fetch(addrs, results);
    expect_all(results, GOOD_ONLY, "clean reads");
    fetch('{77, 78}, results);
    expect_all(results, GOOD_ONLY, "reads of lines never written");
    if (crc_events != 0) begin
      fail("CRC events on a clean link");
    end
  endtask

  task automatic test_skew();
    int results [];
    store_all();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      channel_skew[channel] = (channel * 3) % (SKEW_WINDOW + 1);
    end
    fetch(addrs, results);
    expect_all(results, GOOD_ONLY, "skew within the window");
    channel_skew = '{SKEW_WINDOW, 0, SKEW_WINDOW, 0, 0};
    fetch(addrs, results);
    expect_all(results, GOOD_ONLY, "skew at the window");
    if (crc_events != 0 || mark != MARK_NONE) begin
      fail("skew within the window counted as a failure");
    end
  endtask

  task automatic test_symbol();
    int results [];
    store_all();
    read_fault = FAULT_SYMBOL;
    fault_channel = 1;
    fetch('{addrs[0]}, results);
    expect_all(results, 1 << LINE_CORRECTED, "one symbol error in each codeword");
    read_fault = FAULT_DOUBLE;
    fault_channel = 0;
    fault_channel_2 = 3;
    fetch('{addrs[1]}, results);
    expect_all(results, 1 << LINE_UNCORR, "two symbol errors in one codeword");
    write_mark(2);
    read_fault = FAULT_SYMBOL;
    fault_channel = 4;
    fetch('{addrs[2]}, results);
    expect_all(results, 1 << LINE_CORRECTED, "a marked channel and one symbol error");
    write_mark(7);
    fetch(addrs, results);
    expect_all(results, GOOD_ONLY, "reads after the mark is cleared");
    if (crc_events != 0) begin
      fail("CRC events from symbol errors");
    end
  endtask

  task automatic test_crc();
    int results [];
    int result;
    int retries;
    store_all();
    read_fault = FAULT_CRC;
    fault_channel = 2;
    fetch_until_done(addrs[0], result, retries);
    if (retries != 1 || !CLEAN[result]) begin
      fail($sformatf("CRC failure: %0d retries, verdict %0d", retries, result));
    end
    if (mark != 3'd2 || crc_events != 1) begin
      fail($sformatf("CRC failure: mark %0d, %0d CRC events", mark, crc_events));
    end

    // A second channel fails while one is marked
    read_fault = FAULT_CRC;
    fault_channel = 0;
    fetch_until_done(addrs[1], result, retries);
    if (retries != 1 || !CLEAN[result] || mark != 3'd2) begin
      fail($sformatf("second CRC failure: %0d retries, verdict %0d, mark %0d", retries, result, mark));
    end

    // A failure on the marked channel needs no retry
    read_fault = FAULT_CRC;
    fault_channel = 2;
    fetch('{addrs[2]}, results);
    expect_all(results, CLEAN, "CRC failure on the marked channel");

    // Held marks stay clear
    write_mark(7);
    cfg_hold_mark = 1'b1;
    read_fault = FAULT_CRC;
    fault_channel = 4;
    fetch('{addrs[3]}, results);
    expect_all(results, RETRY_ONLY, "CRC failure with marking held");
    if (mark != MARK_NONE) begin
      fail("mark set while held");
    end
    cfg_hold_mark = 1'b0;
    fetch(addrs, results);
    expect_all(results, GOOD_ONLY, "reads after the mark is cleared");
  endtask

  task automatic test_dead();
    int results [];
    int result;
    int retries;
    store_all();
    dead_channels = 5'b01000;
    fetch_until_done(addrs[0], result, retries);
    if (retries != 1 || !CLEAN[result] || mark != 3'd3) begin
      fail($sformatf("dead channel: %0d retries, verdict %0d, mark %0d", retries, result, mark));
    end
    fetch(addrs, results);
    expect_all(results, CLEAN, "reads with the dead channel marked");

    // The channel comes back late beyond the window, then in step
    dead_channels = '0;
    channel_skew[3] = SKEW_WINDOW + 5;
    fetch(addrs, results);
    expect_all(results, CLEAN, "a late marked channel");
    channel_skew[3] = 0;
    write_mark(7);
    fetch(addrs, results);
    expect_all(results, GOOD_ONLY, "reads after realignment");

    // An unmarked channel late beyond the window
    channel_skew[1] = SKEW_WINDOW + 4;
    fetch_until_done(addrs[2], result, retries);
    if (retries != 1 || !CLEAN[result] || mark != 3'd1) begin
      fail($sformatf("late channel: %0d retries, verdict %0d, mark %0d", retries, result, mark));
    end
    channel_skew[1] = 0;
    write_mark(7);

    // A lost line start
    read_fault = FAULT_NO_START;
    fault_channel = 4;
    fetch_until_done(addrs[3], result, retries);
    if (retries != 1 || !CLEAN[result] || mark != 3'd4) begin
      fail($sformatf("lost start: %0d retries, verdict %0d, mark %0d", retries, result, mark));
    end
    write_mark(7);
    fetch(addrs, results);
    expect_all(results, GOOD_ONLY, "reads after the lost start");
  endtask

  // A channel more than a line late. Reads are spaced so that one is waiting
  // when the late line start of the one before arrives on its own.
  task automatic test_late_line();
    int results [];
    int result;
    int retries;
    int first_tag;
    int second_tag;
    int limit;
    store_all();
    answer_delay = 40;
    channel_skew[2] = LINE_BEATS + 8;
    fetch_until_done(addrs[0], result, retries);
    if (retries != 1 || !CLEAN[result] || mark != 3'd2) begin
      fail($sformatf("late line: %0d retries, verdict %0d, mark %0d", retries, result, mark));
    end

    for (int gap = 20; gap <= 100 && errors == 0; gap += 4) begin
      read_line(addrs[(gap / 4) % 8], first_tag);
      core_cycles(gap);
      read_line(addrs[(gap / 4 + 3) % 8], second_tag);
      wait_idle("spaced reads");
      expect_all('{verdicts[first_tag], verdicts[second_tag]}, CLEAN, $sformatf("reads %0d cycles apart", gap));
    end
    port_cycles(2 * LINE_BEATS);

    // The mark is cleared after a line has popped and before its late part
    // arrives, with reads waiting. The far end answers them after the late
    // part, with the channel in step again.
    answer_delay = 12;
    channel_skew[2] = 2 * LINE_BEATS + 8;
    read_line(addrs[1], first_tag);
    limit = 0;
    while (verdicts[first_tag] < 0 && limit < 2000) begin
      core_cycles(1);
      limit++;
    end
    expect_all('{verdicts[first_tag]}, CLEAN, "a read with the late channel marked");
    write_mark(7);
    answer_delay = 60;
    channel_skew[2] = 0;
    fetch(addrs, results);
    expect_all(results, GOOD_ONLY, "reads after the mark is cleared");
    answer_delay = 12;
  endtask

  task automatic test_write_fault();
    int results [];
    int tag;
    store_all();
    write_fault_channel = 1;
    write_line(addrs[0], tag);
    wait_idle("a failing write");
    if (wack_results[tag] != 0 || mark != 3'd1) begin
      fail($sformatf("write CRC failure: acknowledge %0d, mark %0d", wack_results[tag], mark));
    end
    store(addrs[0]);
    fetch(addrs, results);
    expect_all(results, CLEAN, "reads after a failed write");
    write_mark(7);
    fetch(addrs, results);
    expect_all(results, GOOD_ONLY, "reads after the mark is cleared");
  endtask

  // Poisoned lines are stored by the far end, whose CRC check they pass,
  // and every codeword of them reads uncorrectable under every mark until
  // a plain write
  task automatic test_poison();
    int marks [6] = '{7, 0, 1, 2, 3, 4};
    int tags [2];
    int results [];
    store_all();
    for (int line = 0; line < 2; line++) begin
      write_line(addrs[line], tags[line], 1'b1);
      wait_idle("a poisoned write");
      if (wack_results[tags[line]] != 1) begin
        fail($sformatf("poisoned write of address %0d: acknowledge %0d", addrs[line], wack_results[tags[line]]));
      end
      host_memory.delete(addrs[line]);
    end
    foreach (marks[m]) begin
      write_mark(marks[m]);
      for (int line = 0; line < 2; line++) begin
        read_line(addrs[line], tags[line]);
      end
      wait_idle("reads of poisoned lines");
      for (int line = 0; line < 2; line++) begin
        if (verdicts[tags[line]] != int'(LINE_UNCORR) || uncorr_beats[tags[line]] != LINE_BEATS) begin
          fail($sformatf("poisoned address %0d with mark %0d: verdict %0d, %0d codewords uncorrectable", addrs[line],
                         marks[m], verdicts[tags[line]], uncorr_beats[tags[line]]));
        end
      end
    end
    write_mark(MARK_NONE);
    store(addrs[0]);
    store(addrs[1]);
    fetch(addrs, results);
    expect_all(results, GOOD_ONLY, "reads after plain writes");
    if (crc_events != 0 || mark != MARK_NONE) begin
      fail("CRC events or a mark from poisoned lines");
    end
  endtask

  task automatic test_slow();
    int results [];
    int result;
    int retries;
    change_rate(1'b1);
    store_all();
    channel_skew = '{0, SKEW_WINDOW, SKEW_WINDOW / 2, 0, SKEW_WINDOW};
    fetch(addrs, results);
    expect_all(results, GOOD_ONLY, "slow rate with skew");
    read_fault = FAULT_SYMBOL;
    fault_channel = 3;
    fetch('{addrs[4]}, results);
    expect_all(results, 1 << LINE_CORRECTED, "slow rate, symbol errors");
    dead_channels = 5'b00001;
    fetch_until_done(addrs[5], result, retries);
    if (retries != 1 || !CLEAN[result] || mark != 3'd0) begin
      fail($sformatf("slow rate, dead channel: %0d retries, verdict %0d, mark %0d", retries, result, mark));
    end

    // A channel that comes back within the response limit of two or more
    // answers it skipped is taken for a late one, so it stays dead past that
    // limit
    port_cycles(LINK_RESPONSE_MAX);
    dead_channels = '0;
    channel_skew = '{0, 0, 0, 0, 0};
    write_mark(7);
    change_rate(1'b0);
    fetch(addrs, results);
    expect_all(results, GOOD_ONLY, "fast rate again");
  endtask

  // Core reset with reads and a write line on the link
  task automatic test_core_reset();
    int results [];
    int tag;
    int limit;
    int stored_before;
    store_all();
    for (int index = 0; index < 4; index++) begin
      read_line(addrs[index], tag);
    end
    fork
      write_line(addrs[5], tag);
    join_none
    limit = 0;
    while (tx_beat < 5 && limit < 5000) begin
      core_cycles(1);
      limit++;
    end
    stored_before = writes_stored;
    disable fork;
    req_valid = 1'b0;
    wr_valid  = 1'b0;
    rst_core_n = 1'b0;
    core_cycles(8);
    for (int index = 0; index < 32; index++) begin
      requests[index].active = 1'b0;
    end
    rst_core_n = 1'b1;
    next_tag = 16;

    // A request waits from the first cycle after the reset
    read_line(addrs[6], tag);
    if (!flush_seen) begin
      fail("no flush after a core reset with answers outstanding");
    end
    wait_idle("the core reset");
    if (verdicts[tag] != int'(LINE_GOOD)) begin
      fail($sformatf("first read after the core reset: verdict %0d", verdicts[tag]));
    end
    if (writes_stored != stored_before) begin
      fail("the far end stored a write line that a core reset cut");
    end
    fetch(addrs, results);
    expect_all(results, GOOD_ONLY, "reads after the core reset");
  endtask

  // Link reset with reads and writes in flight
  task automatic test_link_reset();
    int results [];
    int tag;
    int down_cycles;
    store_all();
    for (int index = 0; index < 4; index++) begin
      read_line(addrs[index], tag);
    end
    port_cycles(6);
    rst_mem_n = 1'b0;
    port_cycles(20);
    if (link_up || req_ready || wr_ready) begin
      fail("link reset: port still takes requests");
    end
    for (int index = 0; index < 32; index++) begin
      requests[index].active = 1'b0;
    end
    rst_mem_n = 1'b1;
    down_cycles = 0;
    while (!req_ready && down_cycles < 5000) begin
      core_cycles(1);
      down_cycles++;
    end
    if (down_cycles * 4 < LINK_QUIET_CYCLES * 5) begin
      fail($sformatf("link came up after %0d core cycles, within its quiet time", down_cycles));
    end

    // A request in the first cycle that the port takes one
    read_line(addrs[7], tag);
    wait_idle("the link reset");
    if (verdicts[tag] != int'(LINE_GOOD)) begin
      fail($sformatf("first read after the link reset: verdict %0d", verdicts[tag]));
    end
    store(addrs[1]);
    fetch(addrs, results);
    expect_all(results, GOOD_ONLY, "reads after the link reset");
  endtask

  // Acknowledges in consecutive port cycles, as many as the far end's
  // response limit leaves room for
  task automatic test_wack_burst();
    int burst_addrs [] = '{200, 201, 202, 203, 204, 205, 206, 207, 208, 209};
    int tags [];
    int results [];
    tags = new[burst_addrs.size()];
    wack_together = 1'b1;
    wack_hold = 175;
    foreach (burst_addrs[index]) begin
      write_line(burst_addrs[index], tags[index]);
    end
    wait_idle("acknowledges in consecutive cycles");
    wack_together = 1'b0;
    foreach (tags[index]) begin
      if (wack_results[tags[index]] != 1) begin
        fail($sformatf("write of address %0d: acknowledge %0d", burst_addrs[index], wack_results[tags[index]]));
      end
    end
    if (wack_run_longest < 6) begin
      fail($sformatf("at most %0d acknowledges in consecutive cycles", wack_run_longest));
    end
    fetch(burst_addrs, results);
    expect_all(results, GOOD_ONLY, "reads after acknowledges in consecutive cycles");
    $display("wack_burst: %0d acknowledges in consecutive port cycles", wack_run_longest);
  endtask

  // Channel 2 is marked for one late answer, and after its mark is cleared it
  // is more than a line late in every answer, so each of its line starts
  // reaches the pop after the other channels have started later lines. Reads
  // are spaced so that every first beat stays within the response limit.
  task automatic test_late_rejoin();
    int results [];
    int result;
    int retries;
    int tags [6];
    store_all();
    late_channel = 2;
    late_min = 40;
    late_max = 100;
    late_answers = 1;
    fetch_until_done(addrs[0], result, retries);
    if (retries != 1 || !CLEAN[result] || mark != 3'd2) begin
      fail($sformatf("late answer: %0d retries, verdict %0d, mark %0d", retries, result, mark));
    end
    fetch('{addrs[1], addrs[2], addrs[3]}, results);
    expect_all(results, CLEAN, "reads on time with channel 2 marked");
    write_mark(7);

    late_min = 60;
    late_max = 120;
    late_answers = 6;
    foreach (tags[index]) begin
      read_line(addrs[(index + 4) % 8], tags[index]);
      core_cycles($urandom_range(30, 20));
    end
    wait_idle("reads with channel 2 late");
    foreach (tags[index]) begin
      if (!CLEAN[verdicts[tags[index]]] || uncorr_beats[tags[index]] != 0) begin
        fail($sformatf("read %0d with channel 2 late: verdict %0d, %0d codewords uncorrectable", index,
                       verdicts[tags[index]], uncorr_beats[tags[index]]));
      end
    end
    if (mark != MARK_NONE) begin
      fail($sformatf("channel %0d marked while channel 2 was late", mark));
    end

    // The late beats drain, and channel 2 rejoins in step
    port_cycles(2 * LINK_RESPONSE_MAX);
    fetch(addrs, results);
    expect_all(results, GOOD_ONLY, "reads with channel 2 in step again");
    if (mark != MARK_NONE) begin
      fail($sformatf("channel %0d marked after channel 2 rejoined", mark));
    end
  endtask

  // Channel 2, out of step after its mark is cleared, is late by one answer
  // and one beat past the skew window in back-to-back answers, which start
  // 17 port cycles apart. Each of its starts comes one cycle after the
  // window of the next answer's leading start, while it owes that answer and
  // its own. The start belongs to its own, older answer and is dropped, so
  // every line decodes with channel 2 erased and none is read again. None of
  // its starts is numbered in step, so none joins a later answer on trial.
  task automatic test_late_one();
    int results [];
    int result;
    int retries;
    int tags [8];
    store_all();
    late_channel = 2;
    late_min = 40;
    late_max = 100;
    late_answers = 1;
    fetch_until_done(addrs[0], result, retries);
    if (retries != 1 || !CLEAN[result] || mark != 3'd2) begin
      fail($sformatf("late answer: %0d retries, verdict %0d, mark %0d", retries, result, mark));
    end
    write_mark(7);

    // Channel 2's late lines of the first step may still be arriving. Wait
    // for them, or they push its starts in the burst later than set here.
    while (phy_cycle < channel_free[2]) begin
      port_cycles(1);
    end

    late_min = LINE_BEATS + 1 + SKEW_WINDOW + 1;
    late_max = LINE_BEATS + 1 + SKEW_WINDOW + 1;
    late_answers = 8;
    answer_last = -1;
    answer_gap_longest = 0;
    step_starts = '{0, 0, 0, 0, 0};
    foreach (tags[index]) begin
      read_line(addrs[index], tags[index]);
    end
    wait_idle("reads with channel 2 a line late");
    if (step_starts[2] != 0) begin
      fail($sformatf("%0d starts of channel 2 numbered in step, one beat past the window", step_starts[2]));
    end
    if (answer_gap_longest != LINE_BEATS + 1) begin
      fail($sformatf("answers up to %0d port cycles apart, not back to back", answer_gap_longest));
    end
    foreach (tags[index]) begin
      if (verdicts[tags[index]] != int'(LINE_CORRECTED) || uncorr_beats[tags[index]] != 0) begin
        fail($sformatf("read %0d with channel 2 a line late: verdict %0d, %0d codewords uncorrectable", index,
                       verdicts[tags[index]], uncorr_beats[tags[index]]));
      end
    end
    if (mark != MARK_NONE) begin
      fail($sformatf("channel %0d marked while channel 2 was a line late", mark));
    end

    // Channel 2 rejoins in step
    port_cycles(2 * LINK_RESPONSE_MAX);
    fetch(addrs, results);
    expect_all(results, GOOD_ONLY, "reads with channel 2 in step again");
  endtask

  // A channel one line late in every answer is marked, and its mark is
  // cleared while it stays late. Two bursts of seven reads are then answered
  // back to back, so that each of its starts comes in the cycle of the next
  // answer's first beat. Its lines belong to older answers and are dropped:
  // every line decodes with the channel erased, and no other channel is
  // marked. Channels 0 and 4 take turns.
  task automatic test_late_burst();
    int results [];
    int result;
    int retries;
    int tags [7];
    int channels [2] = '{0, 4};
    store_all();
    foreach (channels[turn]) begin
      late_channel = channels[turn];
      late_min = LINE_BEATS;
      late_max = LINE_BEATS;
      late_answers = 1000;
      fetch_until_done(addrs[0], result, retries);
      if (retries != 1 || !CLEAN[result] || mark != 3'(late_channel)) begin
        fail($sformatf("channel %0d a line late: %0d retries, verdict %0d, mark %0d", late_channel, retries, result,
                       mark));
      end
      write_mark(7);

      // Bursts
      back_to_back = 1'b1;
      for (int burst = 0; burst < 2; burst++) begin
        answer_last = -1;
        answer_gap_longest = 0;
        step_starts = '{0, 0, 0, 0, 0};
        foreach (tags[index]) begin
          read_line(addrs[(index + burst) % 8], tags[index]);
        end
        wait_idle("a burst with a channel a line late");
        if (step_starts[late_channel] != tags.size() - 1) begin
          fail($sformatf("%0d starts of channel %0d numbered in step, not %0d", step_starts[late_channel],
                         late_channel, tags.size() - 1));
        end
        if (answer_gap_longest != LINE_BEATS) begin
          fail($sformatf("answers up to %0d port cycles apart, not back to back", answer_gap_longest));
        end
        foreach (tags[index]) begin
          if (verdicts[tags[index]] != int'(LINE_CORRECTED) || uncorr_beats[tags[index]] != 0) begin
            fail($sformatf("channel %0d a line late, burst %0d, read %0d: verdict %0d, %0d codewords uncorrectable",
                           late_channel, burst, index, verdicts[tags[index]], uncorr_beats[tags[index]]));
          end
        end
        if (mark != MARK_NONE && mark != 3'(late_channel)) begin
          fail($sformatf("channel %0d marked while channel %0d was a line late", mark, late_channel));
        end
        core_cycles(100);
      end
      back_to_back = 1'b0;
      $display("late_burst: channel %0d a line late, mark %0d after two bursts", late_channel, mark);

      // The channel rejoins in step
      late_answers = 0;
      port_cycles(2 * LINK_RESPONSE_MAX);
      write_mark(7);
      fetch(addrs, results);
      expect_all(results, GOOD_ONLY, "reads with the channel in step again");
    end
  endtask

  // Waits until channel 0 puts a line start on the receive pins
  task automatic wait_rx_start();
    int limit;
    limit = 0;
    do begin
      @(posedge clk_mem_fast);
      #0.2;
      limit++;
    end while (!(mem_rx_valid[0] && mem_rx_start[0]) && limit < 2000);
    if (limit >= 2000) begin
      fail("no line start on the receive pins");
    end
  endtask

  // MARK moves from 1 to 2 while a clean line arrives, either directly or
  // through 7 with the writes 7 core cycles apart. The last group has the
  // marked channels at the edge of the skew window.
  task automatic test_mark_move();
    int groups [3] = '{36, 26, 16};
    string names [3] = '{"direct", "through 7", "direct with skew"};
    int tag;
    int misses;
    store_all();
    foreach (groups[group]) begin
      misses = 0;
      if (group == 2) begin
        channel_skew = '{0, SKEW_WINDOW, SKEW_WINDOW, 0, 0};
      end
      for (int line = 0; line < groups[group]; line++) begin
        write_mark(1);
        read_line(addrs[line % 8], tag);
        wait_rx_start();
        if (group == 1) begin
          repeat ($urandom_range(6, 1)) @(posedge clk_mem_fast);
          core_cycles(1);
          write_mark(7);
          core_cycles(4);
        end else begin
          repeat ($urandom_range(14, 1)) @(posedge clk_mem_fast);
          core_cycles(1);
        end
        write_mark(2);
        wait_idle("a read with the mark moving");
        if (!CLEAN[verdicts[tag]] || uncorr_beats[tag] != 0) begin
          misses++;
        end
      end
      $display("mark_move: %s, %0d of %0d lines not clean", names[group], misses, groups[group]);
      if (misses != 0) begin
        fail($sformatf("mark moved %s: %0d of %0d lines not clean", names[group], misses, groups[group]));
      end
    end
    channel_skew = '{0, 0, 0, 0, 0};
    if (crc_events != 0) begin
      fail($sformatf("%0d CRC events on a clean link", crc_events));
    end
  endtask

  // The channel arrives beyond the window, which marks it and takes it out
  // of step, and its skew then returns to zero with the mark still set. Only
  // a channel in step is retried and marked, so this also shows that it was.
  task automatic take_out_of_step(input int channel, input int addr);
    int result;
    int retries;
    channel_skew[channel] = SKEW_WINDOW + 4;
    fetch_until_done(addr, result, retries);
    if (retries != 1 || !CLEAN[result] || mark != 3'(channel)) begin
      fail($sformatf("channel %0d beyond the window, so in step before: %0d retries, verdict %0d, mark %0d", channel,
                     retries, result, mark));
    end
    channel_skew[channel] = 0;
  endtask

  task automatic expect_rejoin(input int tag, input string what);
    if (verdicts[tag] != int'(LINE_GOOD) || uncorr_beats[tag] != 0 || mark != MARK_NONE) begin
      fail($sformatf("%s: verdict %0d, %0d codewords uncorrectable, mark %0d", what, verdicts[tag], uncorr_beats[tag],
                     mark));
    end
  endtask

  // Each channel rejoins with its line start one beat behind the channels
  // that began the answer, while the next channel is still two beats out.
  // The start waits for the pop and must not be dropped as stale.
  task automatic test_rejoin_skew();
    int results [];
    int tag;
    store_all();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      take_out_of_step(channel, addrs[channel]);
      channel_skew[channel] = 1;
      channel_skew[(channel + 1) % CHANNELS] = SKEW_WINDOW;
      write_mark(7);
      read_line(addrs[channel + 1], tag);
      wait_idle("a read with a channel rejoining");
      expect_rejoin(tag, $sformatf("channel %0d rejoining one beat behind", channel));
      channel_skew = '{0, 0, 0, 0, 0};
    end
    fetch(addrs, results);
    expect_all(results, GOOD_ONLY, "reads after the channels rejoined");
  endtask

  // Each channel rejoins six times, three answers apart, so that every bit
  // of the answer number is seen both low and high at a rejoin
  task automatic test_rejoin_number();
    int results [];
    int tag;
    store_all();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int round = 0; round < 6; round++) begin
        take_out_of_step(channel, addrs[round]);
        write_mark(7);
        read_line(addrs[round + 1], tag);
        wait_idle("a read with a channel rejoining");
        expect_rejoin(tag, $sformatf("channel %0d rejoining, round %0d", channel, round));
      end
      take_out_of_step(channel, addrs[7]);
      write_mark(7);
    end
    fetch(addrs, results);
    expect_all(results, GOOD_ONLY, "reads after the channels rejoined");
  endtask

  // A three-cycle link reset 0.3 ns after the mux select has moved to the
  // slow clock. The select must stay there until the slow enable is up, and
  // the port must come back at the fast rate with its traffic intact.
  task automatic test_switch_reset();
    int results [];
    int limit;
    realtime reset_at;
    realtime select_back;
    store_all();
    rate_set = 1'b1;
    rate_value = 1'b1;
    core_cycles(1);
    rate_set = 1'b0;
    wait (dut.u_port_clock_mux.select_slow === 1'b1);
    #0.3;
    if (dut.u_port_clock_mux.u_slow_gate.B !== 1'b0) begin
      fail("slow enable already up when the link reset came");
    end
    rst_mem_n = 1'b0;
    reset_at = $realtime;

    // Select held through the switch
    fork
      begin
        wait (dut.u_port_clock_mux.select_slow === 1'b0);
        select_back = $realtime - reset_at;
        if (dut.u_port_clock_mux.u_slow_gate.B !== 1'b1 || dut.u_port_clock_mux.u_fast_gate.B !== 1'b0) begin
          fail($sformatf("mux select left the slow clock %0.3f ns into the reset, before the switch had finished",
                         select_back));
        end
      end
    join_none
    core_cycles(3);
    rst_mem_n = 1'b1;
    limit = 0;
    while (!req_ready && limit < 5000) begin
      core_cycles(1);
      limit++;
    end
    $display("switch_reset: select back to fast %0.3f ns after the reset, port ready %0d core cycles after release",
             select_back, limit);
    if (rate_now || mem_rate) begin
      fail($sformatf("port back at rate %0d, mem_rate %0d, after a reset in mid-switch", rate_now, mem_rate));
    end
    fetch(addrs, results);
    expect_all(results, GOOD_ONLY, "reads after a link reset in mid-switch");
  endtask

  // ==========================================================================
  // Skipped answers
  // ==========================================================================

  // Repeats of a read after a retry verdict, the register's reset value
  localparam int RETRY_LIMIT = 2;

  typedef struct {
    int addr;
    int phase;
    int reads;
    int result;
    int uncorr;
  } streamed_t;

  // stream_phase is set by the test and kept with each line at its first read
  streamed_t streamed [$];
  bit        stream_stop = 1'b0;
  int        stream_phase = 0;

  // Reads a line as the top does, again after each retry verdict. A line
  // whose RETRY_LIMIT repeats have all failed counts as uncorrectable.
  task automatic read_as_top(input int addr, output int result, output int reads, output int uncorr);
    int tag;
    int limit;
    reads = 0;
    do begin
      read_line(addr, tag);
      reads++;
      limit = 0;
      while (verdicts[tag] < 0 && limit < 2000) begin
        core_cycles(1);
        limit++;
      end
      result = verdicts[tag];
    end while (result == int'(LINE_RETRY) && reads <= RETRY_LIMIT);
    if (result < 0) begin
      fail($sformatf("read of address %0d got no verdict", addr));
    end else if (result == int'(LINE_RETRY)) begin
      result = int'(LINE_UNCORR);
    end
    uncorr = uncorr_beats[tag];
  endtask

  // Issues reads gap_min to gap_max core cycles apart until stream_stop is
  // set, each line read again after a retry verdict as in read_as_top. A
  // repeat goes ahead of the next new line. A nonzero window caps the reads
  // without a verdict, and a nonzero count the new lines.
  task automatic read_stream(input int gap_min, input int gap_max, input int window = 0, input int count = 0);
    int        waiting [$];
    int        tags [$];
    int        repeats [$];
    int        line;
    int        tag;
    int        drain;
    bit        more;
    streamed_t entry;
    streamed.delete();
    drain = 0;
    while ((!stream_stop && (count == 0 || streamed.size() < count)) || waiting.size() != 0 || repeats.size() != 0) begin
      // Verdicts
      for (int index = 0; index < waiting.size(); index++) begin
        line = waiting[index];
        tag  = tags[index];
        if (verdicts[tag] >= 0) begin
          streamed[line].result = verdicts[tag];
          streamed[line].uncorr = uncorr_beats[tag];
          if (verdicts[tag] == int'(LINE_RETRY)) begin
            if (streamed[line].reads <= RETRY_LIMIT) begin
              repeats.push_back(line);
            end else begin
              streamed[line].result = int'(LINE_UNCORR);
            end
          end
          waiting.delete(index);
          tags.delete(index);
          index--;
        end
      end

      // Next read
      more = !stream_stop && (count == 0 || streamed.size() < count);
      if (window != 0 && waiting.size() >= window) begin
        core_cycles(1);
        drain++;
        if (drain > 20000) begin
          fail($sformatf("%0d reads of the stream got no verdict", waiting.size()));
          return;
        end
        continue;
      end
      if (repeats.size() != 0) begin
        line = repeats.pop_front();
      end else if (more) begin
        entry.addr   = addrs[streamed.size() % addrs.size()];
        entry.phase  = stream_phase;
        entry.reads  = 0;
        entry.result = -1;
        entry.uncorr = 0;
        streamed.push_back(entry);
        line = streamed.size() - 1;
      end else begin
        core_cycles(1);
        drain++;
        if (drain > 20000) begin
          fail($sformatf("%0d reads of the stream got no verdict", waiting.size()));
          return;
        end
        continue;
      end
      read_line(streamed[line].addr, tag);
      streamed[line].reads++;
      waiting.push_back(line);
      tags.push_back(tag);
      core_cycles($urandom_range(gap_max, gap_min));
    end
  endtask

  task automatic wait_mark(input int channel, input string what);
    int limit;
    limit = 0;
    while (mark != 3'(channel) && limit < 5000) begin
      core_cycles(1);
      limit++;
    end
    if (mark != 3'(channel)) begin
      fail($sformatf("channel %0d not marked after %s: mark %0d", channel, what, mark));
    end
  endtask

  // Channel 3 sends nothing in one answer, or in skips answers, under steady
  // reads, which keep the link busy within every response limit. It is marked and the line read
  // again, software clears the mark, and 3.4 us later a frame of channel 0
  // fails CRC. Every line must come back clean, each with at most the one
  // repeat that its marking needs. Lines read from 500 ns after the mark is
  // cleared until 200 ns before the CRC failure have channel 3 in step again
  // and come back good.
  task automatic test_skip_steady(int skips = 1);
    int results [];
    int retried;
    int uncorrectable;
    int read_often;
    int not_good;
    int first_bad;
    store_all();
    stream_stop = 1'b0;
    stream_phase = 0;
    answer_last = -1;
    answer_gap_longest = 0;
    fork
      read_stream(20, 120);
      begin
        core_cycles(1000);
        skip_channel = 3;
        skip_answers = skips;
        wait_mark(3, "its skipped answer");
        core_cycles(1000);
        write_mark(7);
        core_cycles(500);
        stream_phase = 1;
        core_cycles(2700);
        stream_phase = 2;
        core_cycles(200);
        read_fault = FAULT_CRC;
        fault_channel = 0;
        wait_mark(0, "its CRC failure");
        core_cycles(3000);
        stream_stop = 1'b1;
      end
    join
    wait_idle("the read stream");

    // Lines of the stream
    retried = 0;
    uncorrectable = 0;
    read_often = 0;
    not_good = 0;
    first_bad = -1;
    foreach (streamed[line]) begin
      if (streamed[line].reads > 1) begin
        retried++;
      end
      if (streamed[line].reads > 2) begin
        read_often++;
      end
      if (streamed[line].phase == 1 && (streamed[line].result != int'(LINE_GOOD) || streamed[line].reads != 1)) begin
        not_good++;
      end
      if (!CLEAN[streamed[line].result] || streamed[line].uncorr != 0) begin
        uncorrectable++;
        if (first_bad < 0) begin
          first_bad = line;
        end
      end
    end
    $display("skip_steady: %0d lines, %0d read again, %0d returned uncorrectable, answers at most %0d port cycles apart",
             streamed.size(), retried, uncorrectable, answer_gap_longest);
    if (answer_gap_longest >= LINK_RESPONSE_MAX) begin
      fail($sformatf("answers %0d port cycles apart, so the link was quiet for a response limit", answer_gap_longest));
    end
    if (uncorrectable != 0) begin
      fail($sformatf("%0d of %0d clean lines returned uncorrectable, the first line %0d (address %0d, %0d reads, verdict %0d)",
                     uncorrectable, streamed.size(), first_bad, streamed[first_bad].addr, streamed[first_bad].reads,
                     streamed[first_bad].result));
    end
    if (read_often != 0) begin
      fail($sformatf("%0d lines read more than twice", read_often));
    end
    if (not_good != 0) begin
      fail($sformatf("%0d lines not good in one read with no mark, so channel 3 was not taken back", not_good));
    end
    if (mark != 3'd0) begin
      fail($sformatf("mark %0d after the CRC failure on channel 0", mark));
    end

    // The link goes quiet, and reads go on with channel 0 marked
    port_cycles(2 * LINK_RESPONSE_MAX);
    fetch(addrs, results);
    expect_all(results, CLEAN, "reads after the stream");
  endtask

  // Channel 0 sends nothing in one answer and is marked, and software then
  // moves the mark to channel 1. Clean lines are read one at a time, their
  // answers closer than a response limit. Lines read within the response
  // limit of the skipped answer may be read again, but no line comes back
  // uncorrectable, and later lines need no repeat.
  task automatic test_skip_marked();
    int results [];
    int result;
    int reads;
    int uncorr;
    int issued;
    int retried;
    int uncorrectable;
    int late_repeats;
    int first_bad;
    string first_text;
    store_all();
    skip_channel = 0;
    skip_answers = 1;
    read_as_top(addrs[0], result, reads, uncorr);
    if (reads > 2 || !CLEAN[result] || uncorr != 0 || mark != 3'd0) begin
      fail($sformatf("answer without channel 0: %0d reads, verdict %0d, %0d codewords uncorrectable, mark %0d", reads,
                     result, uncorr, mark));
    end
    write_mark(1);

    answer_gap_longest = 0;
    retried = 0;
    uncorrectable = 0;
    late_repeats = 0;
    first_bad = -1;
    for (int line = 0; line < 20; line++) begin
      issued = phy_cycle;
      read_as_top(addrs[(line + 1) % 8], result, reads, uncorr);
      if (reads > 1) begin
        retried++;
        if (issued >= skipped_at + 2 * LINK_RESPONSE_MAX) begin
          late_repeats++;
        end
      end
      if (!CLEAN[result] || uncorr != 0) begin
        uncorrectable++;
        if (first_bad < 0) begin
          first_bad = line;
          first_text = $sformatf("%0d reads, verdict %0d, %0d codewords uncorrectable, %0d port cycles after the skipped answer",
                                 reads, result, uncorr, issued - skipped_at);
        end
      end
      core_cycles($urandom_range(90, 0));
    end
    $display("skip_marked: 20 lines, %0d read again, %0d returned uncorrectable, answers at most %0d port cycles apart",
             retried, uncorrectable, answer_gap_longest);
    if (answer_gap_longest >= LINK_RESPONSE_MAX) begin
      fail($sformatf("answers %0d port cycles apart, so the link was quiet for a response limit", answer_gap_longest));
    end
    if (uncorrectable != 0) begin
      fail($sformatf("%0d of 20 clean lines returned uncorrectable, the first line %0d (%s)", uncorrectable, first_bad,
                     first_text));
    end
    if (late_repeats != 0) begin
      fail($sformatf("%0d lines read again although read two response limits after the skipped answer", late_repeats));
    end
    if (mark != 3'd1) begin
      fail($sformatf("mark %0d after it was written 1", mark));
    end

    port_cycles(2 * LINK_RESPONSE_MAX);
    fetch(addrs, results);
    expect_all(results, CLEAN, "reads after the link went quiet");
  endtask

  // One channel leads the others by 1 to SKEW_WINDOW beats in every answer,
  // sends nothing in the sixth of thirty answers and leads again from the
  // seventh on. Answers run back to back, and another channel is marked by
  // software. The sixth line misses two channels and is read again. Every
  // other line must come back good in one read, so the leading channel is
  // taken back at its first line start after the skip and its symbols are
  // used beside the erased marked channel. Channels 0 and 2 lead in turn.
  task automatic test_lead_skip();
    int    leading [2] = '{0, 2};
    int    marked [2] = '{4, 3};
    int    lines = 30;
    int    skipped = 5;
    int    base;
    int    gap;
    int    repeats;
    int    repeats_all;
    int    earlier;
    int    later;
    int    first_bad;
    int    results [];
    int    lead_first;
    int    lead_last;
    string round;
    if (SKEW_WINDOW == 0) begin
      fail("no skew window at this depth, so no channel can lead");
      return;
    end
    if (!$value$plusargs("lead_first=%d", lead_first)) lead_first = 1;
    if (!$value$plusargs("lead_last=%d", lead_last)) lead_last = SKEW_WINDOW;
    if (lead_first < 1 || lead_last > SKEW_WINDOW || lead_first > lead_last) begin
      fail($sformatf("leads %0d to %0d outside the skew window of %0d beats", lead_first, lead_last, SKEW_WINDOW));
      return;
    end
    store_all();
    answer_delay = 6;
    back_to_back = 1'b1;
    repeats_all = 0;
    foreach (leading[pair]) begin
      for (int lead = lead_first; lead <= lead_last; lead++) begin
        round = $sformatf("channel %0d leading by %0d, channel %0d marked", leading[pair], lead, marked[pair]);
        for (int channel = 0; channel < CHANNELS; channel++) begin
          channel_skew[channel] = channel == leading[pair] ? 0 : lead;
        end
        write_mark(marked[pair]);
        skip_channel = leading[pair];
        skip_answers = 0;
        answer_last = -1;
        answer_gap_longest = 0;
        response_longest = 0;
        stream_stop = 1'b0;
        stream_phase = 0;
        base = reads_answered;
        gap = -1;

        // Skip, and the gaps of the first thirty answers
        fork
          begin
            wait (reads_answered >= base + skipped);
            skip_answers = 1;
            wait (reads_answered >= base + lines);
            gap = answer_gap_longest;
          end
        join_none

        // Six reads without a verdict keep the far end's queue from running
        // dry, and every first beat well inside the response limit.
        read_stream(1, 1, 6, lines);
        disable fork;
        port_cycles(2 * LINK_RESPONSE_MAX);

        // Lines of the round
        repeats = 0;
        earlier = 0;
        later = 0;
        first_bad = -1;
        foreach (streamed[line]) begin
          repeats += streamed[line].reads - 1;
          if (line != skipped && (streamed[line].reads != 1 || streamed[line].result != int'(LINE_GOOD) ||
                                  streamed[line].uncorr != 0)) begin
            if (line < skipped) begin
              earlier++;
            end else begin
              later++;
              if (first_bad < 0) begin
                first_bad = line;
              end
            end
          end
        end
        repeats_all += repeats;
        $display("lead_skip: %s: %0d lines, %0d after the skip read again, %0d repeats, answers at most %0d port cycles apart, first beats at most %0d port cycles after their commands",
                 round, streamed.size(), later, repeats, gap, response_longest);
        if (gap != LINE_BEATS) begin
          fail($sformatf("%s: answers up to %0d port cycles apart, not back to back", round, gap));
        end
        if (response_longest >= LINK_RESPONSE_MAX) begin
          fail($sformatf("%s: a first beat %0d port cycles after its command, past the response limit", round,
                         response_longest));
        end
        if (earlier != 0) begin
          fail($sformatf("%s: %0d lines before the skip not good in one read", round, earlier));
        end
        if (streamed[skipped].reads != 2 || streamed[skipped].result != int'(LINE_GOOD) ||
            streamed[skipped].uncorr != 0) begin
          fail($sformatf("%s: line of the skipped answer read %0d times, verdict %0d, not good after one repeat", round,
                         streamed[skipped].reads, streamed[skipped].result));
        end
        if (later != 0) begin
          fail($sformatf("%s: %0d of %0d lines after the skip not good in one read, %0d repeats in the round, so channel %0d was not taken back (first line %0d of %0d, address %0d: %0d reads, verdict %0d)",
                         round, later, lines - skipped - 1, repeats, leading[pair], first_bad + 1, lines,
                         streamed[first_bad].addr, streamed[first_bad].reads, streamed[first_bad].result));
        end
        if (mark != 3'(marked[pair])) begin
          fail($sformatf("%s: mark %0d after the round", round, mark));
        end
      end
    end
    $display("lead_skip: %0d repeats in %0d rounds", repeats_all, 2 * SKEW_WINDOW);

    // Channels in step, no mark
    back_to_back = 1'b0;
    answer_delay = 12;
    channel_skew = '{0, 0, 0, 0, 0};
    write_mark(7);
    fetch(addrs, results);
    expect_all(results, GOOD_ONLY, "reads after the rounds");
  endtask

  // ==========================================================================
  // Channel late from the first answer of a run
  // ==========================================================================

  localparam int RUN_LINES     = 12;
  localparam int UNSEEN_LINES  = RUN_LINES + 1;
  localparam int ON_TIME_LINES = 4;

  typedef logic [7:0]                         symbol_t;
  typedef logic [CHECK_SYMBOLS-1:0][7:0]      checks_t;
  typedef logic [LINE_BEATS-1:0][DATA_BITS-1:0] host_line_t;

  host_line_t unseen_data [UNSEEN_LINES];
  int         unseen_addr [UNSEEN_LINES];

  // Check symbol k is the coefficient of x^k and data symbol d that of x^(9+d)
  function automatic checks_t check_symbols(input logic [DATA_BITS-1:0] data);
    checks_t remainder;
    symbol_t feedback;
    remainder = '0;
    for (int d = DATA_SYMBOLS - 1; d >= 0; d--) begin
      feedback = data[8*d +: 8] ^ remainder[CHECK_SYMBOLS-1];
      for (int k = CHECK_SYMBOLS - 1; k > 0; k--) begin
        remainder[k] = remainder[k-1] ^ raim_code_pkg::gf_mul(feedback, GEN_COEF[k]);
      end
      remainder[0] = raim_code_pkg::gf_mul(feedback, GEN_COEF[0]);
    end
    return remainder;
  endfunction

  function automatic symbol_t determinant(input symbol_t a [3], input symbol_t b [3], input symbol_t c [3]);
    return raim_code_pkg::gf_mul(a[0], raim_code_pkg::gf_mul(b[1], c[2]) ^ raim_code_pkg::gf_mul(b[2], c[1]))
         ^ raim_code_pkg::gf_mul(b[0], raim_code_pkg::gf_mul(a[1], c[2]) ^ raim_code_pkg::gf_mul(a[2], c[1]))
         ^ raim_code_pkg::gf_mul(c[0], raim_code_pkg::gf_mul(a[1], b[2]) ^ raim_code_pkg::gf_mul(a[2], b[1]));
  endfunction

  // Data symbols of channel data_channel whose check symbols on the other
  // three data channels are zero. Three equations in four unknowns, so the
  // solution is the vector of 3 x 3 minors (signs vanish in GF(2^8)).
  function automatic logic [DATA_BITS-1:0] pattern_with_channel_4(input int data_channel);
    logic [DATA_BITS-1:0] unit;
    logic [DATA_BITS-1:0] pattern;
    checks_t              checks;
    symbol_t              column [4][3];
    int                   row;
    for (int j = 0; j < 4; j++) begin
      unit = '0;
      unit[8*(4*data_channel + j) +: 8] = 8'h01;
      checks = check_symbols(unit);
      row = 0;
      for (int k = 0; k < 4; k++) begin
        if (k != data_channel) begin
          column[j][row] = checks[k];
          row++;
        end
      end
    end
    pattern = '0;
    pattern[8*(4*data_channel + 0) +: 8] = determinant(column[1], column[2], column[3]);
    pattern[8*(4*data_channel + 1) +: 8] = determinant(column[0], column[2], column[3]);
    pattern[8*(4*data_channel + 2) +: 8] = determinant(column[0], column[1], column[3]);
    pattern[8*(4*data_channel + 3) +: 8] = determinant(column[0], column[1], column[2]);
    return pattern;
  endfunction

  // Line k is one random line plus alpha^k times the pattern in every beat,
  // so any two lines differ only in data_channel and channel 4. The far end
  // must hold them so.
  task automatic store_unseen_lines(input int data_channel);
    logic [DATA_BITS-1:0] pattern;
    checks_t              checks;
    host_line_t           base;
    symbol_t              factor;
    bit                   differs;
    pattern = pattern_with_channel_4(data_channel);
    checks = check_symbols(pattern);
    for (int k = 0; k < 4; k++) begin
      if (k != data_channel && checks[k] != 8'h00) begin
        fail($sformatf("pattern %h has check symbol %0d of %h", pattern, k, checks[k]));
      end
    end
    if (pattern == '0) begin
      fail("no pattern confined to two channels");
    end
    for (int beat = 0; beat < LINE_BEATS; beat++) begin
      base[beat] = {$urandom, $urandom, $urandom, $urandom};
    end
    factor = 8'h01;
    for (int line = 0; line < UNSEEN_LINES; line++) begin
      unseen_addr[line] = 5000 + 37 * line;
      for (int beat = 0; beat < LINE_BEATS; beat++) begin
        unseen_data[line][beat] = base[beat];
        for (int d = 0; d < DATA_SYMBOLS; d++) begin
          unseen_data[line][beat][8*d +: 8] ^= raim_code_pkg::gf_mul(factor, pattern[8*d +: 8]);
        end
      end
      factor = raim_code_pkg::gf_mul(factor, 8'h02);
      store(unseen_addr[line], 1'b1, unseen_data[line]);
    end

    for (int line = 1; line < UNSEEN_LINES; line++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        differs = 1'b0;
        for (int beat = 0; beat < LINE_BEATS; beat++) begin
          if (far_memory[unseen_addr[line]][beat][channel] !== far_memory[unseen_addr[0]][beat][channel]) begin
            differs = 1'b1;
          end
        end
        if (differs != (channel == data_channel || channel == CHANNELS - 1)) begin
          fail($sformatf("lines 0 and %0d %s on channel %0d at the far end", line, differs ? "differ" : "match",
                         channel));
        end
      end
    end
  endtask

  typedef struct {
    string part;
    int    line;
    int    attempt;
    int    tag;
    int    verdict;
    int    uncorr;
    int    mark;
  } probe_read_t;

  probe_read_t probe_reads [$];
  probe_read_t probe_repeats [$];

  task automatic probe_issue(input string part, input int line, input int attempt);
    probe_read_t entry;
    int          tag;
    read_line(unseen_addr[line], tag);
    entry.part    = part;
    entry.line    = line;
    entry.attempt = attempt;
    entry.tag     = tag;
    entry.verdict = -1;
    entry.uncorr  = 0;
    entry.mark    = -1;
    probe_reads.push_back(entry);
  endtask

  // Takes the verdicts that have come, and queues a repeat after a retry
  // verdict as the top does
  function automatic void probe_collect();
    probe_read_t entry;
    foreach (probe_reads[index]) begin
      if (probe_reads[index].verdict == -1 && verdicts[probe_reads[index].tag] >= 0) begin
        probe_reads[index].verdict = verdicts[probe_reads[index].tag];
        probe_reads[index].uncorr  = uncorr_beats[probe_reads[index].tag];
        probe_reads[index].mark    = int'(mark);
        if (probe_reads[index].verdict == int'(LINE_RETRY) && probe_reads[index].attempt < RETRY_LIMIT) begin
          entry = probe_reads[index];
          entry.attempt++;
          probe_repeats.push_back(entry);
        end
      end
    end
  endfunction

  function automatic bit probe_waiting();
    foreach (probe_reads[index]) begin
      if (probe_reads[index].verdict == -1) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Reads still without a verdict are given up
  function automatic void probe_give_up();
    foreach (probe_reads[index]) begin
      if (probe_reads[index].verdict == -1) begin
        probe_reads[index].verdict = -2;
      end
    end
  endfunction

  function automatic int data_line_of(input int tag);
    foreach (unseen_data[line]) begin
      if (returned_data[tag] === unseen_data[line]) begin
        return line;
      end
    end
    return -1;
  endfunction

  // A channel one line late from the first answer of a run of back-to-back
  // answers, never late before, looks at the pins like a channel that
  // skipped that answer. After the run it sends one more line, of the run's
  // last answer, while the extra read waits. Its answer begins gap port
  // cycles after that line. The link then goes quiet, and lines are read
  // one at a time with the channel on time. A round in step first clears
  // the mark and reads two lines, so that every channel is aligned. Without
  // that, a channel that the port marked in the round before is out of step
  // once the mark is written.
  task automatic late_unseen_round(input int late, input int marked, input int gap, input bit in_step,
                                   output int wrong_data, output int lost);
    string round;
    string verdict_text;
    string data_text;
    int    answered_before;
    int    issued;
    int    issued_at_end;
    int    next_line;
    int    waited;
    int    extra_start;
    int    extra_gap;
    int    run_gap;
    int    last_lag;
    int    data_line;
    int    count [4];
    int    repeats;
    bit    extra_issued;
    int    results [];
    probe_read_t entry;
    round = $sformatf("depth %0d, channel %0d late, %s, %s, extra line %0d cycles ahead", ALIGN_DEPTH, late,
                      marked < CHANNELS ? $sformatf("channel %0d marked", marked) : "no mark",
                      in_step ? "channels in step" : "port's mark cleared", gap);
    probe_reads.delete();
    probe_repeats.delete();

    // Quiet link, channels on time
    back_to_back = 1'b0;
    answer_delay = 12;
    late_answers = 0;
    answer_hold_until = 0;
    channel_skew = '{0, 0, 0, 0, 0};
    if (in_step) begin
      write_mark(MARK_NONE);
      port_cycles(2 * LINK_RESPONSE_MAX);
      for (int line = 0; line < 2; line++) begin
        fetch('{unseen_addr[line]}, results);
        if (results[0] != int'(LINE_GOOD) || mark != MARK_NONE) begin
          fail($sformatf("%s: input not as meant: read before the run has verdict %0d, mark %0d", round, results[0],
                         mark));
        end
      end
    end
    write_mark(marked);
    port_cycles(2 * LINK_RESPONSE_MAX);
    $display("late_unseen: %s: late_seen %b, aligned %b, mark %0d before the run", round,
             dut.u_link_receive.late_seen, dut.u_pop_control.aligned, mark);

    // Run
    back_to_back = 1'b1;
    answer_delay = 6;
    late_channel = late;
    late_min = LINE_BEATS;
    late_max = LINE_BEATS;
    late_answers = 1;
    answer_last = -1;
    answer_gap_longest = 0;
    response_longest = 0;
    answered_before = reads_answered;
    issued = 0;
    issued_at_end = -1;
    next_line = 0;
    extra_issued = 1'b0;
    extra_start = -1;
    extra_gap = -1;
    run_gap = -1;
    last_lag = -1;
    waited = 0;
    while (!extra_issued || probe_waiting() || probe_repeats.size() != 0) begin
      probe_collect();
      if (extra_issued && extra_gap < 0 && reads_answered - answered_before > issued_at_end) begin
        extra_gap = answer_last - extra_start;
      end
      if (!extra_issued && next_line == RUN_LINES && probe_repeats.size() == 0 &&
          reads_answered - answered_before == issued) begin
        // The far end has begun the answer of every read issued
        run_gap = answer_gap_longest;
        extra_start = channel_free[late] - LINE_BEATS;
        last_lag = extra_start - answer_last;
        answer_hold_until = extra_start + gap;
        issued_at_end = issued;
        probe_issue("extra", RUN_LINES, 0);
        issued++;
        extra_issued = 1'b1;
      end else if (probe_repeats.size() != 0) begin
        entry = probe_repeats.pop_front();
        probe_issue(entry.part, entry.line, entry.attempt);
        issued++;
      end else if (next_line < RUN_LINES) begin
        probe_issue("run", next_line, 0);
        next_line++;
        issued++;
      end else begin
        core_cycles(1);
        waited++;
        if (waited > 8000) begin
          probe_give_up();
          break;
        end
      end
    end
    late_answers = 0;
    back_to_back = 1'b0;
    answer_delay = 12;
    answer_hold_until = 0;
    port_cycles(2 * LINK_RESPONSE_MAX);

    // Lines one at a time
    for (int line = 0; line < ON_TIME_LINES; line++) begin
      probe_issue("on time", line, 0);
      waited = 0;
      while (probe_waiting() || probe_repeats.size() != 0) begin
        probe_collect();
        if (probe_repeats.size() != 0) begin
          entry = probe_repeats.pop_front();
          probe_issue(entry.part, entry.line, entry.attempt);
        end else begin
          core_cycles(1);
          waited++;
          if (waited > 4000) begin
            probe_give_up();
          end
        end
      end
    end
    wait_idle("reads on time");

    // Reads
    count = '{0, 0, 0, 0};
    repeats = 0;
    wrong_data = 0;
    lost = 0;
    foreach (probe_reads[index]) begin
      entry = probe_reads[index];
      data_line = entry.verdict >= 0 ? data_line_of(entry.tag) : -1;
      case (entry.verdict)
        int'(LINE_GOOD):      verdict_text = "good";
        int'(LINE_CORRECTED): verdict_text = "corrected";
        int'(LINE_UNCORR):    verdict_text = "uncorrectable";
        int'(LINE_RETRY):     verdict_text = entry.attempt < RETRY_LIMIT ? "retry" : "retry, limit used up";
        default:              verdict_text = "no verdict";
      endcase
      if (entry.verdict < 0) begin
        data_text = "no data";
      end else if (data_line == entry.line) begin
        data_text = "own data";
      end else if (data_line >= 0) begin
        data_text = $sformatf("data of line %0d", data_line);
      end else begin
        data_text = "data of no line";
      end
      $display("late_unseen: %s: read %0d, %s line %0d, repeat %0d: %s, %s, %0d codewords uncorrectable, mark %0d",
               round, index, entry.part, entry.line, entry.attempt, verdict_text, data_text, entry.uncorr, entry.mark);
      repeats += int'(entry.attempt != 0);
      if (entry.verdict >= 0) begin
        count[entry.verdict]++;
      end else begin
        lost++;
        fail($sformatf("%s: read %0d (%s line %0d, repeat %0d) got no verdict", round, index, entry.part, entry.line,
                       entry.attempt));
      end
      if ((entry.verdict == int'(LINE_GOOD) || entry.verdict == int'(LINE_CORRECTED)) && data_line != entry.line) begin
        wrong_data++;
        fail($sformatf("%s: read %0d (%s line %0d, repeat %0d) returned %s with %s", round, index, entry.part,
                       entry.line, entry.attempt, verdict_text, data_text));
      end
    end
    $display("late_unseen: %s: %0d reads, %0d repeats, %0d good, %0d corrected, %0d uncorrectable, %0d retry, %0d without a verdict, %0d good or corrected with another line's data",
             round, probe_reads.size(), repeats, count[LINE_GOOD], count[LINE_CORRECTED], count[LINE_UNCORR],
             count[LINE_RETRY], lost, wrong_data);
    $display("late_unseen: %s: answers up to %0d port cycles apart in the run, channel %0d %0d cycles behind in its last answer, extra read answered %0d cycles after the extra line, first beats at most %0d cycles after their commands, mark %0d at the end",
             round, run_gap, late, last_lag, extra_gap, response_longest, mark);

    // The input must be the one described
    if (run_gap != LINE_BEATS || last_lag != LINE_BEATS || extra_gap != gap) begin
      fail($sformatf("%s: input not as meant: answers %0d apart, channel %0d %0d behind at the end, extra answer %0d after the extra line",
                     round, run_gap, late, last_lag, extra_gap));
    end
    if (response_longest >= LINK_RESPONSE_MAX) begin
      fail($sformatf("%s: a first beat %0d port cycles after its command, past the response limit", round,
                     response_longest));
    end
  endtask

  // Channel 1 is one line late from the first of twelve back-to-back
  // answers, after a quiet link, with no mark and with channel 4 marked by
  // software. Lines differ only in channels 1 and 4. Every read must return,
  // and a read that returns good or corrected must carry its own line. Other
  // verdicts, repeats and marks are only recorded. The second round follows
  // the first without the reads in step, so that channel 1 starts it out of
  // step, its mark from the first round cleared.
  task automatic test_late_unseen();
    int marks [$];
    int gaps [$];
    bit in_step [$];
    int wrong_data;
    int lost;
    int wrong_all;
    int lost_all;
    data_beats_reported = 1'b0;
    store_unseen_lines(1);
    marks   = '{MARK_NONE, MARK_NONE, MARK_NONE, 4, 4};
    gaps    = '{1, LINE_BEATS, LINE_BEATS, 1, LINE_BEATS};
    in_step = '{1'b1, 1'b0, 1'b1, 1'b1, 1'b1};
    if (SKEW_WINDOW > 0) begin
      marks.insert(2, MARK_NONE);
      gaps.insert(2, SKEW_WINDOW + 1);
      in_step.insert(2, 1'b1);
      marks.insert(5, 4);
      gaps.insert(5, SKEW_WINDOW + 1);
      in_step.insert(5, 1'b1);
    end
    wrong_all = 0;
    lost_all = 0;
    foreach (marks[round]) begin
      late_unseen_round(1, marks[round], gaps[round], in_step[round], wrong_data, lost);
      wrong_all += wrong_data;
      lost_all += lost;
    end
    $display("late_unseen: depth %0d: %0d rounds, %0d reads good or corrected with another line's data, %0d without a verdict",
             ALIGN_DEPTH, marks.size(), wrong_all, lost_all);
    data_beats_reported = 1'b1;
  endtask

  // ==========================================================================
  // Realigning channels framing a pop
  // ==========================================================================

  // All channels but one arrive beyond the window in one answer and leave
  // step, and software moves the mark to the one still in step. That channel
  // then sends nothing in the next answer. The others began that answer on
  // the link, so they frame its pop without a channel in step, and the line
  // comes back in one read with only the marked channel erased. Each channel
  // takes its turn as the one in step.
  // The late lines are one beat short, so that the next line start of each
  // late channel moves to another entry of its alignment buffer each round.
  task automatic test_rejoin_leading();
    int results [];
    int tag;
    store_all();
    for (int kept = 0; kept < CHANNELS; kept++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        channel_skew[channel] = channel == kept ? 0 : SKEW_WINDOW + 4;
      end
      short_channels = ~(CHANNELS'(1) << kept);
      short_beats = LINE_BEATS - 1;
      fetch('{addrs[kept]}, results);
      expect_all(results, RETRY_ONLY, $sformatf("all channels but %0d beyond the window", kept));
      channel_skew = '{0, 0, 0, 0, 0};
      write_mark(kept);

      skip_channel = kept;
      skip_answers = 1;
      read_line(addrs[kept + 1], tag);
      wait_idle("a read without beats on the only channel in step");
      if (!CLEAN[verdicts[tag]] || uncorr_beats[tag] != 0 || mark != 3'(kept)) begin
        fail($sformatf("no beats on channel %0d, the only one in step: verdict %0d, %0d codewords uncorrectable, mark %0d",
                       kept, verdicts[tag], uncorr_beats[tag], mark));
      end

      write_mark(7);
      fetch(addrs, results);
      expect_all(results, GOOD_ONLY, $sformatf("reads after channel %0d skipped an answer alone in step", kept));
    end
  endtask

  // ==========================================================================
  // Channel silent past the response limit
  // ==========================================================================

  // One channel sends nothing while reads keep line starts coming on the
  // others, for more than the response limit, so its debts clear. Its first
  // line start back comes one beat past the skew window, and later ones in
  // step. That start belongs to the newest answer, so once software clears
  // the mark every line comes back good. Each channel takes its turn.
  task automatic test_lost_return();
    int results [];
    int result;
    int retries;
    int silent_from;
    store_all();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      answer_last = -1;
      answer_gap_longest = 0;
      dead_channels = CHANNELS'(1) << channel;
      silent_from = phy_cycle;
      fetch_until_done(addrs[0], result, retries);
      if (retries != 1 || !CLEAN[result] || mark != 3'(channel)) begin
        fail($sformatf("channel %0d dead: %0d retries, verdict %0d, mark %0d", channel, retries, result, mark));
      end
      while (phy_cycle - silent_from <= LINK_RESPONSE_MAX + LINE_BEATS) begin
        fetch(addrs, results);
        expect_all(results, CLEAN, $sformatf("reads with channel %0d dead and marked", channel));
      end

      // Back one beat past the window, then in step
      dead_channels = '0;
      channel_skew[channel] = SKEW_WINDOW + 1;
      fetch('{addrs[1]}, results);
      expect_all(results, CLEAN, $sformatf("channel %0d back one beat past the window", channel));
      channel_skew[channel] = 0;
      write_mark(7);
      fetch(addrs, results);
      expect_all(results, GOOD_ONLY, $sformatf("channel %0d back after %0d port cycles of silence", channel,
                                               LINK_RESPONSE_MAX));
      if (answer_gap_longest >= LINK_RESPONSE_MAX) begin
        fail($sformatf("answers %0d port cycles apart, so the link was quiet for a response limit",
                       answer_gap_longest));
      end
    end
  endtask

  // ==========================================================================
  // Late line on a quiet link
  // ==========================================================================

  // Channel 2 is marked, and in the next answer it starts 100 to 160 port
  // cycles late, within the response limit, while no other line starts.
  // Software clears the mark and a read waits, answered after that start.
  // The start pays the answer that channel 2 owes and is dropped, so the
  // waiting read and all later ones come back good.
  task automatic test_late_quiet();
    int results [];
    int result;
    int retries;
    int tag;
    int limit;
    int lates [4] = '{100, 120, 140, 160};
    store_all();
    foreach (lates[turn]) begin
      answer_delay = 40;
      channel_skew[2] = LINE_BEATS + 8;
      fetch_until_done(addrs[0], result, retries);
      if (retries != 1 || !CLEAN[result] || mark != 3'd2) begin
        fail($sformatf("channel 2 past the window: %0d retries, verdict %0d, mark %0d", retries, result, mark));
      end
      port_cycles(2 * LINE_BEATS);

      // Late answer, its verdict before channel 2 starts
      answer_delay = 12;
      channel_skew[2] = lates[turn];
      read_line(addrs[1], tag);
      limit = 0;
      while (verdicts[tag] < 0 && limit < 2000) begin
        core_cycles(1);
        limit++;
      end
      if (!CLEAN[verdicts[tag]] || uncorr_beats[tag] != 0) begin
        fail($sformatf("channel 2 marked and %0d port cycles late: verdict %0d, %0d codewords uncorrectable",
                       lates[turn], verdicts[tag], uncorr_beats[tag]));
      end

      // Read waiting across the quiet link
      write_mark(7);
      answer_delay = lates[turn] + 20;
      channel_skew[2] = 0;
      fetch('{addrs[2]}, results);
      expect_all(results, GOOD_ONLY, $sformatf("read waiting while channel 2 starts %0d port cycles late",
                                               lates[turn]));
      answer_delay = 12;
      fetch(addrs, results);
      expect_all(results, GOOD_ONLY, $sformatf("reads after channel 2 started %0d port cycles late", lates[turn]));
      if (mark != MARK_NONE) begin
        fail($sformatf("channel %0d marked after channel 2 started %0d port cycles late", mark, lates[turn]));
      end
      if (response_longest >= LINK_RESPONSE_MAX) begin
        fail($sformatf("far end answered %0d port cycles after a command, past the response limit",
                       response_longest));
      end
      $display("late_quiet: channel 2 %0d port cycles late, longest response %0d", lates[turn], response_longest);
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test)) begin
      test = "basic";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    rst_core_n     = 1'b0;
    rst_mem_n      = 1'b0;
    scan_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    mem_rx_data    = '0;
    mem_rx_valid   = '0;
    mem_rx_start   = '0;
    mem_cmd_ready  = 1'b0;
    mem_wack_valid = 1'b0;
    mem_wack_ok    = '0;
    req_valid      = 1'b0;
    req_write      = 1'b0;
    req_addr       = '0;
    req_tag        = '0;
    wr_valid       = 1'b0;
    wr_data        = '0;
    wr_poison      = 1'b0;
    cfg_mark_write = 1'b0;
    cfg_mark       = 3'd7;
    cfg_hold_mark  = 1'b0;
    rate_set       = 1'b0;
    rate_value     = 1'b0;

    core_cycles(40);
    rst_core_n = 1'b1;
    rst_mem_n  = 1'b1;
    while (!req_ready) begin
      core_cycles(1);
    end
    if (mark != MARK_NONE || !link_up || flush_busy || rate_now) begin
      fail("state after reset");
    end
    reset_done = 1'b1;

    case (test)
      "basic":         test_basic();
      "skew":          test_skew();
      "symbol":        test_symbol();
      "crc":           test_crc();
      "dead":          test_dead();
      "late_line":     test_late_line();
      "write_fault":   test_write_fault();
      "slow":          test_slow();
      "core_reset":    test_core_reset();
      "link_reset":    test_link_reset();
      "poison":        test_poison();
      "wack_burst":    test_wack_burst();
      "late_rejoin":   test_late_rejoin();
      "mark_move":     test_mark_move();
      "rejoin_skew":   test_rejoin_skew();
      "rejoin_number": test_rejoin_number();
      "switch_reset":  test_switch_reset();
      "skip_steady":   test_skip_steady();
      "skip_twice":    test_skip_steady(2);
      "skip_marked":   test_skip_marked();
      "late_one":      test_late_one();
      "late_burst":    test_late_burst();
      "lead_skip":     test_lead_skip();
      "late_unseen":   test_late_unseen();
      "rejoin_leading": test_rejoin_leading();
      "lost_return":   test_lost_return();
      "late_quiet":    test_late_quiet();
      default:         fail({"unknown test ", test});
    endcase

    $display("%s: %0d good, %0d corrected, %0d uncorrectable, %0d retry, %0d CRC events, %0d reads answered",
             test, count_status[0], count_status[1], count_status[2], count_status[3], crc_events, reads_answered);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
  end

  // Watchdog
  initial begin
    #400us;
    fail("watchdog");
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

endmodule
