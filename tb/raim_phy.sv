// ============================================================================
// raim_phy.sv : link PHY and far-end memory of one port
// ============================================================================

module raim_phy
  import raim_ref_pkg::*;
  import raim_tb_pkg::*;
(
  input  logic [1:0]                      port,
  input  logic                            clk_mem_fast,
  input  logic                            clk_mem_slow,
  input  logic                            rst_mem_n,

  output logic [CHANNELS*BEAT_BITS-1:0]   rx_data,
  output logic [CHANNELS-1:0]             rx_valid,
  output logic [CHANNELS-1:0]             rx_start,
  input  logic [CHANNELS*BEAT_BITS-1:0]   tx_data,
  input  logic [CHANNELS-1:0]             tx_valid,
  input  logic [CHANNELS-1:0]             tx_start,
  input  logic                            cmd_valid,
  output logic                            cmd_ready,
  input  logic                            cmd_write,
  input  logic [25:0]                     cmd_addr,
  output logic                            wack_valid,
  output logic [CHANNELS-1:0]             wack_ok,
  input  logic                            rate
);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  localparam int RESPONSE_LIMIT = 192;
  localparam int QUIET_CYCLES   = 256;
  localparam int STALE_CYCLES   = 200;

  typedef struct {
    longint                at;
    logic [BEAT_BITS-1:0]  beat;
    bit                    start;
    bit                    valid;
  } emission_t;

  class raim_link_command;
    bit                   write;
    int                   address;
    longint               accepted;
    longint               due;
    bit                   line_received;
    logic [CHANNELS-1:0]  ok;
    link_line_t           line;
  endclass

  raim_random           random;
  raim_far_end          model;
  raim_link_command     answers [$];
  raim_link_command     unpaired [$];
  // Beats waiting on each channel, in rings, because the simulator
  // mishandles push_back on an indexed array of queues inside a loop.
  localparam int LANE_SLOTS = 128;
  emission_t            lanes [CHANNELS][LANE_SLOTS];
  int                   lane_head [CHANNELS];
  int                   lane_count [CHANNELS];

  longint               now = 0;
  longint               base_free = 0;
  longint               reset_cycle = 0;
  longint               release_cycle = -100000;
  longint               stale_until = -1;
  bit                   in_reset = 1'b1;
  bit                   phy_rate = 1'b0;

  bit                   assembling = 1'b0;
  int                   assembled = 0;
  raim_link_command     receiving;
  logic [BEAT_BITS-1:0] received [CHANNELS][LINE_BEATS];

  initial begin
    rx_data = '0;
    rx_valid = '0;
    rx_start = '0;
    cmd_ready = 1'b0;
    wack_valid = 1'b0;
    wack_ok = '0;
    receiving = null;
    for (int c = 0; c < CHANNELS; c++) begin
      lane_head[c] = 0;
      lane_count[c] = 0;
    end
  end

  function automatic void clear_lanes();
    for (int c = 0; c < CHANNELS; c++) lane_count[c] = 0;
  endfunction

  function automatic void push_lane(int channel, emission_t entry);
    if (lane_count[channel] == LANE_SLOTS) begin
      fail($sformatf("far end %0d: channel %0d has too many beats waiting", model.port, channel));
      return;
    end
    lanes[channel][(lane_head[channel] + lane_count[channel]) % LANE_SLOTS] = entry;
    lane_count[channel]++;
  endfunction

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  task automatic enter_reset();
    in_reset = 1'b1;
    reset_cycle = now;
    assembling = 1'b0;
    receiving = null;
    unpaired.delete();
    if (model.stale) begin
      // Old answers keep coming through the reset and the quiet time
      stale_until = -1;
      for (int i = answers.size() - 1; i >= 0; i--) begin
        if (answers[i].write && !answers[i].line_received) answers.delete(i);
      end
    end else begin
      answers.delete();
      clear_lanes();
    end
  endtask

  task automatic leave_reset();
    in_reset = 1'b0;
    release_cycle = now;
    if (model.stale) stale_until = now + STALE_CYCLES;
  endtask

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------

  function automatic int reads_waiting();
    int count;
    count = 0;
    foreach (answers[i]) begin
      if (!answers[i].write) count++;
    end
    return count;
  endfunction

  // Takes a command only if it can be answered within the response limit
  function automatic bit room_for_command();
    longint finish;
    int     widest;
    widest = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (model.skew[c] + (model.late[c] ? model.late_cycles : 0) > widest) begin
        widest = model.skew[c] + (model.late[c] ? model.late_cycles : 0);
      end
    end
    finish = (base_free > now + model.latency_max) ? base_free : now + model.latency_max;
    finish = finish + LINE_BEATS * (reads_waiting() + 1) + widest + 4;
    return (finish - now) < RESPONSE_LIMIT - 8 && answers.size() < 10;
  endfunction

  task automatic take_command();
    raim_link_command command;
    bit               ready;

    ready = random.chance(model.ready_percent) && room_for_command();
    cmd_ready = ready;
    if (cmd_valid && ready) begin
      command = new();
      command.write = cmd_write;
      command.address = int'(cmd_addr);
      command.accepted = now;
      command.due = now + random.between(model.latency_min, model.latency_max);
      command.line_received = 1'b0;
      command.ok = '0;
      answers.push_back(command);
      trace($sformatf("far end %0d: %s 0x%0h taken", model.port, command.write ? "write" : "read", command.address));
      if (!command.write) model.read_commands[command.address] = model.count_of(model.read_commands, command.address) + 1;
      if (command.write) begin
        unpaired.push_back(command);
        model.writes[command.address] = model.count_of(model.writes, command.address) + 1;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Write lines
  // --------------------------------------------------------------------------

  task automatic finish_write_line();
    logic [CHANNELS-1:0] injected;
    logic [CHANNELS-1:0] passed;

    injected = model.next_write_faults(receiving.address);
    passed = '1;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int f = 0; f < LINE_BEATS / FRAME_BEATS; f++) begin
        if (!raim_code::frame_passes(received[c][4*f], received[c][4*f+1], received[c][4*f+2], received[c][4*f+3])) passed[c] = 1'b0;
      end
      for (int k = 0; k < LINE_BEATS; k++) receiving.line[c][k] = received[c][k][PAYLOAD_BITS-1:0];
    end
    if (passed != '1 && !model.cut_allowed) begin
      fail($sformatf("port %0d: write line 0x%0h arrived with a bad CRC on channels %b", model.port, receiving.address, ~passed));
    end
    receiving.ok = passed & ~injected & ~model.dead;
    if (verbose) begin
      line_t      data;
      logic [1:0] status;
      status = raim_code::decode_line(receiving.line, NO_MARK, data);
      trace($sformatf("far end %0d: write line 0x%0h decodes with status %0d, beat 0 %h", model.port, receiving.address, status, data[0]));
    end
    trace($sformatf("far end %0d: write line 0x%0h received, channels passing %b", model.port, receiving.address, receiving.ok));
    receiving.line_received = 1'b1;
    receiving = null;
  endtask

  task automatic receive_beats();
    if (tx_valid == '0 && tx_start == '0) begin
      if (assembling) begin
        fail($sformatf("port %0d: write line stopped after %0d beats", model.port, assembled));
        assembling = 1'b0;
      end
      return;
    end
    if (tx_valid != '1) fail($sformatf("port %0d: write beat valid on channels %b only", model.port, tx_valid));
    if (tx_start != '0 && tx_start != '1) fail($sformatf("port %0d: write start on channels %b only", model.port, tx_start));

    if (tx_start != '0) begin
      if (assembling) fail($sformatf("port %0d: write line restarted after %0d beats", model.port, assembled));
      assembling = 1'b1;
      assembled = 0;
      if (unpaired.size() == 0) begin
        fail($sformatf("port %0d: write line without a write command", model.port));
        receiving = null;
      end else begin
        receiving = unpaired.pop_front();
        // The beat was sent in cycle now - 1
        if (now - 1 < receiving.accepted) begin
          fail($sformatf("port %0d: write line 0x%0h started before its command was taken", model.port, receiving.address));
        end
      end
    end else if (!assembling) begin
      fail($sformatf("port %0d: write beat without a line start", model.port));
      return;
    end

    for (int c = 0; c < CHANNELS; c++) received[c][assembled] = tx_data[BEAT_BITS*c +: BEAT_BITS];
    assembled++;
    if (assembled == LINE_BEATS) begin
      assembling = 1'b0;
      if (receiving != null) finish_write_line();
    end
  endtask

  // --------------------------------------------------------------------------
  // Answers
  // --------------------------------------------------------------------------

  task automatic send_read(raim_link_command command);
    link_line_t           line;
    raim_attempt          faults;
    codeword_t            word;
    logic [BEAT_BITS-1:0] beats [LINE_BEATS];
    logic [LINE_BEATS-1:0][PAYLOAD_BITS-1:0] payload;
    emission_t            entry;
    longint               start;
    int                   delay;
    int                   channel;
    int                   slot;

    line = model.line_at(command.address);
    faults = model.next_read_faults(command.address);
    model.reads[command.address] = model.count_of(model.reads, command.address) + 1;

    // Symbol errors under a good CRC
    if (faults != null) begin
      foreach (faults.errors[i]) begin
        channel = raim_code::channel_of(faults.errors[i].position);
        for (int s = 0; s < 5; s++) begin
          if (raim_code::position_of(channel, s) == faults.errors[i].position) slot = s;
        end
        line[channel][faults.errors[i].beat][8*slot +: 8] = line[channel][faults.errors[i].beat][8*slot +: 8] ^ faults.errors[i].flip;
      end
    end

    start = (base_free > now) ? base_free : now;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < LINE_BEATS; k++) payload[k] = line[c][k];
      raim_code::link_beats(payload, beats);

      // A burst of 16 bits always fails CRC-16, and it spoils two symbols
      if (faults != null && faults.crc_fail[c]) begin
        beats[4*faults.crc_frame + 1][15:0] = beats[4*faults.crc_frame + 1][15:0] ^ 16'hA5C3;
      end

      delay = model.skew[c] + (model.late[c] ? model.late_cycles : 0);
      for (int k = 0; k < LINE_BEATS; k++) begin
        entry.at = start + k + delay;
        entry.beat = beats[k];
        entry.start = (k == 0) && !model.lost_start[c];
        entry.valid = !model.dead[c];
        push_lane(c, entry);
      end
    end
    base_free = start + LINE_BEATS;
    trace($sformatf("far end %0d: read 0x%0h answered%s", model.port, command.address, faults != null ? " with faults" : ""));
    if (start + LINE_BEATS + 16 > command.accepted + RESPONSE_LIMIT) model.late_answers++;
  endtask

  task automatic send_write_ack(raim_link_command command);
    link_line_t line;
    trace($sformatf("far end %0d: write 0x%0h acknowledged %b", model.port, command.address, command.ok));
    wack_valid = 1'b1;
    wack_ok = command.ok;
    if (command.ok != '0) begin
      line = model.line_at(command.address);
      for (int c = 0; c < CHANNELS; c++) begin
        if (command.ok[c]) line[c] = command.line[c];
      end
      model.memory[command.address] = line;
      model.stored[command.address] = model.count_of(model.stored, command.address) + 1;
    end
  endtask

  task automatic answer();
    raim_link_command head;
    wack_valid = 1'b0;
    wack_ok = random.next();
    if (answers.size() == 0) return;
    head = answers[0];
    if (now < head.due) return;
    if (head.write) begin
      if (!head.line_received) return;
      send_write_ack(head);
      void'(answers.pop_front());
    end else if (base_free <= now + 1) begin
      send_read(head);
      void'(answers.pop_front());
    end
  endtask

  task automatic emit();
    logic [CHANNELS*BEAT_BITS-1:0] data;
    logic [CHANNELS-1:0]           valid;
    logic [CHANNELS-1:0]           start;

    for (int c = 0; c < CHANNELS; c++) begin
      data[BEAT_BITS*c +: BEAT_BITS] = {random.next(), random.next()};
      valid[c] = 1'b0;
      // The receiver must ignore start on a beat that is not valid
      start[c] = random.chance(50);
      if (lane_count[c] > 0 && lanes[c][lane_head[c]].at <= now) begin
        if (lanes[c][lane_head[c]].valid) begin
          data[BEAT_BITS*c +: BEAT_BITS] = lanes[c][lane_head[c]].beat;
          valid[c] = 1'b1;
          start[c] = lanes[c][lane_head[c]].start;
        end
        lane_head[c] = (lane_head[c] + 1) % LANE_SLOTS;
        lane_count[c]--;
      end
    end
    rx_data = data;
    rx_valid = valid;
    rx_start = start;
  endtask

  function automatic bit busy();
    bit lanes_busy;
    lanes_busy = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (lane_count[c] > 0) lanes_busy = 1'b1;
    end
    return answers.size() > 0 || lanes_busy || assembling;
  endfunction

  // --------------------------------------------------------------------------
  // One port-clock cycle, prepared at the falling edge
  // --------------------------------------------------------------------------

  task automatic step();
    now++;
    if (model.deaf) return;

    if (!rst_mem_n) begin
      if (!in_reset) enter_reset();
      if (now - reset_cycle > 6 && (cmd_valid || tx_valid != '0)) begin
        fail($sformatf("port %0d: link output active during link reset", model.port));
      end
      cmd_ready = 1'b0;
      if (model.stale) begin
        answer();
        emit();
      end else begin
        wack_valid = 1'b0;
        rx_valid = '0;
        rx_start = '0;
        rx_data = {random.next(), random.next(), random.next(), random.next(), random.next(), random.next(), random.next()};
      end
      model.idle_cycles = 0;
      return;
    end

    if (in_reset) leave_reset();

    // Stale answers end before the quiet time does
    if (stale_until >= 0 && now >= stale_until) begin
      answers.delete();
      clear_lanes();
      stale_until = -1;
    end

    if (now - release_cycle < QUIET_CYCLES - 6 && (cmd_valid || tx_valid != '0)) begin
      fail($sformatf("port %0d: link command within %0d cycles of the link reset", model.port, now - release_cycle));
    end

    // Rate
    if (rate !== phy_rate) begin
      if (busy() || cmd_valid) fail($sformatf("port %0d: memp_rate changed with commands outstanding", model.port));
      phy_rate = rate;
      model.rate = rate;
    end

    receive_beats();
    take_command();
    answer();
    emit();

    model.outstanding = answers.size();
    model.writes_waiting = 0;
    foreach (answers[i]) begin
      if (answers[i].write) model.writes_waiting++;
    end
    if (busy() || cmd_valid) model.idle_cycles = 0;
    else model.idle_cycles++;
  endtask

  initial begin
    model = null;
    while (far[port] == null) @(negedge clk_mem_fast);
    model = far[port];
    random = new(model.seed);
    forever begin
      if (phy_rate) @(negedge clk_mem_slow);
      else @(negedge clk_mem_fast);
      step();
    end
  end

endmodule
