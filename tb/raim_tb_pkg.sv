// ============================================================================
// raim_tb_pkg.sv : far ends, commands and scoreboard of the testbench
// ============================================================================

package raim_tb_pkg;

  import raim_ref_pkg::*;

  localparam int PORTS        = 4;
  localparam int TAGS         = 256;
  localparam int ERROR_LIMIT  = 20;
  localparam int MARK_NONE_BIT     = 5;

  // --------------------------------------------------------------------------
  // Errors
  // --------------------------------------------------------------------------

  int errors = 0;
  bit verbose = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) $display("ERROR %0.2f ns: %s", $realtime, message);
  endfunction

  function automatic void trace(string message);
    if (verbose) $display("%0.2f ns: %s", $realtime, message);
  endfunction

  function automatic logic [5:0] mark_bit(int mark);
    if (mark >= 0 && mark < CHANNELS) return 6'b1 << mark;
    return 6'b1 << MARK_NONE_BIT;
  endfunction

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  // xorshift64*, so that a run repeats from its seed alone
  class raim_random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ seed;
      if (state == 0) state = 64'd1;
    endfunction

    function logic [31:0] next();
      logic [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % limit);
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function line_t line();
      line_t value;
      for (int w = 0; w < LINE_BEATS * 4; w++) value[w / 4][32*(w % 4) +: 32] = next();
      return value;
    endfunction

    function enables_t enables();
      enables_t value;
      for (int k = 0; k < LINE_BEATS; k++) value[k] = next();
      return value;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Far end of one port
  // --------------------------------------------------------------------------

  class raim_program;
    raim_attempt attempts [$];
  endclass

  class raim_far_end;
    int                  port;
    link_line_t          memory [int];

    // Link conditions
    int                  skew [CHANNELS];
    logic [CHANNELS-1:0] dead;
    logic [CHANNELS-1:0] late;
    logic [CHANNELS-1:0] lost_start;
    logic [CHANNELS-1:0] marginal;
    int                  late_cycles;
    int                  latency_min;
    int                  latency_max;
    int                  ready_percent;
    bit                  stale;
    longint              seed;

    // Faults by port line address
    raim_program         programs [int];
    raim_program         write_programs [int];

    // Counts by port line address
    int                  reads [int];
    int                  read_commands [int];
    int                  writes [int];
    int                  stored [int];

    // State shown by the model
    int                  outstanding;
    int                  writes_waiting;
    int                  idle_cycles;
    int                  rate;
    bit                  cut_allowed;
    int                  late_answers;

    // Set while the chains shift, when the link pins carry scan data
    bit                  deaf;

    function new(int port);
      this.port = port;
      for (int c = 0; c < CHANNELS; c++) skew[c] = 0;
      dead = '0;
      late = '0;
      lost_start = '0;
      marginal = '0;
      late_cycles = 24;
      latency_min = 8;
      latency_max = 40;
      ready_percent = 90;
      stale = 1'b0;
      seed = port;
      outstanding = 0;
      writes_waiting = 0;
      idle_cycles = 0;
      rate = 0;
      cut_allowed = 1'b0;
      late_answers = 0;
      deaf = 1'b0;
    endfunction

    function int host_address(int port_address);
      return (port_address << 2) | port;
    endfunction

    function link_line_t line_at(int port_address);
      if (!memory.exists(port_address)) memory[port_address] = raim_code::encode_line(raim_code::initial_line(host_address(port_address)));
      return memory[port_address];
    endfunction

    function void program_read(int port_address, raim_attempt attempt);
      if (!programs.exists(port_address)) programs[port_address] = new();
      programs[port_address].attempts.push_back(attempt);
    endfunction

    function void program_write(int port_address, logic [CHANNELS-1:0] failing);
      raim_attempt attempt;
      attempt = new(failing);
      if (!write_programs.exists(port_address)) write_programs[port_address] = new();
      write_programs[port_address].attempts.push_back(attempt);
    endfunction

    function void attempts_of(input int port_address, output raim_attempt attempts [$]);
      attempts = {};
      if (programs.exists(port_address)) attempts = programs[port_address].attempts;
    endfunction

    function raim_attempt next_read_faults(int port_address);
      if (!programs.exists(port_address)) return null;
      if (programs[port_address].attempts.size() == 0) return null;
      return programs[port_address].attempts.pop_front();
    endfunction

    function logic [CHANNELS-1:0] next_write_faults(int port_address);
      raim_attempt attempt;
      if (!write_programs.exists(port_address)) return '0;
      if (write_programs[port_address].attempts.size() == 0) return '0;
      attempt = write_programs[port_address].attempts.pop_front();
      return attempt.crc_fail;
    endfunction

    function int count_of(ref int counts [int], input int port_address);
      if (!counts.exists(port_address)) return 0;
      return counts[port_address];
    endfunction

    // Stores a symbol error in the far end's copy of a line
    function void corrupt(int port_address, int beat, int position, symbol_t flip);
      link_line_t line;
      int         channel;
      int         slot;
      line = line_at(port_address);
      channel = raim_code::channel_of(position);
      for (int s = 0; s < 5; s++) begin
        if (raim_code::position_of(channel, s) == position) slot = s;
      end
      line[channel][beat][8*slot +: 8] = line[channel][beat][8*slot +: 8] ^ flip;
      memory[port_address] = line;
    endfunction

    // Rebuilds a channel that missed writes from the other four
    function void rebuild_channel(int channel);
      line_t      data;
      link_line_t fresh;
      link_line_t old;
      foreach (memory[address]) begin
        old = memory[address];
        void'(raim_code::decode_line(old, channel, data));
        fresh = raim_code::encode_line(data);
        old[channel] = fresh[channel];
        memory[address] = old;
      end
    endfunction
  endclass

  raim_far_end far [PORTS];

  // A host write still to reach its far end
  typedef struct {
    int port;
    int address;
    int seen;
  } write_check_t;

  // --------------------------------------------------------------------------
  // Host commands
  // --------------------------------------------------------------------------

  class raim_command;
    bit                  write;
    bit                  partial;
    int                  port;
    int                  port_address;
    int                  host_address;
    int                  tag;
    line_t               data;
    enables_t            enables;

    longint              offered_cycle;
    bit                  accepted;
    longint              accept_cycle;
    longint              serial;
    bit                  done;
    bit                  discarded;
    logic [1:0]          status;

    raim_line            expected;
    raim_attempt         attempts [$];
    logic [CHANNELS-1:0] dead;
    logic [CHANNELS-1:0] late;
    logic [CHANNELS-1:0] marginal;
    logic [5:0]          marks;
    int                  retry_limit;
    bit                  hold;
    bit                  data_wrong;

    function new(bit write, bit partial, int port, int port_address);
      this.write = write;
      this.partial = partial;
      this.port = port;
      this.port_address = port_address;
      this.host_address = (port_address << 2) | port;
      this.tag = 0;
      this.data = '0;
      this.enables = '0;
      this.offered_cycle = 0;
      this.accepted = 1'b0;
      this.accept_cycle = 0;
      this.serial = 0;
      this.done = 1'b0;
      this.discarded = 1'b0;
      this.status = 2'd0;
      this.expected = null;
      this.attempts = {};
      this.dead = '0;
      this.late = '0;
      this.marginal = '0;
      this.marks = '0;
      this.retry_limit = 2;
      this.hold = 1'b0;
      this.data_wrong = 1'b0;
    endfunction

    function string describe();
      string kind;
      kind = write ? (partial ? "partial write" : "write") : "read";
      return $sformatf("%s port %0d line 0x%0h tag %0d", kind, port, port_address, tag);
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------

  class raim_scoreboard;
    raim_line_store store;
    raim_command    outstanding [int];
    raim_command    discarded [int];
    raim_command    current [PORTS];
    int             beat [PORTS];
    logic [1:0]     line_status [PORTS];
    longint         first_cycle [PORTS];
    bit             line_bad [PORTS];
    logic [5:0]     marks [PORTS];
    bit             hold [PORTS];
    int             retry_limit;
    longint         serial;
    int             max_drain;
    int             returned [PORTS][3];
    int             next_tag [PORTS];
    write_check_t   unsent [$];

    function new();
      store = new();
      for (int p = 0; p < PORTS; p++) begin
        current[p] = null;
        beat[p] = 0;
        line_status[p] = 2'd0;
        first_cycle[p] = 0;
        line_bad[p] = 1'b0;
        marks[p] = mark_bit(NO_MARK);
        hold[p] = 1'b0;
        next_tag[p] = 0;
        for (int s = 0; s < 3; s++) returned[p][s] = 0;
      end
      retry_limit = 2;
      serial = 0;
      max_drain = 0;
    endfunction

    function int key_of(int port, int tag);
      return port * TAGS + tag;
    endfunction

    function int take_tag(int port);
      int tag;
      for (int i = 0; i < TAGS; i++) begin
        tag = next_tag[port];
        next_tag[port] = (next_tag[port] + 1) % TAGS;
        if (!outstanding.exists(key_of(port, tag)) && !discarded.exists(key_of(port, tag))) return tag;
      end
      fail($sformatf("no free tag on port %0d", port));
      return 0;
    endfunction

    // Marks that may be in use from now on, also for reads in flight
    function void add_marks(int port, logic [5:0] added);
      marks[port] = marks[port] | added;
      foreach (outstanding[key]) begin
        if (outstanding[key].port == port) outstanding[key].marks = outstanding[key].marks | added;
      end
    endfunction

    function void settle_marks(int port, int mark);
      if (!marks[port][mark < CHANNELS ? mark : MARK_NONE_BIT]) begin
        fail($sformatf("port %0d reports mark %0d; expected one of %b (bits 0-4 channels, 5 none)", port, mark, marks[port]));
      end
      marks[port] = mark_bit(mark);
    endfunction

    // A marginal channel may or may not be flagged late, so both are allowed
    function logic [2:0] predict(raim_line line, raim_attempt attempts [$], int port, logic [5:0] with_marks,
                                 logic [CHANNELS-1:0] dead, logic [CHANNELS-1:0] late, logic [CHANNELS-1:0] marginal,
                                 int limit, bit held, output bit wrong);
      logic [CHANNELS-1:0] new_marks;
      logic [2:0]          allowed;
      bit                  also_wrong;
      allowed = raim_code::predict_read(line, attempts, dead, late, with_marks, limit, held, new_marks, wrong);
      if (new_marks != 0) add_marks(port, {1'b0, new_marks});
      if (marginal != 0) begin
        allowed = allowed | raim_code::predict_read(line, attempts, dead, late | marginal, with_marks, limit, held,
                                                    new_marks, also_wrong);
        if (new_marks != 0) add_marks(port, {1'b0, new_marks});
        wrong = wrong | also_wrong;
      end
      return allowed;
    endfunction

    // ------------------------------------------------------------------------
    // Acceptance
    // ------------------------------------------------------------------------

    function void expect_sent(raim_command command);
      write_check_t check;
      check.port = command.port;
      check.address = command.port_address;
      check.seen = far[command.port].count_of(far[command.port].writes, command.port_address);
      unsent.push_back(check);
    endfunction

    // Whether every write accepted for the port has reached its far end
    function bit writes_sent(int port);
      for (int i = unsent.size() - 1; i >= 0; i--) begin
        if (far[unsent[i].port].count_of(far[unsent[i].port].writes, unsent[i].address) > unsent[i].seen) unsent.delete(i);
      end
      foreach (unsent[i]) begin
        if (unsent[i].port == port) return 1'b0;
      end
      return 1'b1;
    endfunction

    function void accept(raim_command command, longint cycle);
      raim_line            line;
      raim_attempt         attempts [$];
      logic [2:0]          allowed;
      bit                  wrong;
      int                  key;

      command.accepted = 1'b1;
      command.accept_cycle = cycle;
      command.serial = serial++;
      line = store.get(command.host_address);

      if (!command.write) begin
        key = key_of(command.port, command.tag);
        if (outstanding.exists(key)) fail($sformatf("bench reused tag %0d on port %0d", command.tag, command.port));
        command.expected = line.copy();
        far[command.port].attempts_of(command.port_address, command.attempts);
        command.dead = far[command.port].dead;
        command.late = far[command.port].late | far[command.port].lost_start;
        command.marginal = far[command.port].marginal;
        command.marks = marks[command.port];
        command.retry_limit = retry_limit;
        command.hold = hold[command.port];
        void'(predict(command.expected, command.attempts, command.port, command.marks, command.dead, command.late,
                      command.marginal, command.retry_limit, command.hold, wrong));
        outstanding[key] = command;
      end else if (!command.partial) begin
        expect_sent(command);
        store.full_write(command.host_address, command.data);
        command.done = 1'b1;
      end else begin
        expect_sent(command);

        // The merge read decides between a merged line and poison
        far[command.port].attempts_of(command.port_address, attempts);
        allowed = predict(line, attempts, command.port, marks[command.port], far[command.port].dead,
                          far[command.port].late | far[command.port].lost_start, far[command.port].marginal, retry_limit,
                          hold[command.port], wrong);
        if (allowed[2] && allowed != ALLOW_UNCORR) begin
          line.unknown = 1'b1;
        end
        store.partial_write(command.host_address, command.data, command.enables, allowed == ALLOW_UNCORR);
        command.done = 1'b1;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Read returns
    // ------------------------------------------------------------------------

    function void read_beat(int port, logic valid, beat_t data, logic [7:0] tag, logic first, logic last,
                            logic [1:0] status, longint cycle);
      raim_command command;
      logic [2:0]  allowed;
      bit          wrong;
      int          key;
      int          drain;

      if (!valid) begin
        if (current[port] != null) begin
          fail($sformatf("port %0d: line of %s stopped after beat %0d", port, current[port].describe(), beat[port] - 1));
          current[port] = null;
        end
        return;
      end

      if (first) begin
        if (current[port] != null) begin
          fail($sformatf("port %0d: first beat while %s had %0d beats", port, current[port].describe(), beat[port]));
        end
        current[port] = null;
        key = key_of(port, tag);
        if (!outstanding.exists(key)) begin
          if (discarded.exists(key)) fail($sformatf("port %0d: tag %0d returned, but its read was discarded by a core reset", port, tag));
          else fail($sformatf("port %0d: unexpected line with tag %0d", port, tag));
          return;
        end
        command = outstanding[key];
        trace($sformatf("host: %s returns with status %0d", command.describe(), status));
        foreach (outstanding[other]) begin
          if (outstanding[other].port == port && outstanding[other].port_address == command.port_address &&
              outstanding[other].serial < command.serial) begin
            fail($sformatf("port %0d: %s returned ahead of the older %s", port, command.describe(), outstanding[other].describe()));
          end
        end
        current[port] = command;
        beat[port] = 0;
        line_status[port] = status;
        first_cycle[port] = cycle;
        line_bad[port] = 1'b0;
        allowed = predict(command.expected, command.attempts, port, command.marks, command.dead, command.late,
                          command.marginal, command.retry_limit, command.hold, wrong);
        if (wrong) fail($sformatf("bench fault: the errors injected for %s exceed the code", command.describe()));
        if (status > 2 || !allowed[status]) begin
          fail($sformatf("port %0d: %s returned status %0d; allowed set %b (uncorrectable, corrected, good)",
                         port, command.describe(), status, allowed));
        end
      end else begin
        if (current[port] == null) begin
          fail($sformatf("port %0d: beat with tag %0d outside a line", port, tag));
          return;
        end
        command = current[port];
        if (tag != command.tag) fail($sformatf("port %0d: tag changed from %0d to %0d inside a line", port, command.tag, tag));
        if (status != line_status[port]) fail($sformatf("port %0d: status changed inside the line of %s", port, command.describe()));
      end

      if (last != (beat[port] == LINE_BEATS - 1)) begin
        fail($sformatf("port %0d: last is %0d on beat %0d of %s", port, last, beat[port], command.describe()));
      end
      if (line_status[port] != STATUS_UNCORR && !command.expected.unknown && !line_bad[port] &&
          data !== command.expected.value[beat[port]]) begin
        fail($sformatf("port %0d: %s beat %0d data %h, expected %h", port, command.describe(), beat[port], data,
                       command.expected.value[beat[port]]));
        line_bad[port] = 1'b1;
      end

      if (beat[port] == LINE_BEATS - 1 || last) begin
        drain = int'(cycle - first_cycle[port]) + 1;
        if (drain > max_drain) max_drain = drain;
        command.status = line_status[port];
        command.done = 1'b1;
        if (line_status[port] <= 2) returned[port][line_status[port]]++;
        outstanding.delete(key_of(port, command.tag));
        current[port] = null;
      end else begin
        beat[port]++;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    function void core_reset();
      foreach (outstanding[key]) begin
        outstanding[key].discarded = 1'b1;
        outstanding[key].done = 1'b1;
        discarded[key] = outstanding[key];
      end
      outstanding.delete();
      unsent.delete();
      for (int p = 0; p < PORTS; p++) begin
        current[p] = null;
        marks[p] = mark_bit(NO_MARK);
        hold[p] = 1'b0;
      end
      retry_limit = 2;
    endfunction

    // Far-end copy of a line as the host's writes and the stored errors make it
    function link_line_t expected_far(raim_line line);
      link_line_t link;
      int         channel;
      int         slot;
      link = raim_code::encode_line(line.value);
      foreach (line.stored[i]) begin
        channel = raim_code::channel_of(line.stored[i].position);
        for (int s = 0; s < 5; s++) begin
          if (raim_code::position_of(channel, s) == line.stored[i].position) slot = s;
        end
        link[channel][line.stored[i].beat][8*slot +: 8] = link[channel][line.stored[i].beat][8*slot +: 8] ^ line.stored[i].flip;
      end
      return link;
    endfunction

    // After a core reset the far end holds what the lost writes left; each
    // line must be one that the host wrote.
    function void resync();
      raim_line   line;
      line_t      data;
      logic [1:0] status;
      int         host;

      for (int p = 0; p < PORTS; p++) begin
        foreach (far[p].memory[address]) begin
          host = far[p].host_address(address);
          line = store.get(host);
          if (line.poison || line.unknown) continue;
          if (far[p].memory[address] == expected_far(line)) continue;
          status = raim_code::decode_line(far[p].memory[address], NO_MARK, data);
          if (status != STATUS_GOOD) begin
            fail($sformatf("after core reset, port %0d line 0x%0h is not a clean codeword in the far end", p, address));
            line.unknown = 1'b1;
          end else if (!store.in_history(host, data)) begin
            fail($sformatf("after core reset, port %0d line 0x%0h holds data that the host never wrote", p, address));
            line.unknown = 1'b1;
          end else begin
            line.value = data;
            line.stored = {};
            store.remember(line);
          end
        end
      end

      // Lines that no write reached
      foreach (store.lines[host]) begin
        line = store.lines[host];
        if (far[host & 3].memory.exists(host >> 2) || line.poison || line.unknown) continue;
        data = raim_code::initial_line(host);
        if (!store.in_history(host, data)) begin
          fail($sformatf("after core reset, host line 0x%0h was never written in the far end", host));
        end
        line.value = data;
        line.stored = {};
      end
    endfunction

    // The far end must hold exactly the code of the last write accepted,
    // apart from a channel that may be marked and so may have missed writes.
    function void check_far_ends();
      raim_line   line;
      link_line_t expected;
      link_line_t held;
      int         host;

      for (int p = 0; p < PORTS; p++) begin
        foreach (far[p].memory[address]) begin
          host = far[p].host_address(address);
          line = store.get(host);
          // The poison pattern is the block's own choice; reads of it are checked
          if (line.unknown || line.poison) continue;
          held = far[p].memory[address];
          expected = expected_far(line);
          for (int c = 0; c < CHANNELS; c++) begin
            if (!marks[p][c] && held[c] != expected[c]) begin
              fail($sformatf("port %0d line 0x%0h: channel %0d of the far end differs from the last write accepted", p, address, c));
            end
          end
        end
      end
    endfunction

    function int pending(int port);
      int count;
      count = 0;
      foreach (outstanding[key]) begin
        if (outstanding[key].port == port) count++;
      end
      return count;
    endfunction

    function void report_missing();
      int shown;
      shown = 0;
      foreach (outstanding[key]) begin
        if (shown < 8) fail($sformatf("missing return: %s accepted in cycle %0d", outstanding[key].describe(),
                                      outstanding[key].accept_cycle));
        shown++;
      end
    endfunction
  endclass

  raim_scoreboard board;

endpackage
