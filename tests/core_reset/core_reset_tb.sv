// ============================================================================
// core_reset_tb.sv : core resets and short link resets under traffic
// ============================================================================

module core_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  check_harness u_harness ();

  localparam int PORTS = 4;

  localparam logic [7:0] REG_RATE        = 8'h02;
  localparam logic [7:0] REG_RATE_STATUS = 8'h03;
  localparam logic [7:0] REG_MARK        = 8'h04;
  localparam logic [7:0] REG_STATUS      = 8'h0A;

  // Host share of each port's tables
  localparam int HOST_SLOTS      = 7;
  localparam int HOST_ENTRIES    = 15;
  localparam int HOST_LOG_PLACES = 14;

  // Edge 1 is the first rising edge of clk_core with rst_core_n high. With
  // no answers owed on any link the first command is taken at this edge.
  localparam int FIRST_COMMAND_EDGE = 15;

  localparam int RESET_CYCLES = 40;
  localparam int SLOW_PORT    = 2;
  localparam int ACK_PORT     = 1;

  string case_name  = "traffic";
  string fault      = "none";
  real   timeout_ns = 80000.0;

  function automatic void fail(string message);
    u_harness.fail(message);
  endfunction

  // --------------------------------------------------------------------------
  // Far ends by port number
  // --------------------------------------------------------------------------

  function automatic int far_writes_open(int port);
    case (port)
      0:       return u_harness.g_far[0].u_far_end.writes_taken - u_harness.g_far[0].u_far_end.writes_answered;
      1:       return u_harness.g_far[1].u_far_end.writes_taken - u_harness.g_far[1].u_far_end.writes_answered;
      2:       return u_harness.g_far[2].u_far_end.writes_taken - u_harness.g_far[2].u_far_end.writes_answered;
      default: return u_harness.g_far[3].u_far_end.writes_taken - u_harness.g_far[3].u_far_end.writes_answered;
    endcase
  endfunction

  function automatic int far_rate_changes(int port);
    case (port)
      0:       return u_harness.g_far[0].u_far_end.rate_changes;
      1:       return u_harness.g_far[1].u_far_end.rate_changes;
      2:       return u_harness.g_far[2].u_far_end.rate_changes;
      default: return u_harness.g_far[3].u_far_end.rate_changes;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Credit counts of the host command unit
  // --------------------------------------------------------------------------

  function automatic int slot_credits(int port);
    return int'(u_harness.dut.u_host_cmd.slot_credits[port]);
  endfunction

  function automatic int entry_credits(int port);
    return int'(u_harness.dut.u_host_cmd.entry_credits[port]);
  endfunction

  function automatic int log_credits(int port);
    return int'(u_harness.dut.u_host_cmd.log_credits[port]);
  endfunction

  function automatic bit pools_full();
    for (int p = 0; p < PORTS; p++) begin
      if (slot_credits(p) != HOST_SLOTS || entry_credits(p) != HOST_ENTRIES || log_credits(p) != HOST_LOG_PLACES) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string credits_text();
    string text;
    text = "";
    for (int p = 0; p < PORTS; p++) begin
      text = {text, $sformatf("%sport %0d %0d/%0d/%0d", (p == 0) ? "" : ", ", p, slot_credits(p), entry_credits(p),
                              log_credits(p))};
    end
    return text;
  endfunction

  function automatic int credits_in_use();
    int total;
    total = 0;
    for (int p = 0; p < PORTS; p++) begin
      total += HOST_SLOTS - slot_credits(p) + HOST_ENTRIES - entry_credits(p) + HOST_LOG_PLACES - log_credits(p);
    end
    return total;
  endfunction

  // Waits for every write to be acknowledged and every count to be full
  task automatic wait_pools_full(string when);
    real started;
    started = $realtime;
    while (!pools_full() && $realtime - started < 5000.0) @(negedge u_harness.clk_core);
    if (!pools_full()) fail($sformatf("credits short of their pools %s: %s (slots/entries/log places)", when, credits_text()));
  endtask

  // --------------------------------------------------------------------------
  // First command after a release
  // --------------------------------------------------------------------------

  // Edges are counted from the release of rst_core_n, which comes 0.25 ns
  // after an edge. Each edge reads the values that the edge before it
  // launched.
  int ready_edge;
  int taken_edge;

  task automatic first_command();
    int edges;
    edges = 0;
    ready_edge = -1;
    taken_edge = -1;
    while (taken_edge < 0 && edges < 5000) begin
      @(posedge u_harness.clk_core);
      edges++;
      if (edges == 1 && u_harness.host_cmd_valid !== 1'b1) fail("no command offered in the first cycle after the release");
      if (ready_edge < 0 && u_harness.host_cmd_ready === 1'b1) ready_edge = edges - 1;
      if (u_harness.host_cmd_ready === 1'b1 && u_harness.host_cmd_valid === 1'b1) begin
        taken_edge = edges;
        if (!pools_full()) fail($sformatf("credits not at their pools when the first command is taken: %s", credits_text()));
      end
    end
    if (taken_edge < 0) fail("no command taken in the 5000 cycles after the release");
  endtask

  // --------------------------------------------------------------------------
  // Core reset alone
  // --------------------------------------------------------------------------

  // The host offers nothing during the reset. At the release it queues a
  // full-line write and a read of the same line on port 0, so that a
  // command is valid from the first cycle after the release.
  task automatic reset_and_first_command(int cycles, int line, bit random_after);
    u_harness.u_host.issue = 1'b0;
    u_harness.u_host.forget_written();
    u_harness.core_reset_alone(cycles);
    u_harness.u_host.queue_write(0, line);
    u_harness.u_host.queue_read(0, line);
    u_harness.u_host.issue = random_after;
    fork
      first_command();
      if (fault == "zero_credits") begin
        // The slot counts cleared as the reset ends
        wait (u_harness.dut.rst_n === 1'b1);
        @(posedge u_harness.clk_core);
        #0.1;
        force u_harness.dut.u_host_cmd.slot_credits = '0;
        @(posedge u_harness.clk_core);
        #0.1;
        release u_harness.dut.u_host_cmd.slot_credits;
        $display("NOTE %0.3f ns: fault zero_credits applied", $realtime);
      end
      if (fault == "rate_strobe") begin
        // The reset value of RATE sent to the slices as a request
        wait (u_harness.dut.rst_n === 1'b1);
        repeat (2) @(posedge u_harness.clk_core);
        #0.1;
        force u_harness.dut.rate_request = '0;
        force u_harness.dut.rate_write = 1'b1;
        @(posedge u_harness.clk_core);
        #0.1;
        release u_harness.dut.rate_write;
        release u_harness.dut.rate_request;
        $display("NOTE %0.3f ns: fault rate_strobe applied", $realtime);
      end
    join
    u_harness.allow_cut_lines(1'b0);
  endtask

  // Every line of every port is written in full, every other line then
  // takes a partial write, and all are read back
  task automatic read_back_all(string when);
    int  compared [PORTS];
    int  lines;
    real started;
    lines = u_harness.u_host.lines_per_port;
    for (int p = 0; p < PORTS; p++) compared[p] = u_harness.u_host.lines_compared[p];
    for (int line = 0; line < lines; line++) begin
      for (int p = 0; p < PORTS; p++) u_harness.u_host.queue_write(p, line);
    end
    for (int line = 0; line < lines; line += 2) begin
      for (int p = 0; p < PORTS; p++) u_harness.u_host.queue_write(p, line, 1'b1);
    end
    for (int line = 0; line < lines; line++) begin
      for (int p = 0; p < PORTS; p++) u_harness.u_host.queue_read(p, line);
    end
    started = $realtime;
    while ((u_harness.u_host.directed.size() > 0 || u_harness.u_host.cmd_pending || u_harness.u_host.all_outstanding() > 0)
           && $realtime - started < 20000.0) begin
      #100.0;
    end
    for (int p = 0; p < PORTS; p++) begin
      if (u_harness.u_host.lines_compared[p] - compared[p] != lines) begin
        fail($sformatf("port %0d: %0d of %0d lines read back and compared %s", p,
                       u_harness.u_host.lines_compared[p] - compared[p], lines, when));
      end
    end
    wait_pools_full(when);
  endtask

  // --------------------------------------------------------------------------
  // Credit return on a quiet block
  // --------------------------------------------------------------------------

  int read_credit_cycles  = -1;
  int write_credit_cycles = -1;

  // One read, then one write, on port 0. The read's count is taken from
  // the edge that launched the last beat of its line to the edge that
  // restored the slot credit, and the write's from the far end's
  // acknowledge to the edge that restored the entry credit.
  task automatic credit_return();
    int edges;
    int last_beat;
    int credit_back;
    wait_pools_full("before the credit measurement");

    u_harness.u_host.queue_read(0, 1);
    while (slot_credits(0) == HOST_SLOTS) @(posedge u_harness.clk_core);
    edges = 0;
    last_beat = -1;
    credit_back = -1;
    while ((last_beat < 0 || credit_back < 0) && edges < 2000) begin
      @(posedge u_harness.clk_core);
      edges++;
      if (last_beat < 0 && u_harness.rd_valid[0] === 1'b1 && u_harness.rd_last[0] === 1'b1) last_beat = edges - 1;
      if (credit_back < 0 && slot_credits(0) == HOST_SLOTS) credit_back = edges - 1;
    end
    if (last_beat < 0 || credit_back < 0) fail("a lone read never returned, or its slot credit never came back");
    else read_credit_cycles = credit_back - last_beat;

    u_harness.u_host.queue_write(0, 1);
    while (entry_credits(0) == HOST_ENTRIES) @(posedge u_harness.clk_core);
    wait (u_harness.wack_valid[0] === 1'b1);
    edges = 0;
    while (entry_credits(0) != HOST_ENTRIES && edges < 2000) begin
      @(posedge u_harness.clk_core);
      edges++;
    end
    if (entry_credits(0) != HOST_ENTRIES) fail("the entry credit of a lone write never returned");
    else write_credit_cycles = edges - 1;
    wait_pools_full("after the credit measurement");
  endtask

  // --------------------------------------------------------------------------
  // Port clocks and rate pins
  // --------------------------------------------------------------------------

  logic port_clock [PORTS];

  assign port_clock[0] = u_harness.dut.u_port0.u_port_clock_mux.u_clock_out.Y;
  assign port_clock[1] = u_harness.dut.u_port1.u_port_clock_mux.u_clock_out.Y;
  assign port_clock[2] = u_harness.dut.u_port2.u_port_clock_mux.u_clock_out.Y;
  assign port_clock[3] = u_harness.dut.u_port3.u_port_clock_mux.u_clock_out.Y;

  // While watched, every phase of a port clock must be a half period of
  // the rate that the port runs at, and no rate pin may change.
  bit  watching = 1'b0;
  bit  port_slow [PORTS];
  real watch_from;
  real watch_to;
  int  phases [PORTS];
  int  phase_shortest [PORTS];
  int  phase_longest [PORTS];
  int  bad_phases [PORTS];
  int  rate_moves [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_watch
    real last_change = 0.0;

    always @(port_clock[p]) begin
      int phase;
      phase = int'(($realtime - last_change) * 1000.0);
      if (watching && last_change > 0.0) begin
        phases[p]++;
        if (phase < phase_shortest[p]) phase_shortest[p] = phase;
        if (phase > phase_longest[p]) phase_longest[p] = phase;
        if (port_slow[p] ? (phase < 832 || phase > 835) : (phase < 624 || phase > 626)) begin
          bad_phases[p]++;
          if (bad_phases[p] <= 3) fail($sformatf("port %0d clock phase of %0d ps", p, phase));
        end
      end
      last_change = $realtime;
    end

    always @(u_harness.mem_rate[p]) begin
      if (watching) begin
        rate_moves[p]++;
        fail($sformatf("mem%0d_rate moved to %b", p, u_harness.mem_rate[p]));
      end
    end
  end

  task automatic watch_clocks(bit on);
    if (on) begin
      for (int p = 0; p < PORTS; p++) begin
        port_slow[p] = (p == SLOW_PORT);
        phases[p] = 0;
        phase_shortest[p] = 1000000;
        phase_longest[p] = 0;
        bad_phases[p] = 0;
        rate_moves[p] = 0;
        if (u_harness.mem_rate[p] !== port_slow[p]) fail($sformatf("mem%0d_rate is %b", p, u_harness.mem_rate[p]));
      end
      watch_from = $realtime;
    end else begin
      watch_to = $realtime;
    end
    watching = on;
  endtask

  // --------------------------------------------------------------------------
  // Mid-traffic point
  // --------------------------------------------------------------------------

  function automatic bit in_mid_traffic();
    bit writes_open;
    writes_open = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      if (u_harness.u_host.reads_outstanding(p) == 0) return 1'b0;
      if (far_writes_open(p) > 0) writes_open = 1'b1;
    end
    return writes_open;
  endfunction

  int  reads_at_reset [PORTS];
  int  writes_at_reset;
  int  credits_at_reset;
  real reset_at;

  task automatic wait_mid_traffic();
    real started;
    started = $realtime;
    while (!in_mid_traffic() && $realtime - started < 5000.0) @(negedge u_harness.clk_core);
    if (!in_mid_traffic()) fail("no point with reads waiting on every port and a write open on a link");
    writes_at_reset = 0;
    for (int p = 0; p < PORTS; p++) begin
      reads_at_reset[p] = u_harness.u_host.reads_outstanding(p);
      writes_at_reset += far_writes_open(p);
    end
    credits_at_reset = credits_in_use();
    reset_at = $realtime;
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------

  // Core reset on a quiet block and in mid-traffic, with a command offered
  // in the first cycle after each release
  task automatic case_traffic();
    int quiet_taken;
    int quiet_ready;

    credit_return();

    reset_and_first_command(RESET_CYCLES, 2, 1'b0);
    quiet_ready = ready_edge;
    quiet_taken = taken_edge;
    $display("FIGURE quiet core reset of %0d cycles: host_cmd_ready raised by edge %0d, first command taken at edge %0d",
             RESET_CYCLES, quiet_ready, quiet_taken);
    if (quiet_taken != FIRST_COMMAND_EDGE) begin
      fail($sformatf("first command after a quiet reset taken at edge %0d, not %0d", quiet_taken, FIRST_COMMAND_EDGE));
    end
    wait_pools_full("after the quiet reset");

    // Partial writes on every port taken just ahead of the reset
    u_harness.u_host.issue = 1'b1;
    #2000.0;
    for (int p = 0; p < PORTS; p++) u_harness.u_host.queue_write(p, 5 + p, 1'b1);
    wait (u_harness.u_host.directed.size() == 0);
    repeat (20) @(posedge u_harness.clk_core);
    wait_mid_traffic();
    reset_and_first_command(RESET_CYCLES, 3, 1'b1);
    $display("FIGURE core reset of %0d cycles at %0.3f ns with %0d reads waiting (%0d, %0d, %0d, %0d), %0d writes open on the links, %0d credits in use",
             RESET_CYCLES, reset_at, reads_at_reset.sum(), reads_at_reset[0], reads_at_reset[1], reads_at_reset[2],
             reads_at_reset[3], writes_at_reset, credits_at_reset);
    $display("FIGURE mid-traffic core reset: host_cmd_ready raised by edge %0d, first command taken at edge %0d",
             ready_edge, taken_edge);

    #3000.0;
    u_harness.drain(20000.0);
    wait_pools_full("after the traffic");
    read_back_all("after the core reset");
    $display("FIGURE credit return on a quiet port: slot credit %0d cycles after the last read beat, entry credit restored by core edge %0d after memp0_wack_valid",
             read_credit_cycles, write_credit_cycles);
  endtask

  // Core reset with one port slow: no clock or rate pin moves
  task automatic case_slow_port();
    logic [31:0] value;
    real         started;
    int          changes;

    u_harness.register_write(REG_RATE, 32'd1 << SLOW_PORT);
    started = $realtime;
    value = '0;
    while ((value[SLOW_PORT] !== 1'b1 || value[SLOW_PORT + 4] !== 1'b0) && $realtime - started < 10000.0) begin
      #20.0;
      u_harness.register_read(REG_RATE_STATUS, value);
    end
    if (value !== (32'd1 << SLOW_PORT)) fail($sformatf("RATE_STATUS reads 0x%08h after the switch", value));
    changes = far_rate_changes(SLOW_PORT);

    u_harness.u_host.issue = 1'b1;
    #1000.0;
    watch_clocks(1'b1);
    #200.0;
    wait_mid_traffic();
    reset_and_first_command(RESET_CYCLES, 4, 1'b1);
    $display("FIGURE core reset of %0d cycles at %0.3f ns with port %0d slow: first command taken at edge %0d",
             RESET_CYCLES, reset_at, SLOW_PORT, taken_edge);

    repeat (800) @(posedge u_harness.clk_core);
    u_harness.drain(20000.0);
    repeat (200) @(posedge u_harness.clk_core);
    watch_clocks(1'b0);

    u_harness.register_read(REG_RATE_STATUS, value);
    if (value !== (32'd1 << SLOW_PORT)) fail($sformatf("RATE_STATUS reads 0x%08h after the core reset", value));
    u_harness.register_read(REG_RATE, value);
    if (value !== (32'd1 << SLOW_PORT)) fail($sformatf("RATE reads 0x%08h after the core reset", value));
    if (far_rate_changes(SLOW_PORT) != changes) begin
      fail($sformatf("far end %0d saw %0d rate changes after the core reset", SLOW_PORT, far_rate_changes(SLOW_PORT) - changes));
    end
    for (int p = 0; p < PORTS; p++) begin
      $display("FIGURE port %0d clock from %0.3f to %0.3f ns: %0d phases of %0d to %0d ps, %0d out of range, mem%0d_rate expected at %0d and moved %0d times",
               p, watch_from, watch_to, phases[p], phase_shortest[p], phase_longest[p], bad_phases[p], p,
               port_slow[p], rate_moves[p]);
    end
    read_back_all("after the core reset");
  endtask

  // Core reset with write acknowledges still to come on one port. In the
  // first round whole write lines wait for their acknowledges, in the second
  // the reset cuts a write line. The first write after each reset fails CRC
  // on one channel, so that only its own acknowledge sends it again.
  int stale_answers;

  task automatic write_ack_round(string name, bit cut, int channel, int first_line);
    int          answered;
    int          lines;
    int          open_writes;
    int          compared;
    real         started;
    logic [31:0] value;

    // Acknowledges of the writes before the reset come late, within the
    // far end's response limit
    u_harness.g_far[ACK_PORT].u_far_end.latency_min = 120;
    u_harness.g_far[ACK_PORT].u_far_end.latency_max = 150;
    lines = u_harness.g_far[ACK_PORT].u_far_end.write_lines;
    answered = u_harness.g_far[ACK_PORT].u_far_end.writes_answered;
    for (int i = 0; i < 4; i++) u_harness.u_host.queue_write(ACK_PORT, first_line + i);
    if (cut) begin
      wait (u_harness.g_far[ACK_PORT].u_far_end.assembling == 1'b1);
    end else begin
      wait (u_harness.g_far[ACK_PORT].u_far_end.write_lines > lines);
    end
    if (u_harness.g_far[ACK_PORT].u_far_end.writes_answered != answered) fail($sformatf("%s: a write was answered too soon", name));
    open_writes = far_writes_open(ACK_PORT);
    lines = u_harness.g_far[ACK_PORT].u_far_end.write_lines - lines;

    u_harness.u_host.forget_written();
    u_harness.core_reset_alone(8);
    answered = u_harness.g_far[ACK_PORT].u_far_end.writes_answered;
    for (int i = 0; i < 4; i++) u_harness.u_host.queue_write(ACK_PORT, first_line + i);
    for (int i = 0; i < 4; i++) u_harness.u_host.queue_read(ACK_PORT, first_line + i);
    compared = u_harness.u_host.lines_compared[ACK_PORT];

    if (fault == "keep_ack") begin
      force u_harness.dut.u_port1.u_link_state.writes_flushed = '0;
      $display("NOTE %0.3f ns: fault keep_ack applied", $realtime);
    end
    first_command();
    stale_answers = u_harness.g_far[ACK_PORT].u_far_end.writes_answered - answered;
    u_harness.allow_cut_lines(1'b0);

    // Every write taken before the reset has been answered by now
    u_harness.g_far[ACK_PORT].u_far_end.latency_min = 12;
    u_harness.g_far[ACK_PORT].u_far_end.latency_max = 40;
    u_harness.g_far[ACK_PORT].u_far_end.corrupt_from = u_harness.g_far[ACK_PORT].u_far_end.now;
    u_harness.g_far[ACK_PORT].u_far_end.corrupt_channel = channel;
    u_harness.g_far[ACK_PORT].u_far_end.corrupt_writes = 1;
    $display("FIGURE %s: %0d writes open on link %0d and %0d whole lines received at the reset, %0d acknowledges after the release, first command taken at edge %0d",
             name, open_writes, ACK_PORT, lines, stale_answers, taken_edge);
    if (stale_answers == 0) fail($sformatf("%s: no acknowledge was still to come at the release", name));

    started = $realtime;
    while ((u_harness.u_host.directed.size() > 0 || u_harness.u_host.cmd_pending || u_harness.u_host.all_outstanding() > 0)
           && $realtime - started < 20000.0) begin
      #100.0;
    end
    if (fault == "keep_ack") release u_harness.dut.u_port1.u_link_state.writes_flushed;
    if (u_harness.u_host.lines_compared[ACK_PORT] - compared != 4) begin
      fail($sformatf("%s: %0d of 4 lines read back and compared", name, u_harness.u_host.lines_compared[ACK_PORT] - compared));
    end
    if (u_harness.g_far[ACK_PORT].u_far_end.writes_corrupted == 0) fail($sformatf("%s: no write line was corrupted", name));
    wait_pools_full(name);

    u_harness.register_read(REG_MARK + ACK_PORT, value);
    if (value !== channel) fail($sformatf("%s: MARK_%0d reads %0d, expected %0d", name, ACK_PORT, value, channel));
    u_harness.register_read(REG_STATUS, value);
    if (value !== 32'd0) fail($sformatf("%s: STATUS reads 0x%08h", name, value));
    u_harness.register_write(REG_MARK + ACK_PORT, 32'd7);
    u_harness.g_far[ACK_PORT].u_far_end.writes_corrupted = 0;
  endtask

  task automatic case_write_ack();
    write_ack_round("acknowledges to come", 1'b0, 2, 32);
    write_ack_round("write line cut", 1'b1, 3, 40);
    if (u_harness.g_far[ACK_PORT].u_far_end.late_answers != 0) begin
      fail($sformatf("far end %0d answered %0d commands past its response limit", ACK_PORT,
                     u_harness.g_far[ACK_PORT].u_far_end.late_answers));
    end
  endtask

  // --------------------------------------------------------------------------
  // Resets shorter than the read pipeline
  // --------------------------------------------------------------------------

  // Waits for a decoded beat on any partition's outputs, so that the
  // decoders hold pops when the reset comes
  task automatic wait_decoded_beat(int port);
    real started;
    started = $realtime;
    while ((port < 0 ? u_harness.dut.rd_valid === '0 : u_harness.dut.rd_valid[port] !== 1'b1)
           && $realtime - started < 5000.0) begin
      @(negedge u_harness.clk_core);
    end
    if (port < 0 ? u_harness.dut.rd_valid === '0 : u_harness.dut.rd_valid[port] !== 1'b1) begin
      fail("no decoded beat to cut with the reset");
    end
  endtask

  // Core resets of 1 to 5 cycles in mid-traffic, each with a command offered
  // in the first cycle after it
  task automatic case_short_core();
    u_harness.u_host.issue = 1'b1;
    for (int cycles = 1; cycles <= 5; cycles++) begin
      #1000.0;
      wait_mid_traffic();
      wait_decoded_beat(-1);
      reset_and_first_command(cycles, 8 + cycles, 1'b1);
      $display("FIGURE core reset of %0d cycles at %0.3f ns with %0d reads waiting: first command taken at edge %0d",
               cycles, reset_at, reads_at_reset.sum(), taken_edge);
    end
    #3000.0;
    u_harness.drain(20000.0);
    wait_pools_full("after the short core resets");
    read_back_all("after the short core resets");
  endtask

  // Link resets of one port while its six reads are outstanding and their
  // lines are in the decoder. The reset starts just before a falling edge of
  // the fast clock, at which the far end samples it.
  localparam int LINK_PORT = 1;

  task automatic case_short_link();
    int  widths [] = '{1, 2, 3, 5};
    int  compared;
    real started;
    foreach (widths[index]) begin
      compared = u_harness.u_host.lines_compared[LINK_PORT];
      for (int line = 0; line < 6; line++) u_harness.u_host.queue_read(LINK_PORT, 16 * index + line);
      wait (u_harness.u_host.directed.size() == 0 && !u_harness.u_host.cmd_pending);
      if (u_harness.u_host.reads_outstanding(LINK_PORT) != 6) begin
        fail($sformatf("%0d reads outstanding on port %0d, not 6", u_harness.u_host.reads_outstanding(LINK_PORT), LINK_PORT));
      end
      wait_decoded_beat(LINK_PORT);
      @(posedge u_harness.clk_mem_fast);
      #0.575;
      u_harness.rst_mem_n[LINK_PORT] = 1'b0;
      repeat (widths[index]) @(posedge u_harness.clk_core);
      #0.25;
      u_harness.rst_mem_n[LINK_PORT] = 1'b1;
      $display("FIGURE link reset of port %0d for %0d core cycles at %0.3f ns", LINK_PORT, widths[index], $realtime);
      started = $realtime;
      while (u_harness.u_host.reads_outstanding(LINK_PORT) > 0 && $realtime - started < 5000.0) #100.0;
      if (u_harness.u_host.lines_compared[LINK_PORT] - compared != 6) begin
        fail($sformatf("link reset of %0d cycles: %0d of 6 lines read back and compared", widths[index],
                       u_harness.u_host.lines_compared[LINK_PORT] - compared));
      end
    end
    wait_pools_full("after the short link resets");
  endtask

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  task automatic finish();
    int lines;
    int compared;
    u_harness.g_far[0].u_far_end.report();
    u_harness.g_far[1].u_far_end.report();
    u_harness.g_far[2].u_far_end.report();
    u_harness.g_far[3].u_far_end.report();
    lines = 0;
    compared = 0;
    for (int p = 0; p < PORTS; p++) begin
      $display("FIGURE port %0d reads %0d writes %0d lines returned %0d compared %0d", p,
               u_harness.u_host.reads_accepted[p], u_harness.u_host.writes_accepted[p], u_harness.u_host.lines_checked[p],
               u_harness.u_host.lines_compared[p]);
      lines += u_harness.u_host.lines_checked[p];
      compared += u_harness.u_host.lines_compared[p];
    end
    $display("FIGURE errors: bench %0d, host %0d, far ends %0d", u_harness.errors, u_harness.u_host.errors,
             u_harness.far_errors());
    if (u_harness.all_errors() == 0) begin
      $display("CORE RESET PASS: case %s, first command at edge %0d, %0d lines returned, %0d compared", case_name,
               taken_edge, lines, compared);
    end else begin
      $display("CORE RESET FAIL: case %s, %0d errors, %0d lines returned", case_name, u_harness.all_errors(), lines);
      $error("core reset check failed");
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
    void'($value$plusargs("fault=%s", fault));
    $display("NOTE case %s, fault %s", case_name, fault);

    #40.0;
    u_harness.rst_mem_n = 4'b1111;
    #7.3;
    u_harness.rst_core_n = 1'b1;
    wait (u_harness.host_cmd_ready === 1'b1);

    case (case_name)
      "traffic":    case_traffic();
      "slow_port":  case_slow_port();
      "write_ack":  case_write_ack();
      "short_core": case_short_core();
      "short_link": case_short_link();
      default:      fail($sformatf("unknown case %s", case_name));
    endcase
    if (!(fault inside {"none", "zero_credits", "rate_strobe", "keep_ack"})) fail($sformatf("unknown fault %s", fault));
    finish();
  end

endmodule
