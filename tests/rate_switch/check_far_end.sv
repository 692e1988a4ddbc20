// ============================================================================
// check_far_end.sv : far-end memory of one port for the checks
// ============================================================================

module check_far_end #(
  parameter int PORT = 0
) (
  input  logic         clk_mem_fast,
  input  logic         clk_mem_slow,
  input  logic         rst_mem_n,

  output logic [219:0] rx_data,
  output logic [4:0]   rx_valid,
  output logic [4:0]   rx_start,
  input  logic [219:0] tx_data,
  input  logic [4:0]   tx_valid,
  input  logic [4:0]   tx_start,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic         cmd_write,
  input  logic [25:0]  cmd_addr,
  output logic         wack_valid,
  output logic [4:0]   wack_ok,
  input  logic         rate
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHANNELS      = 5;
  localparam int BEAT_BITS     = 44;
  localparam int LINE_BEATS    = 16;
  localparam int QUEUE_LIMIT   = 6;
  localparam int RESPONSE_MAX  = 192;

  // After power-up the link outputs are defined and quiet from the seventh
  // rising edge of clk_mem_fast on. The far end samples at the falling edge
  // after each rising edge, so its cycle n sees what edge n launched.
  localparam int POWER_UP_EDGE = 20;

  typedef logic [CHANNELS*BEAT_BITS-1:0] link_beat_t;
  typedef link_beat_t                    link_line_t [LINE_BEATS];

  typedef struct {
    bit          write;
    int          address;
    longint      accepted;
    longint      due;
    bit          line_received;
    logic [4:0]  ok;
    link_line_t  line;
  } command_t;

  // --------------------------------------------------------------------------
  // Settings and results, read and set by the bench
  // --------------------------------------------------------------------------

  int      ready_percent = 85;
  int      latency_min = 12;
  int      latency_max = 40;
  bit      stall = 1'b0;
  bit      cut_lines_allowed = 1'b0;

  // Write lines paired with a command taken from cycle corrupt_from on are
  // stored with one payload bit of corrupt_channel flipped, until
  // corrupt_writes of them have failed.
  int      corrupt_writes = 0;
  int      corrupt_channel = 0;
  longint  corrupt_from = 0;

  // Every beat of channel late_channel leaves late_cycles cycles after the
  // other channels' beats of the same line. Set only while the link is idle.
  int      late_channel = -1;
  int      late_cycles = 0;

  // The next read answer sends every beat of zero_channel as zeros, CRC
  // share included, and sends no beat at all on silent_channel. Each
  // setting is used by that one answer and then cleared.
  int      zero_channel = -1;
  int      silent_channel = -1;

  int      errors = 0;
  int      crc_failures = 0;
  int      reads_answered = 0;
  int      writes_taken = 0;
  int      write_lines = 0;
  int      writes_corrupted = 0;
  int      writes_answered = 0;
  int      late_answers = 0;
  int      rate_changes = 0;
  int      zero_answers = 0;
  int      silent_answers = 0;
  int      symbol_errors = 0;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  link_line_t memory [int];
  command_t   answers [$];
  int         unpaired [$];

  longint     now = 0;
  bit         phy_rate = 1'b0;
  bit         in_reset = 1'b1;
  bit         power_up = 1'b1;
  longint     reset_cycle = 0;
  longint     quiet_from = 0;

  bit         sending = 1'b0;
  int         sent = 0;
  link_line_t outgoing;
  int         outgoing_zero = -1;
  int         outgoing_silent = -1;

  bit         assembling = 1'b0;
  int         assembled = 0;
  link_line_t incoming;

  logic [BEAT_BITS+1:0] late_beats [$];

  initial begin
    rx_data = '0;
    rx_valid = '0;
    rx_start = '0;
    cmd_ready = 1'b0;
    wack_valid = 1'b0;
    wack_ok = '0;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) $display("ERROR %0.3f ns: far end %0d: %s", $realtime, PORT, message);
  endfunction

  // --------------------------------------------------------------------------
  // Frame CRC
  // --------------------------------------------------------------------------

  function automatic logic [15:0] frame_crc(logic [39:0] beat0, logic [39:0] beat1, logic [39:0] beat2,
                                            logic [39:0] beat3);
    logic [159:0] bits;
    logic [15:0]  crc;
    logic         feedback;
    bits = {beat0, beat1, beat2, beat3};
    crc = 16'hFFFF;
    for (int i = 159; i >= 0; i--) begin
      feedback = crc[15] ^ bits[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  // Lines never written hold zero data, which is a codeword of the code
  function automatic link_line_t blank_line();
    link_line_t  line;
    logic [15:0] crc;
    crc = frame_crc('0, '0, '0, '0);
    for (int k = 0; k < LINE_BEATS; k++) begin
      line[k] = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        line[k][BEAT_BITS*c + 40 +: 4] = crc[15 - 4*(k % 4) -: 4];
      end
    end
    return line;
  endfunction

  function automatic logic [4:0] channels_passing(link_line_t line);
    logic [4:0]  passing;
    logic [39:0] payload [4];
    logic [15:0] crc;
    passing = '1;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int f = 0; f < LINE_BEATS / 4; f++) begin
        for (int b = 0; b < 4; b++) payload[b] = line[4*f + b][BEAT_BITS*c +: 40];
        crc = frame_crc(payload[0], payload[1], payload[2], payload[3]);
        for (int b = 0; b < 4; b++) begin
          if (line[4*f + b][BEAT_BITS*c + 40 +: 4] !== crc[15 - 4*b -: 4]) passing[c] = 1'b0;
        end
      end
    end
    return passing;
  endfunction

  // A symbol error stored in a line. The frame of the changed beat gets its
  // CRC again, so only the decoder can see the error.
  function automatic void store_symbol_error(int address, int beat, int channel, int symbol, logic [7:0] pattern);
    link_line_t  line;
    logic [39:0] payload [4];
    logic [15:0] crc;
    int          first;
    line = memory.exists(address) ? memory[address] : blank_line();
    line[beat][BEAT_BITS*channel + 8*symbol +: 8] = line[beat][BEAT_BITS*channel + 8*symbol +: 8] ^ pattern;
    first = beat - beat % 4;
    for (int b = 0; b < 4; b++) payload[b] = line[first + b][BEAT_BITS*channel +: 40];
    crc = frame_crc(payload[0], payload[1], payload[2], payload[3]);
    for (int b = 0; b < 4; b++) line[first + b][BEAT_BITS*channel + 40 +: 4] = crc[15 - 4*b -: 4];
    memory[address] = line;
    symbol_errors++;
  endfunction

  // The zero frame must give the CRC of the specification's vectors
  initial begin
    if (frame_crc('0, '0, '0, '0) != 16'hF6B8) fail("CRC of a zero frame is not 0xF6B8");
  end

  // --------------------------------------------------------------------------
  // Link reset
  // --------------------------------------------------------------------------

  // Every link output but the write data is low from POWER_UP_EDGE on
  function automatic void check_power_up();
    bit quiet;
    quiet = {tx_valid, tx_start, cmd_valid, cmd_write, cmd_addr, rate} === '0;
    if (!quiet) quiet_from = 0;
    else if (quiet_from == 0) quiet_from = now;
    if (now >= POWER_UP_EDGE && !quiet) begin
      fail($sformatf("link not quiet in cycle %0d of the power-up reset: tx_valid %b tx_start %b cmd_valid %b cmd_write %b cmd_addr %h rate %b",
                     now, tx_valid, tx_start, cmd_valid, cmd_write, cmd_addr, rate));
    end
  endfunction

  function automatic void drop_all();
    answers.delete();
    unpaired.delete();
    sending = 1'b0;
    assembling = 1'b0;
    late_beats.delete();
    cmd_ready = 1'b0;
    wack_valid = 1'b0;
    rx_valid = '0;
    rx_start = '0;
    rx_data = '0;
  endfunction

  // --------------------------------------------------------------------------
  // Write lines from the block
  // --------------------------------------------------------------------------

  function automatic void receive_beat();
    logic [4:0] passing;
    int         index;
    bit         corrupt;

    if (tx_valid == '0 && tx_start == '0) begin
      if (assembling) fail($sformatf("write line stopped after %0d beats", assembled));
      assembling = 1'b0;
      return;
    end
    if ($isunknown({tx_valid, tx_start})) begin
      fail($sformatf("unknown transmit valid %b or start %b", tx_valid, tx_start));
      return;
    end
    if (tx_valid != '1) fail($sformatf("write beat valid on channels %b only", tx_valid));
    if (tx_start != '0 && tx_start != '1) fail($sformatf("write start on channels %b only", tx_start));

    if (tx_start != '0) begin
      if (assembling) fail($sformatf("write line restarted after %0d beats", assembled));
      assembling = 1'b1;
      assembled = 0;
    end else if (!assembling) begin
      fail("write beat outside a line");
      return;
    end

    incoming[assembled] = tx_data;
    assembled++;
    if (assembled < LINE_BEATS) return;

    assembling = 1'b0;
    if (unpaired.size() == 0) begin
      fail("write line without a write command");
      return;
    end
    index = unpaired.pop_front();
    write_lines++;
    corrupt = corrupt_writes > 0 && answers[index].accepted >= corrupt_from;
    if (corrupt) begin
      incoming[5][BEAT_BITS*corrupt_channel + 9] ^= 1'b1;
      corrupt_writes--;
      writes_corrupted++;
      $display("NOTE %0.3f ns: far end %0d: write line 0x%0h corrupted on channel %0d", $realtime, PORT,
               answers[index].address, corrupt_channel);
    end
    passing = channels_passing(incoming);
    if (passing != '1) begin
      crc_failures++;
      if (!cut_lines_allowed && !corrupt) begin
        fail($sformatf("write line 0x%0h failed CRC on channels %b", answers[index].address, ~passing));
      end
    end
    answers[index].line = incoming;
    answers[index].ok = passing;
    answers[index].line_received = 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------

  function automatic void take_command();
    command_t command;
    cmd_ready = !stall && answers.size() < QUEUE_LIMIT && ($urandom_range(99) < ready_percent);
    if (!(cmd_ready && cmd_valid)) return;
    if ($isunknown({cmd_write, cmd_addr})) fail("command with an unknown write flag or address");
    command.write = cmd_write;
    command.address = int'(cmd_addr);
    command.accepted = now;
    command.due = now + $urandom_range(latency_max, latency_min);
    command.line_received = 1'b0;
    command.ok = '0;
    answers.push_back(command);
    if (command.write) begin
      unpaired.push_back(answers.size() - 1);
      writes_taken++;
    end
  endfunction

  // Indices into answers shift when the head is answered
  function automatic void pop_answer();
    void'(answers.pop_front());
    foreach (unpaired[i]) unpaired[i]--;
  endfunction

  // --------------------------------------------------------------------------
  // Answers, in command order
  // --------------------------------------------------------------------------

  function automatic void answer();
    logic [4:0] keep;
    wack_valid = 1'b0;
    wack_ok = '0;
    if (answers.size() == 0 || now < answers[0].due) return;

    if (answers[0].write) begin
      if (!answers[0].line_received) return;
      wack_valid = 1'b1;
      wack_ok = answers[0].ok;
      if (!memory.exists(answers[0].address)) memory[answers[0].address] = blank_line();
      for (int k = 0; k < LINE_BEATS; k++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          if (answers[0].ok[c]) memory[answers[0].address][k][BEAT_BITS*c +: BEAT_BITS] = answers[0].line[k][BEAT_BITS*c +: BEAT_BITS];
        end
      end
      writes_answered++;
      if (now - answers[0].accepted > RESPONSE_MAX) late_answers++;
      pop_answer();
    end else if (!sending) begin
      outgoing = memory.exists(answers[0].address) ? memory[answers[0].address] : blank_line();
      sending = 1'b1;
      sent = 0;
      outgoing_zero = zero_channel;
      outgoing_silent = silent_channel;
      zero_channel = -1;
      silent_channel = -1;
      if (outgoing_zero >= 0 && outgoing_zero < CHANNELS) zero_answers++;
      if (outgoing_silent >= 0 && outgoing_silent < CHANNELS) silent_answers++;
      reads_answered++;
      if (now + LINE_BEATS - answers[0].accepted > RESPONSE_MAX) late_answers++;
      pop_answer();
    end
  endfunction

  function automatic void delay_late_channel();
    late_beats.push_back({rx_valid[late_channel], rx_start[late_channel], rx_data[BEAT_BITS*late_channel +: BEAT_BITS]});
    while (late_beats.size() <= late_cycles) late_beats.push_front('0);
    {rx_valid[late_channel], rx_start[late_channel], rx_data[BEAT_BITS*late_channel +: BEAT_BITS]} = late_beats.pop_front();
  endfunction

  function automatic void emit();
    if (!sending) begin
      rx_valid = '0;
      rx_start = '0;
      rx_data = '0;
    end else begin
      rx_data = outgoing[sent];
      rx_valid = '1;
      rx_start = (sent == 0) ? '1 : '0;
      if (outgoing_zero >= 0 && outgoing_zero < CHANNELS) rx_data[BEAT_BITS*outgoing_zero +: BEAT_BITS] = '0;
      if (outgoing_silent >= 0 && outgoing_silent < CHANNELS) begin
        rx_data[BEAT_BITS*outgoing_silent +: BEAT_BITS] = '0;
        rx_valid[outgoing_silent] = 1'b0;
        rx_start[outgoing_silent] = 1'b0;
      end
      sent++;
      if (sent == LINE_BEATS) sending = 1'b0;
    end
    if (late_channel >= 0 && late_channel < CHANNELS) delay_late_channel();
  endfunction

  // --------------------------------------------------------------------------
  // One port-clock cycle, prepared at the falling edge
  // --------------------------------------------------------------------------

  function automatic bit busy();
    return answers.size() > 0 || sending || assembling;
  endfunction

  function automatic void step();
    now++;

    // In a later reset the block's reset synchronizer and its output
    // registers take a few cycles, so the link must be silent from the fifth
    // cycle on.
    if (rst_mem_n !== 1'b1) begin
      if (!in_reset) begin
        drop_all();
        reset_cycle = now;
      end
      in_reset = 1'b1;
      if (power_up) begin
        check_power_up();
      end else if (now - reset_cycle > 4 && (cmd_valid !== 1'b0 || tx_valid !== '0)) begin
        fail("link active during its reset");
      end
      return;
    end
    in_reset = 1'b0;
    power_up = 1'b0;

    // The PHY follows the rate pin, which may change only on an idle link
    if (rate !== phy_rate) begin
      if (busy() || cmd_valid !== 1'b0) fail($sformatf("rate changed to %b with commands outstanding", rate));
      if (!$isunknown(rate)) phy_rate = rate;
      rate_changes++;
    end

    receive_beat();
    take_command();
    answer();
    emit();
  endfunction

  function automatic void report();
    $display("FIGURE far end %0d reads %0d writes %0d past the response limit %0d rate changes %0d write CRC failures %0d",
             PORT, reads_answered, writes_answered, late_answers, rate_changes, crc_failures);
    $display("FIGURE far end %0d power-up: link quiet from cycle %s, checked from cycle %0d", PORT,
             (quiet_from > 0) ? $sformatf("%0d", quiet_from) : "none", POWER_UP_EDGE);
  endfunction

  initial begin
    forever begin
      if (phy_rate) @(negedge clk_mem_slow);
      else @(negedge clk_mem_fast);
      step();
    end
  end

endmodule
