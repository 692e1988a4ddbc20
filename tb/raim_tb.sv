// ============================================================================
// raim_tb.sv : self-checking top-level testbench
// ============================================================================

module raim_tb;

  import raim_ref_pkg::*;
  import raim_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_RETRY_LIMIT = 8'h01;
  localparam logic [7:0] REG_RATE        = 8'h02;
  localparam logic [7:0] REG_RATE_STATUS = 8'h03;
  localparam logic [7:0] REG_MARK        = 8'h04;
  localparam logic [7:0] REG_SCRUB_CTRL  = 8'h08;
  localparam logic [7:0] REG_SCRUB_LIMIT = 8'h09;
  localparam logic [7:0] REG_STATUS      = 8'h0A;
  localparam logic [7:0] REG_ERROR_ADDR  = 8'h0B;
  localparam logic [7:0] REG_CRC_COUNT   = 8'h0C;
  localparam logic [7:0] REG_CE_COUNT    = 8'h10;
  localparam logic [7:0] REG_UE_COUNT    = 8'h14;
  localparam logic [7:0] REG_RETRY_COUNT = 8'h18;

  localparam logic [31:0] BLOCK_ID = 32'h5241_494D;

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------

  string  test_name = "workload";
  longint seed = 1;
  real    core_period = 1.0;
  real    watchdog_ns = 40000.0;
  // Skew absorbed at the built ALIGN_DEPTH of 4, which is ALIGN_DEPTH - 4
  // beats by the Cardwell-RAIM specification, section 5.2. A channel one beat
  // later may or may not be flagged; a later one always is.
  localparam int ABSORBED_SKEW = 0;

  int     absorbed_skew = ABSORBED_SKEW;

  // Quiet time after a link reset, and the port cycles allowed after it for
  // the synchronizers, both crossings and the top's issue logic
  localparam int LINK_QUIET_CYCLES = 256;
  localparam int RESEND_ALLOWANCE  = 32;

  // A channel this many port cycles late still owes its line, since the far
  // end answers within 192 cycles. It is more than half of that limit.
  localparam int LONG_LATE_CYCLES = 140;

  // Core cycles for a write line taken at the host pins to reach its port
  localparam int NEW_LINE_CYCLES = 200;

  raim_random random;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic clk_core     = 1'b0;
  logic clk_mem_fast = 1'b0;
  logic clk_mem_slow = 1'b0;
  logic clk_scan     = 1'b0;

  // The host side and the far ends follow the scan clock in test mode, as
  // every block clock does. Each copy is written together with its source,
  // which leaves the order of events at the functional clocks unchanged.
  logic scan_mode       = 1'b0;
  logic scan_en         = 1'b0;
  logic [39:0] scan_in  = '0;
  bit   scan_clock_on   = 1'b0;
  logic host_clock      = 1'b0;
  logic link_clock_fast = 1'b0;
  logic link_clock_slow = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #(0.3);
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
      if (!scan_mode) host_clock = clk_core;
    end
  end

  initial begin
    #(0.137);
    forever begin
      #(0.625);
      clk_mem_fast = ~clk_mem_fast;
      if (!scan_mode) link_clock_fast = clk_mem_fast;
    end
  end

  // 1.667 ns from half periods of 0.833 and 0.834 ns
  initial begin
    #(0.291);
    forever begin
      #(0.833);
      clk_mem_slow = ~clk_mem_slow;
      if (!scan_mode) link_clock_slow = clk_mem_slow;
      #(0.834);
      clk_mem_slow = ~clk_mem_slow;
      if (!scan_mode) link_clock_slow = clk_mem_slow;
    end
  end

  // The tester runs the scan clock only in test mode
  initial begin
    forever begin
      wait (scan_clock_on);
      #(5.0);
      clk_scan = 1'b1;
      host_clock = 1'b1;
      link_clock_fast = 1'b1;
      link_clock_slow = 1'b1;
      #(5.0);
      clk_scan = 1'b0;
      host_clock = 1'b0;
      link_clock_fast = 1'b0;
      link_clock_slow = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  // Resets start released and fall just after time zero, so that the
  // synchronizers' asynchronous assertion sees an edge from any start state.
  logic                 rst_core_n = 1'b1;
  logic [3:0]           rst_mem_n  = 4'b1111;

  logic                 host_cmd_valid   = 1'b0;
  logic                 host_cmd_ready;
  logic                 host_cmd_write   = 1'b0;
  logic                 host_cmd_partial = 1'b0;
  logic [27:0]          host_cmd_addr    = '0;
  logic [7:0]           host_cmd_tag     = '0;

  logic                 host_wr_valid = 1'b0;
  logic                 host_wr_ready;
  logic [127:0]         host_wr_data  = '0;
  logic [15:0]          host_wr_be    = '0;
  logic                 host_wr_last  = 1'b0;

  logic [3:0]           rd_valid;
  logic [127:0]         rd_data   [4];
  logic [7:0]           rd_tag    [4];
  logic [3:0]           rd_first;
  logic [3:0]           rd_last;
  logic [1:0]           rd_status [4];

  logic                 reg_req   = 1'b0;
  logic                 reg_ack;
  logic                 reg_write = 1'b0;
  logic [7:0]           reg_addr  = '0;
  logic [31:0]          reg_wdata = '0;
  logic [31:0]          reg_rdata;

  logic [39:0]          scan_out;

  logic [219:0]         rx_data   [4];
  logic [4:0]           rx_valid  [4];
  logic [4:0]           rx_start  [4];
  logic [219:0]         tx_data   [4];
  logic [4:0]           tx_valid  [4];
  logic [4:0]           tx_start  [4];
  logic                 cmd_valid [4];
  logic                 cmd_ready [4];
  logic                 cmd_write [4];
  logic [25:0]          cmd_addr  [4];
  logic                 wack_valid [4];
  logic [4:0]           wack_ok   [4];
  logic                 mem_rate  [4];

  raim_top dut (
    .clk_core         (clk_core),
    .clk_mem_fast     (clk_mem_fast),
    .clk_mem_slow     (clk_mem_slow),
    .clk_scan         (clk_scan),
    .rst_core_n       (rst_core_n),
    .rst_mem0_n       (rst_mem_n[0]),
    .rst_mem1_n       (rst_mem_n[1]),
    .rst_mem2_n       (rst_mem_n[2]),
    .rst_mem3_n       (rst_mem_n[3]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .host_cmd_valid   (host_cmd_valid),
    .host_cmd_ready   (host_cmd_ready),
    .host_cmd_write   (host_cmd_write),
    .host_cmd_partial (host_cmd_partial),
    .host_cmd_addr    (host_cmd_addr),
    .host_cmd_tag     (host_cmd_tag),
    .host_wr_valid    (host_wr_valid),
    .host_wr_ready    (host_wr_ready),
    .host_wr_data     (host_wr_data),
    .host_wr_be       (host_wr_be),
    .host_wr_last     (host_wr_last),
    .host_rd0_valid   (rd_valid[0]),
    .host_rd0_data    (rd_data[0]),
    .host_rd0_tag     (rd_tag[0]),
    .host_rd0_first   (rd_first[0]),
    .host_rd0_last    (rd_last[0]),
    .host_rd0_status  (rd_status[0]),
    .host_rd1_valid   (rd_valid[1]),
    .host_rd1_data    (rd_data[1]),
    .host_rd1_tag     (rd_tag[1]),
    .host_rd1_first   (rd_first[1]),
    .host_rd1_last    (rd_last[1]),
    .host_rd1_status  (rd_status[1]),
    .host_rd2_valid   (rd_valid[2]),
    .host_rd2_data    (rd_data[2]),
    .host_rd2_tag     (rd_tag[2]),
    .host_rd2_first   (rd_first[2]),
    .host_rd2_last    (rd_last[2]),
    .host_rd2_status  (rd_status[2]),
    .host_rd3_valid   (rd_valid[3]),
    .host_rd3_data    (rd_data[3]),
    .host_rd3_tag     (rd_tag[3]),
    .host_rd3_first   (rd_first[3]),
    .host_rd3_last    (rd_last[3]),
    .host_rd3_status  (rd_status[3]),
    .reg_req          (reg_req),
    .reg_ack          (reg_ack),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .mem0_rx_data     (rx_data[0]),
    .mem0_rx_valid    (rx_valid[0]),
    .mem0_rx_start    (rx_start[0]),
    .mem0_tx_data     (tx_data[0]),
    .mem0_tx_valid    (tx_valid[0]),
    .mem0_tx_start    (tx_start[0]),
    .mem0_cmd_valid   (cmd_valid[0]),
    .mem0_cmd_ready   (cmd_ready[0]),
    .mem0_cmd_write   (cmd_write[0]),
    .mem0_cmd_addr    (cmd_addr[0]),
    .mem0_wack_valid  (wack_valid[0]),
    .mem0_wack_ok     (wack_ok[0]),
    .mem0_rate        (mem_rate[0]),
    .mem1_rx_data     (rx_data[1]),
    .mem1_rx_valid    (rx_valid[1]),
    .mem1_rx_start    (rx_start[1]),
    .mem1_tx_data     (tx_data[1]),
    .mem1_tx_valid    (tx_valid[1]),
    .mem1_tx_start    (tx_start[1]),
    .mem1_cmd_valid   (cmd_valid[1]),
    .mem1_cmd_ready   (cmd_ready[1]),
    .mem1_cmd_write   (cmd_write[1]),
    .mem1_cmd_addr    (cmd_addr[1]),
    .mem1_wack_valid  (wack_valid[1]),
    .mem1_wack_ok     (wack_ok[1]),
    .mem1_rate        (mem_rate[1]),
    .mem2_rx_data     (rx_data[2]),
    .mem2_rx_valid    (rx_valid[2]),
    .mem2_rx_start    (rx_start[2]),
    .mem2_tx_data     (tx_data[2]),
    .mem2_tx_valid    (tx_valid[2]),
    .mem2_tx_start    (tx_start[2]),
    .mem2_cmd_valid   (cmd_valid[2]),
    .mem2_cmd_ready   (cmd_ready[2]),
    .mem2_cmd_write   (cmd_write[2]),
    .mem2_cmd_addr    (cmd_addr[2]),
    .mem2_wack_valid  (wack_valid[2]),
    .mem2_wack_ok     (wack_ok[2]),
    .mem2_rate        (mem_rate[2]),
    .mem3_rx_data     (rx_data[3]),
    .mem3_rx_valid    (rx_valid[3]),
    .mem3_rx_start    (rx_start[3]),
    .mem3_tx_data     (tx_data[3]),
    .mem3_tx_valid    (tx_valid[3]),
    .mem3_tx_start    (tx_start[3]),
    .mem3_cmd_valid   (cmd_valid[3]),
    .mem3_cmd_ready   (cmd_ready[3]),
    .mem3_cmd_write   (cmd_write[3]),
    .mem3_cmd_addr    (cmd_addr[3]),
    .mem3_wack_valid  (wack_valid[3]),
    .mem3_wack_ok     (wack_ok[3]),
    .mem3_rate        (mem_rate[3])
  );

  // --------------------------------------------------------------------------
  // Far ends
  // --------------------------------------------------------------------------

  for (genvar p = 0; p < 4; p++) begin : g_phy
    raim_phy u_phy (
      .port         (2'(p)),
      .clk_mem_fast (link_clock_fast),
      .clk_mem_slow (link_clock_slow),
      .rst_mem_n    (rst_mem_n[p]),
      .rx_data      (rx_data[p]),
      .rx_valid     (rx_valid[p]),
      .rx_start     (rx_start[p]),
      .tx_data      (tx_data[p]),
      .tx_valid     (tx_valid[p]),
      .tx_start     (tx_start[p]),
      .cmd_valid    (cmd_valid[p]),
      .cmd_ready    (cmd_ready[p]),
      .cmd_write    (cmd_write[p]),
      .cmd_addr     (cmd_addr[p]),
      .wack_valid   (wack_valid[p]),
      .wack_ok      (wack_ok[p]),
      .rate         (mem_rate[p])
    );
  end

  // --------------------------------------------------------------------------
  // Host side, driven and sampled at the falling edge
  // --------------------------------------------------------------------------

  raim_command command_queue [$];
  raim_command presented = null;
  raim_command write_queue [$];
  longint      write_from [$];
  int          write_beat = 0;
  bit          write_presenting = 1'b0;
  int          command_gap = 0;
  int          write_gap = 5;
  bit          write_hold = 1'b0;

  longint      core_cycle = 0;
  longint      reset_cycle = 0;
  bit          judged = 1'b0;
  bit          core_in_reset = 1'b1;
  bit          resync_pending = 1'b0;
  int          accepted_count = 0;
  longint      last_accept = 0;

  function automatic void drive_commands();
    if (presented == null && command_queue.size() > 0 && !random.chance(command_gap)) begin
      presented = command_queue.pop_front();
      presented.offered_cycle = core_cycle + 1;
    end
    if (presented == null) begin
      host_cmd_valid = 1'b0;
      host_cmd_write = random.next();
      host_cmd_partial = random.next();
      host_cmd_addr = random.next();
      host_cmd_tag = random.next();
      return;
    end
    host_cmd_valid = 1'b1;
    host_cmd_write = presented.write;
    host_cmd_partial = presented.write ? presented.partial : random.next();
    host_cmd_addr = presented.host_address;
    host_cmd_tag = presented.tag;

    // Ready comes from a register, so its value now holds at the next edge
    if (host_cmd_ready === 1'b1 && rst_core_n && !core_in_reset) begin
      board.accept(presented, core_cycle + 1);
      trace($sformatf("host: %s accepted", presented.describe()));
      accepted_count++;
      last_accept = core_cycle;
      if (presented.write) begin
        write_queue.push_back(presented);
        write_from.push_back(core_cycle + 2);
      end
      presented = null;
    end
  endfunction

  function automatic void drive_write_data();
    raim_command command;
    if (!write_presenting && !write_hold && write_queue.size() > 0 && core_cycle + 1 >= write_from[0] &&
        !random.chance(write_gap)) begin
      write_presenting = 1'b1;
    end
    if (!write_presenting) begin
      host_wr_valid = 1'b0;
      host_wr_data = {random.next(), random.next(), random.next(), random.next()};
      host_wr_be = random.next();
      host_wr_last = random.next();
      return;
    end
    command = write_queue[0];
    host_wr_valid = 1'b1;
    host_wr_data = command.data[write_beat];
    host_wr_be = command.partial ? command.enables[write_beat] : 16'(random.next());
    host_wr_last = (write_beat == LINE_BEATS - 1);
    if (host_wr_ready === 1'b1 && rst_core_n && !core_in_reset) begin
      write_presenting = 1'b0;
      write_beat++;
      if (write_beat == LINE_BEATS) begin
        void'(write_queue.pop_front());
        void'(write_from.pop_front());
        write_beat = 0;
      end
    end
  endfunction

  // No control output may be unknown once reset has acted
  function automatic void check_unknowns();
    if ($isunknown({host_cmd_ready, host_wr_ready, rd_valid, reg_ack})) fail("unknown value on a host control output");
    for (int p = 0; p < 4; p++) begin
      if (rd_valid[p] === 1'b1 && $isunknown({rd_first[p], rd_last[p], rd_tag[p], rd_status[p]})) begin
        fail($sformatf("unknown read-return control on port %0d", p));
      end
      if (rst_mem_n[p] && $isunknown({cmd_valid[p], tx_valid[p], tx_start[p], mem_rate[p]})) begin
        fail($sformatf("unknown link control output on port %0d", p));
      end
      if (cmd_valid[p] === 1'b1 && $isunknown({cmd_write[p], cmd_addr[p]})) fail($sformatf("unknown link command on port %0d", p));
    end
  endfunction

  function automatic void host_step();
    core_cycle++;

    // Returns launched at the last rising edge
    if (judged) begin
      for (int p = 0; p < 4; p++) begin
        if (!core_in_reset) begin
          board.read_beat(p, rd_valid[p], rd_data[p], rd_tag[p], rd_first[p], rd_last[p], rd_status[p], core_cycle);
        end
      end
      check_unknowns();
    end

    // Core reset
    if (!rst_core_n && !core_in_reset) begin
      core_in_reset = 1'b1;
      reset_cycle = core_cycle;
      board.core_reset();
      write_queue.delete();
      write_from.delete();
      write_beat = 0;
      write_presenting = 1'b0;
      for (int p = 0; p < 4; p++) far[p].cut_allowed = 1'b1;
    end
    if (core_in_reset && core_cycle - reset_cycle >= 8) judged = 1'b1;
    if (judged && !rst_core_n && core_cycle - reset_cycle >= 3) begin
      if (host_cmd_ready !== 1'b0 || host_wr_ready !== 1'b0 || rd_valid !== 4'b0 || reg_ack !== 1'b0) begin
        fail("host_cmd_ready, host_wr_ready, host_rdp_valid or reg_ack high during the core reset");
      end
    end
    if (judged && rst_core_n && core_in_reset && host_cmd_ready !== 1'b1) begin
      if (host_wr_ready !== 1'b0 || rd_valid !== 4'b0 || reg_ack !== 1'b0) begin
        fail("host_wr_ready, host_rdp_valid or reg_ack high before the clean-up after the core reset ended");
      end
    end

    // Clean-up ends when host_cmd_ready rises
    if (core_in_reset && rst_core_n && host_cmd_ready === 1'b1) begin
      core_in_reset = 1'b0;
      for (int p = 0; p < 4; p++) begin
        if (rst_mem_n[p] && far[p].outstanding != 0) begin
          fail($sformatf("host_cmd_ready rose with %0d answers still due on port %0d", far[p].outstanding, p));
        end
      end
      if (resync_pending) board.resync();
      resync_pending = 1'b0;
      for (int p = 0; p < 4; p++) far[p].cut_allowed = 1'b0;
    end

    drive_commands();
    drive_write_data();
  endfunction

  always @(negedge host_clock) begin
    if (board != null) host_step();
  end

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  bit          register_busy = 1'b0;
  logic [31:0] rate_shadow = '0;

  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                                 output logic [31:0] rdata);
    int waited;
    while (register_busy) #(1.3);
    register_busy = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    #(0.7);
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 20000) begin
      #(0.5);
      waited++;
    end
    if (reg_ack !== 1'b1) fail($sformatf("no reg_ack for register 0x%02h", address));
    rdata = reg_rdata;
    #(0.3);
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 20000) begin
      #(0.5);
      waited++;
    end
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack stuck high after register 0x%02h", address));
    reg_write = random.next();
    reg_addr = random.next();
    reg_wdata = random.next();
    #(0.4);
    register_busy = 1'b0;
  endtask

  task automatic reg_write_word(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read_word(input logic [7:0] address, output logic [31:0] data);
    register_access(1'b0, address, '0, data);
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read_word(address, value);
    if (value !== expected) fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  // --------------------------------------------------------------------------
  // Common tasks
  // --------------------------------------------------------------------------

  task automatic core_cycles(int count);
    repeat (count) @(negedge host_clock);
  endtask

  function automatic raim_attempt crc_attempt(logic [CHANNELS-1:0] failing, int frame);
    raim_attempt attempt;
    attempt = new(failing, frame);
    return attempt;
  endfunction

  // A failing write acknowledge may mark its channel
  task automatic write_fault(int port, int address, logic [CHANNELS-1:0] failing);
    far[port].program_write(address, failing);
    if (board.marks[port][MARK_NONE_BIT]) board.add_marks(port, {1'b0, failing});
  endtask

  function automatic raim_command make_read(int port, int address);
    raim_command command;
    command = new(1'b0, 1'b0, port, address);
    command.tag = board.take_tag(port);
    return command;
  endfunction

  function automatic raim_command make_write(int port, int address, line_t data);
    raim_command command;
    command = new(1'b1, 1'b0, port, address);
    command.tag = random.next();
    command.data = data;
    return command;
  endfunction

  function automatic raim_command make_partial(int port, int address, line_t data, enables_t enables);
    raim_command command;
    command = new(1'b1, 1'b1, port, address);
    command.tag = random.next();
    command.data = data;
    command.enables = enables;
    return command;
  endfunction

  function automatic raim_command read_line(int port, int address);
    raim_command command;
    command = make_read(port, address);
    command_queue.push_back(command);
    return command;
  endfunction

  function automatic raim_command write_line(int port, int address);
    raim_command command;
    command = make_write(port, address, random.line());
    command_queue.push_back(command);
    return command;
  endfunction

  function automatic raim_command write_partial(int port, int address, enables_t enables);
    raim_command command;
    command = make_partial(port, address, random.line(), enables);
    command_queue.push_back(command);
    return command;
  endfunction

  task automatic wait_done(raim_command command, int limit = 20000);
    int waited;
    waited = 0;
    while (!command.done && waited < limit) begin
      @(negedge host_clock);
      waited++;
    end
    if (!command.done) fail($sformatf("%s not finished after %0d cycles", command.describe(), limit));
  endtask

  function automatic bit queued_for(int port);
    if (presented != null && presented.port == port) return 1'b1;
    foreach (command_queue[i]) begin
      if (command_queue[i].port == port) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Waits until the ports' commands have drained and their links are idle
  task automatic wait_quiet(logic [3:0] ports, int limit = 30000);
    bit quiet;
    int waited;
    waited = 0;
    quiet = 1'b0;
    while (!quiet && waited < limit) begin
      @(negedge host_clock);
      waited++;
      quiet = write_queue.size() == 0;
      for (int p = 0; p < 4; p++) begin
        if (ports[p] && (queued_for(p) || board.pending(p) != 0 || far[p].idle_cycles < 96 ||
                         !board.writes_sent(p) || core_cycle - last_accept < 64)) quiet = 1'b0;
      end
    end
    if (!quiet) fail($sformatf("ports %b not quiet after %0d cycles", ports, limit));
  endtask

  // Mixed traffic over a range of lines of the ports in the mask
  task automatic traffic(logic [3:0] ports, int count, int base, int span, int read_percent, int partial_percent,
                         int queue_limit = 6);
    int port;
    int address;
    int kind;
    for (int i = 0; i < count; i++) begin
      while (command_queue.size() >= queue_limit) @(negedge host_clock);
      port = random.below(4);
      while (!ports[port]) port = (port + 1) % 4;
      address = base + random.below(span);
      kind = random.below(100);
      if (kind < read_percent) void'(read_line(port, address));
      else if (kind < read_percent + partial_percent) void'(write_partial(port, address, random.enables()));
      else void'(write_line(port, address));
    end
  endtask

  bit         traffic_running = 1'b0;
  bit         traffic_paused = 1'b0;
  bit         traffic_reads_only = 1'b0;
  logic [3:0] traffic_ports = 4'b1111;

  task automatic background_traffic(int port, int base, int span, int outstanding_limit);
    int address;
    int kind;
    while (traffic_running) begin
      if (traffic_ports[port] && !traffic_paused && command_queue.size() < 4 && board.pending(port) < outstanding_limit &&
          !random.chance(20)) begin
        address = base + random.below(span);
        kind = random.below(100);
        if (kind < 60 || traffic_reads_only) void'(read_line(port, address));
        else if (kind < 70) void'(write_partial(port, address, random.enables()));
        else void'(write_line(port, address));
      end
      @(negedge host_clock);
    end
  endtask

  // Stores a symbol error in the far end and tells the scoreboard
  task automatic store_error(int port, int address, int beat, int channel, int slot, symbol_t flip);
    raim_line      line;
    symbol_error_t error;
    far[port].corrupt(address, beat, raim_code::position_of(channel, slot), flip);
    line = board.store.get(far[port].host_address(address));
    error.beat = beat;
    error.position = raim_code::position_of(channel, slot);
    error.flip = flip;
    line.stored.push_back(error);
  endtask

  // A scrub may write the line back, clearing its stored errors
  function automatic void scrub_may_fix(int port, int address);
    raim_line line;
    line = board.store.get(far[port].host_address(address));
    line.scrub_may_fix = 1'b1;
  endfunction

  // A line whose content the bench can no longer tell
  function automatic void forget_line(int port, int address);
    raim_line line;
    line = board.store.get(far[port].host_address(address));
    line.unknown = 1'b1;
  endfunction

  task automatic set_mark(int port, int mark);
    board.add_marks(port, mark_bit(mark));
    reg_write_word(REG_MARK + port, mark);
    board.marks[port] = mark_bit(mark);
  endtask

  task automatic check_mark(int port);
    logic [31:0] value;
    reg_read_word(REG_MARK + port, value);
    board.settle_marks(port, int'(value[2:0]));
  endtask

  task automatic expect_mark(int port, int mark, string what);
    logic [31:0] value;
    reg_read_word(REG_MARK + port, value);
    if (value !== 32'(mark)) fail($sformatf("%s: MARK_%0d reads %0d, expected %0d", what, port, value, mark));
    board.marks[port] = mark_bit(mark);
  endtask

  task automatic set_retry_limit(int limit);
    reg_write_word(REG_RETRY_LIMIT, limit);
    board.retry_limit = limit;
  endtask

  task automatic set_rate(int port, bit slow);
    logic [31:0] status;
    int          polls;
    bit          seen_busy;
    rate_shadow[port] = slow;
    board.hold[port] = 1'b1;
    reg_write_word(REG_RATE, rate_shadow);
    polls = 0;
    seen_busy = 1'b0;
    status = '0;
    status[port] = !slow;
    while ((status[port] !== slow || status[port + 4] !== 1'b0) && polls < 400) begin
      core_cycles(20);
      reg_read_word(REG_RATE_STATUS, status);
      if (status[port + 4]) seen_busy = 1'b1;
      polls++;
    end
    if (status[port] !== slow || status[port + 4] !== 1'b0) begin
      fail($sformatf("rate switch of port %0d to %s did not finish (RATE_STATUS 0x%08h)", port, slow ? "slow" : "fast", status));
    end
    if (mem_rate[port] !== slow) fail($sformatf("mem%0d_rate is %0d after the switch", port, mem_rate[port]));
    board.hold[port] = 1'b0;
    if (seen_busy) $display("rate switch: port %0d to %0d (1 slow) after %0d polls, busy seen", port, slow, polls);
    else $display("rate switch: port %0d to %0d (1 slow) after %0d polls", port, slow, polls);
  endtask

  task automatic slow_ports(logic [3:0] ports);
    for (int p = 0; p < 4; p++) begin
      if (ports[p]) set_rate(p, 1'b1);
    end
  endtask

  task automatic read_counter(input logic [7:0] base, input int port, output int value);
    logic [31:0] word;
    reg_read_word(base + port, word);
    value = int'(word[15:0]);
    if (word[31:16] != 0) fail($sformatf("counter 0x%02h has bits above 15 set", base + port));
  endtask

  task automatic expect_counter(logic [7:0] base, int port, int expected, string what);
    int value;
    read_counter(base, port, value);
    if (value != expected) fail($sformatf("%s: counter 0x%02h reads %0d, expected %0d", what, base + port, value, expected));
  endtask

  task automatic clear_counters(int port);
    reg_write_word(REG_CRC_COUNT + port, 0);
    reg_write_word(REG_CE_COUNT + port, 0);
    reg_write_word(REG_UE_COUNT + port, 0);
    reg_write_word(REG_RETRY_COUNT + port, 0);
  endtask

  task automatic port_clock_cycles(int port, int count);
    repeat (count) begin
      if (far[port].rate != 0) @(negedge link_clock_slow);
      else @(negedge link_clock_fast);
    end
  endtask

  // --------------------------------------------------------------------------
  // Start and finish
  // --------------------------------------------------------------------------

  // Fixed vectors of the Cardwell-RAIM specification, section 2.2
  task automatic check_reference();
    codeword_t word;
    payload_t  payload [CHANNELS];
    beat_t     data;
    symbol_t   expected_low [9];
    symbol_t   expected_ones [9];
    expected_low  = '{8'h6F, 8'h8E, 8'hDA, 8'h4D, 8'hC1, 8'h81, 8'h9A, 8'hD5, 8'h79};
    expected_ones = '{8'hBC, 8'h17, 8'h5F, 8'hA4, 8'h45, 8'h3E, 8'h49, 8'h2C, 8'h4E};
    for (int d = 0; d < DATA_SYMBOLS; d++) data[8*d +: 8] = d;
    raim_code::encode(data, word);
    for (int k = 0; k < CHECK_SYMBOLS; k++) begin
      if (word[k] != expected_low[k]) fail($sformatf("reference model: check symbol %0d is %h", k, word[k]));
    end
    raim_code::payloads_of(word, payload);
    if (payload[0] != 40'h6F_0302_0100) fail($sformatf("reference model: channel 0 payload %h", payload[0]));
    if (payload[4] != 40'h79_D59A_81C1) fail($sformatf("reference model: channel 4 payload %h", payload[4]));
    raim_code::encode('1, word);
    for (int k = 0; k < CHECK_SYMBOLS; k++) begin
      if (word[k] != expected_ones[k]) fail($sformatf("reference model: check symbol %0d of ones is %h", k, word[k]));
    end
    if (raim_code::frame_crc('0, '0, '0, '0) != 16'hF6B8) fail("reference model: CRC of a zero frame");
    for (int k = 0; k < 10; k++) begin
      if (raim_code::generator[k] != ((k == 9) ? 8'h01 : raim_pkg::GEN_COEF[k])) fail("reference model: generator differs from the RTL package");
    end
  endtask

  task automatic start_up();
    #(0.01);
    rst_core_n = 1'b0;
    rst_mem_n = 4'b0000;
    core_cycles(24);
    for (int p = 0; p < 4; p++) begin
      port_clock_cycles(p, 1 + random.below(3));
      #(0.2);
      rst_mem_n[p] = 1'b1;
    end
    core_cycles(2);
    @(posedge host_clock);
    #(0.25);
    rst_core_n = 1'b1;
    core_cycles(1);
    while (core_in_reset && core_cycle < 4000) core_cycles(1);
    if (core_in_reset) fail("host_cmd_ready never rose after the first reset");
  endtask

  task automatic finish_run();
    int lines;
    wait_quiet(4'b1111);
    board.report_missing();
    board.check_far_ends();
    lines = 0;
    for (int p = 0; p < 4; p++) begin
      lines += board.returned[p][0] + board.returned[p][1] + board.returned[p][2];
      if (far[p].late_answers != 0) $display("note: far end %0d answered %0d reads past its response limit", p, far[p].late_answers);
    end
    $display("run %s: %0d commands accepted, %0d lines returned, %0d core cycles", test_name, accepted_count, lines, core_cycle);
    if (lines > 0) $display("FIGURE line_drain_cycles %0d", board.max_drain);
    if (lines > 0 && board.max_drain != LINE_BEATS) fail($sformatf("a line took %0d cycles to drain", board.max_drain));
    finish_verdict();
  endtask

  task automatic finish_verdict();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "%0d errors", errors);
    end
  endtask

  initial begin
    forever begin
      #(100.0);
      if (errors > ERROR_LIMIT) begin
        $display("stopping after %0d errors", errors);
        finish_verdict();
      end
    end
  end

  // ==========================================================================
  // Runs
  // ==========================================================================

  // --------------------------------------------------------------------------
  // workload: sustained mixed traffic on all ports
  // --------------------------------------------------------------------------

  task automatic run_workload();
    longint start;
    int     returned_before [4];
    start = core_cycle;
    for (int p = 0; p < 4; p++) returned_before[p] = board.returned[p][0];
    traffic(4'b1111, 560, 0, 24, 72, 8, 8);
    wait_quiet(4'b1111);
    for (int p = 0; p < 4; p++) begin
      $display("workload: port %0d returned %0d lines in %0d cycles", p, board.returned[p][0] - returned_before[p], core_cycle - start);
    end
    $display("FIGURE cycles %0d", core_cycle - start);
  endtask

  // workload_slow: the same traffic with every port on the slow clock
  task automatic run_workload_slow();
    slow_ports(4'b1111);
    run_workload();
  endtask

  // shift: random data shifted through every chain on the scan clock, for
  // the power of the shift mode. The chains are filled first, and the
  // window between the two FIGURE lines is the one measured. The run ends
  // in test mode, because shifting leaves every flop at a random value, and
  // the host checks and far ends ignore the pins meanwhile.
  localparam int SHIFT_FILL_CYCLES    = 1200;
  localparam int SHIFT_MEASURE_CYCLES = 800;

  task automatic run_shift();
    wait_quiet(4'b1111);
    judged = 1'b0;
    for (int p = 0; p < 4; p++) far[p].deaf = 1'b1;
    switch_scan_mode(1'b1);
    @(negedge clk_scan);
    scan_en = 1'b1;
    for (int cycle = 0; cycle < SHIFT_FILL_CYCLES + SHIFT_MEASURE_CYCLES; cycle++) begin
      if (cycle == SHIFT_FILL_CYCLES) $display("FIGURE shift_start_ns %0d", int'($realtime));
      scan_in = 40'({$urandom, $urandom});
      @(negedge clk_scan);
    end
    $display("FIGURE shift_end_ns %0d", int'($realtime));
    scan_en = 1'b0;
    finish_verdict();
  endtask

  // --------------------------------------------------------------------------
  // symbol: symbol errors with and without a mark
  // --------------------------------------------------------------------------

  task automatic symbol_port(int p);
    raim_attempt attempt;
    raim_command written;
    int          c;
    int          d;
    int          e;
    int          base;

    c = p;
    d = (p + 2) % 5;
    e = (p + 4) % 5;
    base = 'h100;

    // No mark
    store_error(p, base + 0, 3, c, 1, 8'h5A);
    void'(read_line(p, base + 0));
    attempt = new();
    attempt.add_error(7, raim_code::position_of(d, 4), 8'h33);
    far[p].program_read(base + 1, attempt);
    void'(read_line(p, base + 1));
    store_error(p, base + 2, 5, c, 0, 8'h81);
    store_error(p, base + 2, 5, d, 2, 8'h18);
    void'(read_line(p, base + 2));
    for (int k = 0; k < LINE_BEATS; k++) store_error(p, base + 3, k, (c + k) % 5, k % 5, 8'(k + 1));
    void'(read_line(p, base + 3));
    written = write_line(p, base + 8);
    wait_quiet(4'b1 << p);
    store_error(p, base + 8, 11, e, 3, 8'hC0);
    void'(read_line(p, base + 8));
    wait_quiet(4'b1 << p);

    // Mark on channel c
    set_mark(p, c);
    for (int s = 0; s < 5; s++) store_error(p, base + 4, 2, c, s, 8'(8'h11 * (s + 1)));
    store_error(p, base + 4, 2, d, 1, 8'h42);
    void'(read_line(p, base + 4));
    for (int s = 0; s < 5; s++) store_error(p, base + 5, 9, c, s, 8'h77);
    store_error(p, base + 5, 9, d, 0, 8'h01);
    store_error(p, base + 5, 9, e, 3, 8'h02);
    void'(read_line(p, base + 5));
    void'(read_line(p, base + 0));
    void'(read_line(p, base + 2));
    attempt = new();
    for (int k = 0; k < LINE_BEATS; k++) attempt.add_error(k, raim_code::position_of(c, k % 5), 8'hFF);
    far[p].program_read(base + 6, attempt);
    void'(read_line(p, base + 6));
    void'(read_line(p, base + 8));
    wait_quiet(4'b1 << p);

    // Every mark with one more error elsewhere
    for (int m = 0; m < 5; m++) begin
      set_mark(p, m);
      for (int i = 0; i < 4; i++) begin
        int beat;
        int other;
        beat = random.below(LINE_BEATS);
        other = (m + 1 + random.below(4)) % 5;
        for (int s = 0; s < 5; s++) store_error(p, base + 16 + 4 * m + i, beat, m, s, 8'(1 + random.below(255)));
        store_error(p, base + 16 + 4 * m + i, beat, other, random.below(5), 8'(1 + random.below(255)));
        void'(read_line(p, base + 16 + 4 * m + i));
      end
      wait_quiet(4'b1 << p);
    end

    // Mark cleared again
    set_mark(p, NO_MARK);
    void'(read_line(p, base + 4));
    void'(read_line(p, base + 3));
    wait_quiet(4'b1 << p);
  endtask

  task automatic run_symbol();
    logic [31:0] status;
    slow_ports(4'b1100);
    for (int p = 0; p < 4; p++) clear_counters(p);
    fork
      symbol_port(0);
      symbol_port(1);
      symbol_port(2);
      symbol_port(3);
    join
    for (int p = 0; p < 4; p++) begin
      expect_counter(REG_CE_COUNT, p, board.returned[p][1], "lines returned corrected");
      expect_counter(REG_UE_COUNT, p, board.returned[p][2], "lines returned uncorrectable");
      expect_counter(REG_RETRY_COUNT, p, 0, "no retries without CRC faults");
      expect_counter(REG_CRC_COUNT, p, 0, "no CRC faults");
    end
    reg_read_word(REG_STATUS, status);
    if (status[3:0] !== 4'hF) fail($sformatf("STATUS 0x%08h lacks the uncorrectable-read bits", status));
  endtask

  // --------------------------------------------------------------------------
  // crc: CRC faults on reads and writes, retry limit, mark in mid-frame
  // --------------------------------------------------------------------------

  task automatic crc_port(int p);
    raim_attempt attempt;
    raim_command first;
    raim_command second;
    int          c;
    int          d;
    int          base;
    int          retries;

    c = p % 5;
    d = (p + 1) % 5;
    base = 'h200;

    // Read retried and its channel marked
    attempt = new(5'b1 << c, p % 4);
    far[p].program_read(base, attempt);
    void'(read_line(p, base));
    wait_quiet(4'b1 << p);
    expect_mark(p, c, "CRC failure on an unmarked channel");
    expect_counter(REG_RETRY_COUNT, p, 1, "one retry");
    expect_counter(REG_CRC_COUNT, p, 1, "one failing frame");
    if (far[p].count_of(far[p].reads, base) != 2) fail($sformatf("port %0d: line read %0d times, expected 2", p, far[p].count_of(far[p].reads, base)));

    // Failure on the marked channel needs no retry
    attempt = new(5'b1 << c, 2);
    far[p].program_read(base + 1, attempt);
    void'(read_line(p, base + 1));
    wait_quiet(4'b1 << p);
    expect_counter(REG_RETRY_COUNT, p, 1, "no retry for the marked channel");
    if (far[p].count_of(far[p].reads, base + 1) != 1) fail($sformatf("port %0d: marked-channel failure was retried", p));

    // Mark set by a failure while the next line's failing frame is decoded
    set_mark(p, NO_MARK);
    far[p].latency_min = 30;
    far[p].latency_max = 30;
    far[p].program_read(base + 'h10, crc_attempt(5'b1 << d, 3));
    far[p].program_read(base + 'h11, crc_attempt(5'b1 << d, 0));
    void'(read_line(p, base + 'h10));
    void'(read_line(p, base + 'h11));
    void'(read_line(p, base + 'h12));
    wait_quiet(4'b1 << p);
    check_mark(p);

    // Mark written while a failing line is in flight
    set_mark(p, NO_MARK);
    far[p].program_read(base + 'h20, crc_attempt(5'b1 << c, 0));
    first = read_line(p, base + 'h20);
    while (!first.accepted) core_cycles(1);
    core_cycles(40);
    set_mark(p, c);
    wait_quiet(4'b1 << p);
    far[p].latency_min = 8;
    far[p].latency_max = 40;

    // Write acknowledge with a failing channel
    set_mark(p, NO_MARK);
    write_fault(p, base + 'h30, 5'b1 << d);
    void'(write_line(p, base + 'h30));
    wait_quiet(4'b1 << p);
    expect_mark(p, d, "failing write acknowledge");
    if (far[p].count_of(far[p].writes, base + 'h30) != 2) begin
      fail($sformatf("port %0d: failed write sent %0d times, expected 2", p, far[p].count_of(far[p].writes, base + 'h30)));
    end
    write_fault(p, base + 'h31, 5'b1 << c);
    void'(write_partial(p, base + 'h31, random.enables()));
    void'(read_line(p, base + 'h30));
    void'(read_line(p, base + 'h31));
    wait_quiet(4'b1 << p);
  endtask

  // Mark d stands on port p; channel c fails on every try
  task automatic retry_limit_port(int p, int limit, int address);
    int c;
    int retries_before;
    c = p % 5;
    for (int i = 0; i <= limit; i++) far[p].program_read(address, crc_attempt(5'b1 << c, i % 4));
    read_counter(REG_RETRY_COUNT, p, retries_before);
    void'(read_line(p, address));
    wait_quiet(4'b1 << p);
    if (far[p].count_of(far[p].reads, address) != limit + 1) begin
      fail($sformatf("port %0d: limit %0d, line read %0d times", p, limit, far[p].count_of(far[p].reads, address)));
    end
    expect_counter(REG_RETRY_COUNT, p, retries_before + limit, "retries up to the limit");
  endtask

  task automatic write_lost_port(int p, int address);
    int c;
    c = p % 5;
    for (int i = 0; i <= 2; i++) write_fault(p, address, 5'b1 << c);
    void'(write_line(p, address));
    wait_quiet(4'b1 << p);
    if (far[p].count_of(far[p].writes, address) != 3) begin
      fail($sformatf("port %0d: lost write sent %0d times, expected 3", p, far[p].count_of(far[p].writes, address)));
    end
    forget_line(p, address);
    void'(write_line(p, address));
    void'(read_line(p, address));
    wait_quiet(4'b1 << p);
  endtask

  task automatic run_crc();
    logic [31:0] status;
    slow_ports(4'b1100);
    for (int p = 0; p < 4; p++) clear_counters(p);
    fork
      crc_port(0);
      crc_port(1);
      crc_port(2);
      crc_port(3);
    join

    // Retry limit with the mark standing on channel d
    for (int limit = 2; limit >= 0; limit--) begin
      set_retry_limit(limit);
      fork
        retry_limit_port(0, limit, 'h240 + limit);
        retry_limit_port(1, limit, 'h240 + limit);
        retry_limit_port(2, limit, 'h240 + limit);
        retry_limit_port(3, limit, 'h240 + limit);
      join
    end
    set_retry_limit(2);
    reg_read_word(REG_STATUS, status);
    if (status[3:0] !== 4'hF) fail($sformatf("STATUS 0x%08h lacks the uncorrectable-read bits", status));

    // Write lost after the retry limit
    fork
      write_lost_port(0, 'h250);
      write_lost_port(1, 'h250);
      write_lost_port(2, 'h250);
      write_lost_port(3, 'h250);
    join
    reg_read_word(REG_STATUS, status);
    if (status[15:12] !== 4'hF) fail($sformatf("STATUS 0x%08h lacks the write-lost bits", status));
  endtask

  // --------------------------------------------------------------------------
  // channels: skew, dead, late and lost-start channels at both rates
  // --------------------------------------------------------------------------

  task automatic channel_reads(int p, int base, int count, int write_percent);
    for (int i = 0; i < count; i++) begin
      if (random.chance(write_percent)) void'(write_line(p, base + random.below(8)));
      else void'(read_line(p, base + random.below(8)));
    end
    wait_quiet(4'b1 << p);
  endtask

  task automatic channels_port(int p);
    int dead_channel;
    int late_channel;
    int retries_before;
    int base;

    dead_channel = (p + 1) % 5;
    late_channel = (p + 3) % 5;
    base = 'h400;

    // Largest skew absorbed, then one beat more, which may be flagged
    for (int c = 0; c < CHANNELS; c++) far[p].skew[c] = (c == p % 5) ? absorbed_skew : 0;
    channel_reads(p, base, 8, 30);
    expect_mark(p, NO_MARK, "skew inside the window");
    far[p].skew[p % 5] = absorbed_skew + 1;
    far[p].marginal = 5'b1 << (p % 5);
    channel_reads(p, base, 8, 30);
    check_mark(p);
    far[p].marginal = '0;
    for (int c = 0; c < CHANNELS; c++) far[p].skew[c] = random.below(absorbed_skew + 1);
    set_mark(p, NO_MARK);
    channel_reads(p, base, 4, 0);

    // Dead channel, unmarked
    trace($sformatf("port %0d: channel %0d dead", p, dead_channel));
    far[p].dead = 5'b1 << dead_channel;
    channel_reads(p, base, 16, 30);
    expect_mark(p, dead_channel, "dead channel");
    for (int a = base; a < base + 8; a++) begin
      if (far[p].count_of(far[p].writes, a) > 3 * far[p].count_of(far[p].stored, a) + 3) fail("writes repeated");
    end
    far[p].dead = '0;
    far[p].rebuild_channel(dead_channel);
    set_mark(p, NO_MARK);
    channel_reads(p, base, 8, 0);

    // Dead marked channel: writes go through once
    trace($sformatf("port %0d: channel %0d marked and dead", p, dead_channel));
    set_mark(p, dead_channel);
    far[p].dead = 5'b1 << dead_channel;
    read_counter(REG_RETRY_COUNT, p, retries_before);
    for (int a = base + 8; a < base + 12; a++) void'(write_line(p, a));
    channel_reads(p, base, 12, 30);
    for (int a = base + 8; a < base + 12; a++) begin
      if (far[p].count_of(far[p].writes, a) != 1) begin
        fail($sformatf("port %0d: write to line 0x%0h sent %0d times with its dead channel marked", p, a, far[p].count_of(far[p].writes, a)));
      end
    end
    expect_counter(REG_RETRY_COUNT, p, retries_before, "no retries with the dead channel marked");

    // More answers in one burst than the dead channel can count as owed
    channel_reads(p, base, 20, 0);
    expect_counter(REG_RETRY_COUNT, p, retries_before, "no retries in a long burst with the dead channel marked");
    far[p].dead = '0;
    far[p].rebuild_channel(dead_channel);
    set_mark(p, NO_MARK);

    // Lost line-start flag
    trace($sformatf("port %0d: channel %0d loses its line start", p, late_channel));
    far[p].lost_start = 5'b1 << late_channel;
    channel_reads(p, base, 6, 0);
    expect_mark(p, late_channel, "lost line start");
    far[p].lost_start = '0;
    set_mark(p, NO_MARK);
    channel_reads(p, base, 6, 0);

    // Late channel, then its mark cleared once it is on time again
    trace($sformatf("port %0d: channel %0d late", p, late_channel));
    far[p].late = 5'b1 << late_channel;
    channel_reads(p, base, 10, 30);
    expect_mark(p, late_channel, "late channel");
    far[p].late = '0;
    set_mark(p, NO_MARK);
    trace($sformatf("port %0d: channel %0d on time, mark cleared", p, late_channel));
    channel_reads(p, base, 10, 20);
    expect_mark(p, NO_MARK, "realigned channel");

    // Marked channel late by more than half the response limit. The next
    // read goes out as the late line starts, so its answer arrives while the
    // late channel has just paid what it owed.
    trace($sformatf("port %0d: channel %0d late by %0d cycles", p, late_channel, LONG_LATE_CYCLES));
    set_mark(p, late_channel);
    far[p].late = 5'b1 << late_channel;
    far[p].late_cycles = LONG_LATE_CYCLES;
    far[p].latency_min = 10;
    far[p].latency_max = 10;
    for (int i = 0; i < 3; i++) begin
      void'(read_line(p, base + i));
      wait_line_start(p, late_channel);
      void'(read_line(p, base + i + 4));
      wait_quiet(4'b1 << p);
    end
    expect_mark(p, late_channel, "channel late by more than half the response limit");
    far[p].late = '0;
    far[p].late_cycles = 24;
    far[p].latency_min = 8;
    far[p].latency_max = 40;
    set_mark(p, NO_MARK);
    channel_reads(p, base, 6, 0);
    expect_mark(p, NO_MARK, "channel on time after a long lag");
  endtask

  task automatic wait_line_start(int port, int channel);
    int waited;
    waited = 0;
    while (!(rx_valid[port][channel] && rx_start[port][channel]) && waited < 1000) begin
      port_clock_cycles(port, 1);
      #(0.1);
      waited++;
    end
    if (waited == 1000) fail($sformatf("port %0d: no line start on channel %0d", port, channel));
  endtask

  task automatic run_channels();
    slow_ports(4'b1100);
    fork
      channels_port(0);
      channels_port(1);
      channels_port(2);
      channels_port(3);
    join
  endtask

  // --------------------------------------------------------------------------
  // scrub: scrub with correctable, uncorrectable and poisoned lines
  // --------------------------------------------------------------------------

  task automatic scrub_until(int address, int reads_more);
    int target [4];
    int polls;
    bit done;
    for (int p = 0; p < 4; p++) target[p] = far[p].count_of(far[p].reads, address) + reads_more;
    polls = 0;
    done = 1'b0;
    while (!done && polls < 300) begin
      core_cycles(50);
      polls++;
      done = 1'b1;
      for (int p = 0; p < 4; p++) begin
        if (far[p].count_of(far[p].reads, address) < target[p]) done = 1'b0;
      end
    end
    if (!done) fail($sformatf("scrub did not reach line 0x%0h", address));
  endtask

  task automatic scrub_traffic(int port);
    while (traffic_running) begin
      if (command_queue.size() < 4 && board.pending(port) < 3) begin
        case (random.below(3))
          0: void'(read_line(port, random.below(2)));
          1: void'(write_line(port, 3 + random.below(2)));
          default: void'(write_partial(port, 6 + random.below(2), random.enables()));
        endcase
      end
      core_cycles(6 + random.below(30));
    end
  endtask

  task automatic run_scrub();
    logic [31:0] value;
    raim_line    line;
    int          corrected_line;
    int          broken_line;
    int          poison_writes [4];

    corrected_line = 2;
    broken_line = 5;
    slow_ports(4'b1100);
    for (int p = 0; p < 4; p++) begin
      for (int a = 0; a < 8; a++) begin
        if (a != corrected_line && a != broken_line) void'(write_line(p, a));
      end
    end
    wait_quiet(4'b1111);
    for (int p = 0; p < 4; p++) begin
      store_error(p, corrected_line, 6, p, 2, 8'h3C);
      scrub_may_fix(p, corrected_line);
      store_error(p, broken_line, 1, p, 0, 8'h01);
      store_error(p, broken_line, 1, (p + 1) % 5, 1, 8'h02);
    end

    // Scrub against host writes to the same lines
    reg_write_word(REG_SCRUB_LIMIT, 7);
    reg_write_word(REG_SCRUB_CTRL, 32'h0000_0401);
    traffic_running = 1'b1;
    fork
      scrub_traffic(0);
      scrub_traffic(1);
      scrub_traffic(2);
      scrub_traffic(3);
      begin
        scrub_until(broken_line, 2);
        traffic_running = 1'b0;
      end
    join
    scrub_until(corrected_line, 1);
    reg_write_word(REG_SCRUB_CTRL, 0);
    wait_quiet(4'b1111);

    for (int p = 0; p < 4; p++) begin
      if (far[p].count_of(far[p].stored, corrected_line) == 0) fail($sformatf("port %0d: scrub did not write back the corrected line", p));
      if (far[p].count_of(far[p].writes, broken_line) != 0) fail($sformatf("port %0d: scrub wrote back an uncorrectable line", p));
      line = board.store.get(far[p].host_address(corrected_line));
      line.stored = {};
      line.scrub_may_fix = 1'b0;
    end
    reg_read_word(REG_STATUS, value);
    if (value[7:4] !== 4'hF) fail($sformatf("STATUS 0x%08h lacks the scrub-uncorrectable bits", value));
    reg_read_word(REG_ERROR_ADDR, value);
    if (value[27:2] != broken_line || value[31:28] != 0) fail($sformatf("ERROR_ADDR 0x%08h after the scrub", value));
    reg_write_word(REG_STATUS, 32'h0000_00F0);
    reg_read_word(REG_STATUS, value);
    if (value[7:4] !== 4'h0) fail($sformatf("STATUS 0x%08h after clearing the scrub bits", value));

    // Read back, then a partial write over the uncorrectable line
    for (int p = 0; p < 4; p++) begin
      void'(read_line(p, corrected_line));
      void'(read_line(p, broken_line));
      void'(write_partial(p, broken_line, random.enables()));
      void'(read_line(p, broken_line));
      void'(read_line(p, broken_line));
    end
    wait_quiet(4'b1111);
    reg_read_word(REG_STATUS, value);
    if (value[11:8] !== 4'hF) fail($sformatf("STATUS 0x%08h lacks the poison bits", value));
    reg_read_word(REG_ERROR_ADDR, value);
    if (value[27:2] != broken_line) fail($sformatf("ERROR_ADDR 0x%08h after the poison writes", value));

    // Scrub over the poisoned line, then a full write heals it
    for (int p = 0; p < 4; p++) poison_writes[p] = far[p].count_of(far[p].writes, broken_line);
    reg_write_word(REG_SCRUB_CTRL, 32'h0000_0001);
    scrub_until(broken_line, 2);
    reg_write_word(REG_SCRUB_CTRL, 0);
    wait_quiet(4'b1111);
    for (int p = 0; p < 4; p++) begin
      if (far[p].count_of(far[p].writes, broken_line) != poison_writes[p]) fail($sformatf("port %0d: scrub wrote back a poisoned line", p));
      void'(read_line(p, broken_line));
      void'(write_line(p, broken_line));
      void'(read_line(p, broken_line));
    end
    reg_read_word(REG_STATUS, value);
    if (value[7:4] !== 4'hF) fail($sformatf("STATUS 0x%08h: scrub of the poisoned lines not logged", value));
    wait_quiet(4'b1111);

    // Poison written with no read of the line before or after
    for (int p = 0; p < 4; p++) begin
      store_error(p, 'h40 + p, 7, p, 1, 8'h5C);
      store_error(p, 'h40 + p, 7, (p + 2) % 5, 3, 8'hA3);
      void'(write_partial(p, 'h40 + p, enable_class(6)));
      wait_quiet(4'b1111);
      reg_read_word(REG_ERROR_ADDR, value);
      if (value !== 32'(far[p].host_address('h40 + p))) fail($sformatf("ERROR_ADDR 0x%08h after the poison write on port %0d", value, p));
    end

    scrub_meets_host_commands();
    scrub_off_while_blocked();
  endtask

  // Scrub turned off while its read waits behind a write on the link. The
  // sweep before it leaves every scrub on line 0.
  task automatic scrub_off_while_blocked();
    int blocked [4];

    for (int p = 0; p < 4; p++) begin
      far[p].latency_min = 150;
      far[p].latency_max = 150;
      blocked[p] = far[p].count_of(far[p].writes, 0);
      void'(write_line(p, 0));
    end
    for (int p = 0; p < 4; p++) begin
      while (far[p].count_of(far[p].writes, 0) == blocked[p]) core_cycles(1);
      blocked[p] = far[p].count_of(far[p].read_commands, 0);
    end
    reg_write_word(REG_SCRUB_CTRL, 32'h0000_0001);
    core_cycles(40);
    reg_write_word(REG_SCRUB_CTRL, 0);
    for (int p = 0; p < 4; p++) begin
      far[p].latency_min = 8;
      far[p].latency_max = 40;
    end
    wait_quiet(4'b1111);
    for (int p = 0; p < 4; p++) begin
      if (far[p].count_of(far[p].read_commands, 0) != blocked[p]) begin
        fail($sformatf("port %0d: scrub read over a pending write, or after the scrub was turned off", p));
      end
      void'(read_line(p, 0));
    end
    wait_quiet(4'b1111);
  endtask

  // Commands at a set distance after the scrub answer on one port
  task automatic scrub_meet_port(int p, int seen, int offset);
    while (far[p].count_of(far[p].read_commands, 0) == seen) core_cycles(1);
    while (rx_valid[p] == '0) core_cycles(1);
    while (rx_valid[p] != '0) core_cycles(1);
    core_cycles(offset);
    if (p < 2) void'(write_line(p, 0));
    else void'(read_line(p, 1));
    void'(read_line(p, 0));
  endtask

  // Host commands that arrive as the scrub read of a corrected line ends: a
  // write to the line drops the write-back, and other commands delay it.
  task automatic scrub_meets_host_commands();
    raim_line line;
    int       written [4];
    int       seen [4];
    reg_write_word(REG_SCRUB_LIMIT, 0);
    for (int p = 0; p < 4; p++) begin
      far[p].latency_min = 20;
      far[p].latency_max = 20;
    end
    for (int offset = 6; offset < 16; offset++) begin
      for (int p = 0; p < 4; p++) begin
        store_error(p, 0, 4, (p + 1) % 5, 2, 8'h3C);
        scrub_may_fix(p, 0);
        seen[p] = far[p].count_of(far[p].read_commands, 0);
        written[p] = far[p].count_of(far[p].writes, 0);
      end
      reg_write_word(REG_SCRUB_CTRL, 32'h0000_FF01);
      fork
        scrub_meet_port(0, seen[0], offset);
        scrub_meet_port(1, seen[1], offset);
        scrub_meet_port(2, seen[2], offset);
        scrub_meet_port(3, seen[3], offset);
      join
      reg_write_word(REG_SCRUB_CTRL, 0);
      wait_quiet(4'b1111);
      for (int p = 0; p < 4; p++) begin
        if (p >= 2 && far[p].count_of(far[p].writes, 0) != written[p] + 1) begin
          fail($sformatf("port %0d: corrected line written back %0d times behind a host read", p, far[p].count_of(far[p].writes, 0) - written[p]));
        end
        line = board.store.get(far[p].host_address(0));
        line.stored = {};
        line.scrub_may_fix = 1'b0;
      end

      // A write-back that lands after the host write would show here
      board.check_far_ends();
    end
    for (int p = 0; p < 4; p++) begin
      far[p].latency_min = 8;
      far[p].latency_max = 40;
    end
  endtask

  // --------------------------------------------------------------------------
  // partial: byte-enable classes back to back with reads
  // --------------------------------------------------------------------------

  function automatic enables_t enable_class(int kind);
    enables_t value;
    for (int k = 0; k < LINE_BEATS; k++) begin
      case (kind)
        0: value[k] = 16'hFFFF;
        1: value[k] = 16'h0000;
        2: value[k] = 16'h0001 << k;
        3: value[k] = 16'h5555;
        4: value[k] = 16'hAAAA;
        5: value[k] = 16'h00FF;
        6: value[k] = 16'hFF00;
        default: value[k] = random.next();
      endcase
    end
    return value;
  endfunction

  task automatic partial_port(int p);
    int base;
    base = 'h300;
    void'(write_line(p, base));
    for (int kind = 0; kind < 8; kind++) begin
      void'(write_partial(p, base, enable_class(kind)));
      void'(read_line(p, base));
      void'(write_partial(p, base + 1 + kind % 2, enable_class(7 - kind)));
    end
    void'(read_line(p, base + 1));
    void'(read_line(p, base + 2));
    wait_quiet(4'b1 << p);

    // Partial write over a stored symbol error
    store_error(p, base + 3, 4, (p + 2) % 5, 3, 8'h99);
    void'(write_partial(p, base + 3, enable_class(3)));
    void'(read_line(p, base + 3));
    wait_quiet(4'b1 << p);
  endtask

  // Younger partial writes must leave a slot for the older ones
  task automatic slot_order_port(int p);
    int base;
    base = 'h380;
    void'(write_line(p, base));
    void'(write_partial(p, base, enable_class(7)));
    for (int i = 1; i <= 8; i++) void'(write_partial(p, base + i, enable_class(i % 8)));
    for (int i = 0; i <= 8; i++) void'(read_line(p, base + i));
    wait_quiet(4'b1 << p, 40000);
  endtask

  task automatic run_partial();
    slow_ports(4'b1100);
    fork
      partial_port(0);
      partial_port(1);
      partial_port(2);
      partial_port(3);
    join
    slot_order_port(0);
    fork
      slot_order_port(1);
      slot_order_port(2);
      slot_order_port(3);
    join
  endtask

  // --------------------------------------------------------------------------
  // core_reset: core reset alone in mid-traffic
  // --------------------------------------------------------------------------

  task automatic core_reset_pulse(int cycles);
    @(posedge host_clock);
    #(0.25);
    resync_pending = 1'b1;
    rst_core_n = 1'b0;
    repeat (cycles) @(posedge host_clock);
    // Keep a command waiting so that it is offered in the first cycle
    if (presented == null && command_queue.size() == 0) void'(read_line(random.below(4), 'h500));
    #(0.25);
    rst_core_n = 1'b1;
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    bit          rate_before;
    int          stored_before [4];

    set_rate(3, 1'b1);
    set_retry_limit(3);
    set_mark(1, 2);
    for (int p = 0; p < 4; p++) begin
      far[p].latency_min = 60;
      far[p].latency_max = 150;
    end

    // Writes still waiting for their acknowledges
    traffic_running = 1'b1;
    fork
      background_traffic(0, 'h500, 8, 4);
      background_traffic(1, 'h500, 8, 4);
      background_traffic(2, 'h500, 8, 4);
      background_traffic(3, 'h500, 8, 4);
      begin
        core_cycles(900);
        while (far[0].writes_waiting + far[1].writes_waiting + far[2].writes_waiting + far[3].writes_waiting == 0) core_cycles(1);
        rate_before = mem_rate[3];
        core_reset_pulse(12);
        fork
          expect_register(REG_ID, BLOCK_ID, "register read in the first cycle after the core reset");
          begin
            while (core_in_reset) core_cycles(1);
            if (mem_rate[3] !== rate_before) fail("the core reset moved the rate of port 3");
            core_cycles(600);
          end
        join
        traffic_running = 1'b0;
      end
    join
    wait_quiet(4'b1111);

    expect_register(REG_RETRY_LIMIT, 2, "RETRY_LIMIT after the core reset");
    expect_mark(1, NO_MARK, "MARK_1 after the core reset");
    reg_read_word(REG_RATE_STATUS, value);
    if (value[3] !== 1'b1) fail($sformatf("RATE_STATUS 0x%08h: the core reset lost the rate of port 3", value));

    // Old acknowledges must not retire new writes
    for (int p = 0; p < 4; p++) void'(write_line(p, 'h510 + p));
    for (int p = 0; p < 4; p++) begin
      while (far[p].count_of(far[p].writes, 'h510 + p) == 0) core_cycles(1);
    end
    core_cycles(10);
    core_reset_pulse(8);
    while (core_in_reset) core_cycles(1);
    for (int p = 0; p < 4; p++) begin
      write_fault(p, 'h510 + p, 5'b1 << p);
      void'(write_line(p, 'h510 + p));
      void'(read_line(p, 'h510 + p));
    end
    wait_quiet(4'b1111);

    // Reset while a partial write waits for its old line
    void'(write_partial(2, 'h520, enable_class(3)));
    core_cycles(20);
    core_reset_pulse(6);
    while (core_in_reset) core_cycles(1);
    for (int p = 0; p < 4; p++) begin
      far[p].latency_min = 8;
      far[p].latency_max = 40;
      void'(write_partial(p, 'h520, enable_class(5)));
      void'(read_line(p, 'h520));
      void'(read_line(p, 'h500 + p));
    end
    wait_quiet(4'b1111);

    // Reset while a read waits at the link pins, whose answer must be dropped
    for (int p = 0; p < 4; p++) begin
      void'(write_line(p, 'h530));
      void'(write_line(p, 'h531));
    end
    wait_quiet(4'b1111);
    for (int p = 0; p < 4; p++) begin
      far[p].ready_percent = 0;
      void'(read_line(p, 'h530));
    end
    for (int p = 0; p < 4; p++) begin
      while (!cmd_valid[p]) core_cycles(1);
    end
    core_cycles(20);
    core_reset_pulse(8);
    // Slow answers keep the stale line in flight well past the reset
    for (int p = 0; p < 4; p++) begin
      far[p].latency_min = 150;
      far[p].latency_max = 150;
      far[p].ready_percent = 90;
    end
    while (core_in_reset) core_cycles(1);
    for (int p = 0; p < 4; p++) void'(read_line(p, 'h531));
    wait_quiet(4'b1111);

    // Reset while a write waits at the link pins. The write is lost, so the
    // far end must keep the line it had. Ports 0 and 3 hold it at the pins
    // until a new write's beats wait behind it in the port. The old line
    // must still go out cut, and the new write must not take the old
    // write's acknowledge as its own.
    for (int p = 0; p < 4; p++) begin
      far[p].latency_min = 8;
      far[p].latency_max = 40;
      far[p].ready_percent = 0;
      void'(write_line(p, 'h531));
    end
    for (int p = 0; p < 4; p++) begin
      while (!(cmd_valid[p] && cmd_write[p])) core_cycles(1);
      stored_before[p] = far[p].count_of(far[p].stored, 'h531);
    end
    core_cycles(20);
    core_reset_pulse(8);
    far[1].ready_percent = 90;
    far[2].ready_percent = 90;
    void'(write_line(0, 'h533));
    void'(write_line(3, 'h533));
    while (core_in_reset) core_cycles(1);
    while (write_queue.size() != 0 || queued_for(0) || queued_for(3)) core_cycles(1);
    core_cycles(NEW_LINE_CYCLES);
    for (int p = 0; p < 4; p += 3) begin
      far[p].cut_allowed = 1'b1;
      far[p].ready_percent = 90;
    end
    wait_quiet(4'b1111);
    for (int p = 0; p < 4; p++) begin
      far[p].cut_allowed = 1'b0;
      if (far[p].count_of(far[p].stored, 'h531) != stored_before[p]) fail($sformatf("port %0d: the far end stored a write lost to the core reset", p));
      void'(read_line(p, 'h531));
    end
    for (int p = 0; p < 4; p += 3) begin
      if (far[p].count_of(far[p].writes, 'h533) != 1) begin
        fail($sformatf("port %0d: write after the reset sent %0d times, expected 1", p, far[p].count_of(far[p].writes, 'h533)));
      end
      expect_mark(p, NO_MARK, "acknowledge of a write lost to the core reset");
      void'(read_line(p, 'h533));
    end
    wait_quiet(4'b1111);
  endtask

  // --------------------------------------------------------------------------
  // link_reset: each link reset alone in mid-traffic
  // --------------------------------------------------------------------------

  task automatic link_reset_pulse(int port, int cycles);
    raim_command first;
    int          others [4];
    int          waited;
    longint      release_cycle;

    // Reads alone meanwhile, so that no write data waits for this link
    traffic_reads_only = 1'b1;
    waited = 0;
    while (write_queue.size() != 0 && waited < 2000) begin
      core_cycles(1);
      waited++;
    end
    for (int p = 0; p < 4; p++) others[p] = board.returned[p][0] + board.returned[p][1];
    traffic_ports = 4'b1111 & ~(4'b1 << port);
    port_clock_cycles(port, 1);
    #(0.2);
    rst_mem_n[port] = 1'b0;
    port_clock_cycles(port, cycles);

    // Offer the access in the first cycle after the release
    traffic_paused = 1'b1;
    waited = 0;
    while ((presented != null || command_queue.size() != 0) && waited < 300) begin
      core_cycles(1);
      waited++;
    end
    first = make_read(port, 'h600 + random.below(8));
    port_clock_cycles(port, 1);
    #(0.2);
    rst_mem_n[port] = 1'b1;
    release_cycle = core_cycle + 1;
    command_queue.push_front(first);
    core_cycles(2);
    if (first.offered_cycle > release_cycle + 1) begin
      fail($sformatf("the access after the reset of link %0d was offered %0d cycles late", port, first.offered_cycle - release_cycle));
    end
    traffic_paused = 1'b0;
    wait_done(first);
    traffic_ports = 4'b1111;
    traffic_reads_only = 1'b0;
    for (int p = 0; p < 4; p++) begin
      if (p != port && board.returned[p][0] + board.returned[p][1] == others[p]) begin
        fail($sformatf("port %0d returned nothing while link %0d was reset", p, port));
      end
    end
  endtask

  // A far end that answers through the reset delivers a line late in the
  // quiet time. The port must still send again right after the quiet time,
  // with no channel out of step.
  task automatic late_answer_reset(int port);
    raim_command after;
    bit          stale;
    int          seen;
    int          waited;
    stale = far[port].stale;
    far[port].stale = 1'b1;
    far[port].latency_min = 150;
    far[port].latency_max = 150;
    clear_counters(port);
    seen = far[port].count_of(far[port].read_commands, 'h610);
    void'(read_line(port, 'h610));
    while (far[port].count_of(far[port].read_commands, 'h610) == seen) core_cycles(1);
    port_clock_cycles(port, 4);
    #(0.2);
    rst_mem_n[port] = 1'b0;
    port_clock_cycles(port, 10);
    far[port].latency_min = 8;
    far[port].latency_max = 40;
    after = read_line(port, 'h611);
    #(0.2);
    rst_mem_n[port] = 1'b1;
    waited = 0;
    while (cmd_valid[port] !== 1'b1 && waited < 2000) begin
      port_clock_cycles(port, 1);
      waited++;
    end
    if (waited > LINK_QUIET_CYCLES + RESEND_ALLOWANCE) begin
      fail($sformatf("port %0d sent again only %0d port cycles after its link reset", port, waited));
    end
    wait_done(after);
    wait_quiet(4'b1 << port);
    far[port].stale = stale;
    expect_mark(port, NO_MARK, "mark after a late answer in the quiet time");
    expect_counter(REG_CRC_COUNT, port, 0, "CRC failures after a late answer in the quiet time");
  endtask

  task automatic run_link_reset();
    far[2].stale = 1'b1;
    for (int port = 0; port < 4; port++) begin
      traffic_running = 1'b1;
      fork
        background_traffic(0, 'h600, 8, 3);
        background_traffic(1, 'h600, 8, 3);
        background_traffic(2, 'h600, 8, 3);
        background_traffic(3, 'h600, 8, 3);
        begin
          core_cycles(300);
          link_reset_pulse(port, 40);
          traffic_running = 1'b0;
        end
      join
    end
    wait_quiet(4'b1111);
    for (int port = 0; port < 4; port++) late_answer_reset(port);
  endtask

  // --------------------------------------------------------------------------
  // rate: rate switch under traffic on all ports
  // --------------------------------------------------------------------------

  task automatic run_rate();
    logic [31:0] value;
    traffic_running = 1'b1;
    fork
      background_traffic(0, 'h700, 12, 4);
      background_traffic(1, 'h700, 12, 4);
      background_traffic(2, 'h700, 12, 4);
      background_traffic(3, 'h700, 12, 4);
      begin
        core_cycles(400);
        set_rate(1, 1'b1);
        core_cycles(500);
        set_rate(2, 1'b1);
        core_cycles(500);
        set_rate(1, 1'b0);
        core_cycles(400);
        traffic_running = 1'b0;
      end
    join
    wait_quiet(4'b1111);
    reg_read_word(REG_RATE_STATUS, value);
    if (value !== 32'h0000_0004) fail($sformatf("RATE_STATUS 0x%08h, expected 0x4", value));
    expect_register(REG_RATE, 32'h0000_0004, "RATE after the switches");
  endtask

  // --------------------------------------------------------------------------
  // registers: reset values, fields, W1C and counters
  // --------------------------------------------------------------------------

  task automatic run_registers();
    logic [31:0] value;
    int          uncorrectable_line;

    // Reset values
    expect_register(REG_ID, BLOCK_ID, "ID");
    expect_register(REG_RETRY_LIMIT, 2, "RETRY_LIMIT reset");
    expect_register(REG_RATE, 0, "RATE reset");
    expect_register(REG_RATE_STATUS, 0, "RATE_STATUS reset");
    for (int p = 0; p < 4; p++) expect_register(REG_MARK + p, 7, "MARK reset");
    expect_register(REG_SCRUB_CTRL, 0, "SCRUB_CTRL reset");
    expect_register(REG_SCRUB_LIMIT, 0, "SCRUB_LIMIT reset");
    expect_register(REG_STATUS, 0, "STATUS reset");
    expect_register(REG_ERROR_ADDR, 0, "ERROR_ADDR reset");
    for (int p = 0; p < 4; p++) begin
      expect_register(REG_CRC_COUNT + p, 0, "CRC_COUNT reset");
      expect_register(REG_CE_COUNT + p, 0, "CE_COUNT reset");
      expect_register(REG_UE_COUNT + p, 0, "UE_COUNT reset");
      expect_register(REG_RETRY_COUNT + p, 0, "RETRY_COUNT reset");
    end

    // Fields and unlisted addresses
    reg_write_word(REG_RETRY_LIMIT, 32'hFFFF_FFF5);
    expect_register(REG_RETRY_LIMIT, 5, "RETRY_LIMIT field");
    reg_write_word(REG_RETRY_LIMIT, 2);
    for (int p = 0; p < 4; p++) begin
      set_mark(p, p + 1);
      expect_register(REG_MARK + p, p + 1, "MARK write");
    end
    for (int p = 0; p < 4; p++) set_mark(p, NO_MARK);
    expect_register(REG_MARK + 0, 7, "MARK cleared");
    reg_write_word(REG_SCRUB_CTRL, 32'hFFFF_AB00);
    expect_register(REG_SCRUB_CTRL, 32'h0000_AB00, "SCRUB_CTRL fields");
    reg_write_word(REG_SCRUB_CTRL, 0);
    reg_write_word(REG_SCRUB_LIMIT, 32'hFFFF_FFFF);
    expect_register(REG_SCRUB_LIMIT, 32'h03FF_FFFF, "SCRUB_LIMIT field");
    reg_write_word(REG_SCRUB_LIMIT, 0);
    reg_write_word(REG_ID, 0);
    expect_register(REG_ID, BLOCK_ID, "ID is read-only");
    reg_write_word(REG_ERROR_ADDR, 32'h0FFF_FFFF);
    expect_register(REG_ERROR_ADDR, 0, "ERROR_ADDR is read-only");
    reg_write_word(REG_RATE_STATUS, 32'hFF);
    expect_register(REG_RATE_STATUS, 0, "RATE_STATUS is read-only");
    for (int i = 0; i < 5; i++) begin
      logic [7:0] unlisted;
      unlisted = (i == 0) ? 8'h1C : (i == 1) ? 8'h1F : (i == 2) ? 8'h20 : (i == 3) ? 8'h7F : 8'hFF;
      reg_write_word(unlisted, 32'hFFFF_FFFF);
      expect_register(unlisted, 0, "unlisted address");
    end

    // Rate request and status
    set_rate(0, 1'b1);
    expect_register(REG_RATE, 1, "RATE after a switch");
    set_rate(0, 1'b0);
    expect_register(REG_RATE_STATUS, 0, "RATE_STATUS back to fast");

    // Counters, status and error address
    far[1].program_read('h800, crc_attempt(5'b00100, 1));
    void'(read_line(1, 'h800));
    store_error(2, 'h800, 0, 1, 1, 8'h10);
    void'(read_line(2, 'h800));
    store_error(3, 'h801, 8, 0, 0, 8'h01);
    store_error(3, 'h801, 8, 3, 2, 8'h02);
    void'(read_line(3, 'h801));
    wait_quiet(4'b1111);
    expect_counter(REG_CRC_COUNT, 1, 1, "CRC_COUNT_1");
    expect_counter(REG_RETRY_COUNT, 1, 1, "RETRY_COUNT_1");
    expect_counter(REG_CE_COUNT, 2, 1, "CE_COUNT_2");
    expect_counter(REG_UE_COUNT, 3, 1, "UE_COUNT_3");
    expect_counter(REG_CE_COUNT, 1, 0, "CE_COUNT_1");
    expect_counter(REG_UE_COUNT, 2, 0, "UE_COUNT_2");
    expect_register(REG_STATUS, 32'h0000_0008, "STATUS after one uncorrectable read");
    expect_register(REG_ERROR_ADDR, far[3].host_address('h801), "ERROR_ADDR of the uncorrectable read");
    reg_write_word(REG_CRC_COUNT + 1, 32'h1234);
    expect_counter(REG_CRC_COUNT, 1, 0, "CRC_COUNT_1 cleared by a write");
    reg_write_word(REG_CE_COUNT + 2, 0);
    expect_counter(REG_CE_COUNT, 2, 0, "CE_COUNT_2 cleared by a write");
    check_mark(1);
    set_mark(1, NO_MARK);

    // W1C
    store_error(0, 'h802, 15, 4, 4, 8'h20);
    store_error(0, 'h802, 15, 2, 0, 8'h40);
    void'(read_line(0, 'h802));
    wait_quiet(4'b0001);
    expect_register(REG_STATUS, 32'h0000_0009, "STATUS with two uncorrectable reads");
    reg_write_word(REG_STATUS, 32'h0000_0008);
    expect_register(REG_STATUS, 32'h0000_0001, "STATUS after clearing bit 3");
    reg_write_word(REG_STATUS, 32'hFFFF_FFFE);
    expect_register(REG_STATUS, 32'h0000_0001, "STATUS after writing zero to bit 0");
    reg_write_word(REG_STATUS, 32'h0000_0001);
    expect_register(REG_STATUS, 32'h0000_0000, "STATUS cleared");

    // Register access in the first cycle after a core reset
    core_reset_pulse(10);
    reg_read_word(REG_ID, value);
    if (value !== BLOCK_ID) fail($sformatf("ID reads 0x%08h right after the core reset", value));
    expect_register(REG_STATUS, 0, "STATUS after the core reset");
    expect_register(REG_UE_COUNT + 3, 0, "UE_COUNT_3 after the core reset");
  endtask

  // --------------------------------------------------------------------------
  // ordering: cases of the ordering models
  // --------------------------------------------------------------------------

  // Two reads of a line, the first retried (m01)
  task automatic order_m01(int p);
    raim_command first;
    raim_command second;
    int          line;
    line = 'h900;
    far[p].program_read(line, crc_attempt(5'b00010, 0));
    first = read_line(p, line);
    second = read_line(p, line);
    wait_done(first);
    if (far[p].count_of(far[p].read_commands, line) > 2) fail("m01: second read sent before the first had returned");
    wait_done(second);
    wait_quiet(4'b1 << p);
  endtask

  // A write behind a retried read of its line (m02)
  task automatic order_m02(int p);
    raim_command first;
    int          line;
    line = 'h901;
    far[p].program_read(line, crc_attempt(5'b00100, 1));
    first = read_line(p, line);
    void'(write_line(p, line));
    wait_done(first);
    if (far[p].count_of(far[p].writes, line) != 0) fail("m02: write sent before the retried read had returned");
    void'(read_line(p, line));
    wait_quiet(4'b1 << p);
  endtask

  // A read behind a write whose acknowledge fails (m03)
  task automatic order_m03(int p);
    int line;
    line = 'h902;
    write_fault(p, line, 5'b01000);
    void'(write_line(p, line));
    void'(read_line(p, line));
    wait_quiet(4'b1 << p);
    if (far[p].count_of(far[p].writes, line) != 2) fail("m03: failed write not sent again");
  endtask

  // Two writes of a line, the first failing its acknowledge (m04)
  task automatic order_m04(int p);
    int line;
    line = 'h903;
    write_fault(p, line, 5'b10000);
    void'(write_line(p, line));
    void'(write_line(p, line));
    wait_quiet(4'b1 << p);
    void'(read_line(p, line));
    wait_quiet(4'b1 << p);
  endtask

  // Scrub of a line whose write waits for its data (m05)
  task automatic order_m05(int p);
    raim_command write;
    int          line;
    line = 2;
    write_hold = 1'b1;
    write = write_line(p, line);
    while (!write.accepted) core_cycles(1);
    reg_write_word(REG_SCRUB_LIMIT, 3);
    reg_write_word(REG_SCRUB_CTRL, 32'h0000_0201);
    repeat (600) begin
      core_cycles(1);
      if (far[p].count_of(far[p].read_commands, line) != 0) begin
        fail("m05: scrub read sent over a pending write");
        break;
      end
    end
    write_hold = 1'b0;
    while (far[p].count_of(far[p].stored, line) == 0) core_cycles(1);
    core_cycles(300);
    reg_write_word(REG_SCRUB_CTRL, 0);
    wait_quiet(4'b1111);
    void'(read_line(p, line));
    wait_quiet(4'b1111);
  endtask

  // A write accepted while the scrub read of its line is on the link (m06)
  task automatic order_m06(int p);
    int line;
    int seen;
    line = 1;
    far[p].latency_min = 150;
    far[p].latency_max = 150;
    store_error(p, line, 3, 2, 1, 8'h24);
    scrub_may_fix(p, line);
    seen = far[p].count_of(far[p].read_commands, line);
    reg_write_word(REG_SCRUB_LIMIT, 1);
    reg_write_word(REG_SCRUB_CTRL, 32'h0000_0001);
    while (far[p].count_of(far[p].read_commands, line) == seen) core_cycles(1);
    void'(write_line(p, line));
    core_cycles(400);
    reg_write_word(REG_SCRUB_CTRL, 0);
    far[p].latency_min = 8;
    far[p].latency_max = 40;
    wait_quiet(4'b1111);
    void'(read_line(p, line));
    wait_quiet(4'b1111);
  endtask

  // Partial write over an uncorrectable line (m07)
  task automatic order_m07(int p);
    logic [31:0] value;
    int          line;
    line = 'h907;
    store_error(p, line, 12, 0, 0, 8'h11);
    store_error(p, line, 12, 3, 1, 8'h22);
    void'(write_partial(p, line, enable_class(5)));
    void'(read_line(p, line));
    wait_quiet(4'b1 << p);
    reg_read_word(REG_STATUS, value);
    if (!value[8 + p]) fail($sformatf("m07: STATUS 0x%08h lacks the poison bit of port %0d", value, p));
  endtask

  // Link reset while an answer is on its way (m08)
  task automatic order_m08(int p);
    raim_command read;
    int          line;
    int          seen;
    line = 'h908;
    far[p].stale = 1'b1;
    far[p].latency_min = 30;
    far[p].latency_max = 30;
    seen = far[p].count_of(far[p].reads, line);
    read = read_line(p, line);
    while (far[p].count_of(far[p].reads, line) == seen) core_cycles(1);
    port_clock_cycles(p, 6);
    #(0.2);
    rst_mem_n[p] = 1'b0;
    port_clock_cycles(p, 10);
    #(0.2);
    rst_mem_n[p] = 1'b1;
    wait_done(read);
    wait_quiet(4'b1 << p);
    far[p].stale = 1'b0;
    far[p].latency_min = 8;
    far[p].latency_max = 40;
  endtask

  // Link reset while the link side drops answers after a core reset (m09)
  task automatic order_m09(int p);
    raim_command waiting;
    int          line;
    line = 'h909;
    far[p].latency_min = 150;
    far[p].latency_max = 150;
    void'(read_line(p, line));
    while (far[p].count_of(far[p].read_commands, line) == 0) core_cycles(1);
    fork
      core_reset_pulse(4);
      begin
        port_clock_cycles(p, 2);
        waiting = make_read(p, line + 1);
        command_queue.push_back(waiting);
        port_clock_cycles(p, 6);
        #(0.2);
        rst_mem_n[p] = 1'b0;
        port_clock_cycles(p, 20);
        #(0.2);
        rst_mem_n[p] = 1'b1;
      end
    join
    wait_done(waiting, 4000);
    far[p].latency_min = 8;
    far[p].latency_max = 40;
    wait_quiet(4'b1111);
  endtask

  // Write with a dead channel (m10), and under write traffic alone (p04)
  task automatic order_dead_write(int p, int line, int channel, bit read_back);
    logic [31:0] value;
    far[p].dead = 5'b1 << channel;
    board.add_marks(p, mark_bit(channel));
    void'(write_line(p, line));
    if (read_back) void'(read_line(p, line));
    wait_quiet(4'b1 << p);
    expect_mark(p, channel, "dead channel under writes");
    if (far[p].count_of(far[p].writes, line) != 2) begin
      fail($sformatf("port %0d: write with a dead channel sent %0d times, expected 2", p, far[p].count_of(far[p].writes, line)));
    end
    reg_read_word(REG_STATUS, value);
    if (value[12 + p]) fail($sformatf("STATUS 0x%08h: write lost with only the marked channel failing", value));
    far[p].dead = '0;
    far[p].rebuild_channel(channel);
    set_mark(p, NO_MARK);
  endtask

  // Scrub match against a write entering in the same cycle (p01)
  task automatic order_p01(int p);
    int line;
    line = 0;
    reg_write_word(REG_SCRUB_LIMIT, 0);
    for (int offset = 0; offset < 12; offset++) begin
      store_error(p, line, offset, 1, 2, 8'h5C);
      scrub_may_fix(p, line);
      reg_write_word(REG_SCRUB_CTRL, 32'h0000_0001);
      core_cycles(offset);
      void'(write_line(p, line));
      core_cycles(150);
      reg_write_word(REG_SCRUB_CTRL, 0);
      wait_quiet(4'b1111);
      void'(read_line(p, line));
      wait_quiet(4'b1111);
    end
  endtask

  // A read entering the tables as the one before it leaves (p02)
  task automatic order_p02(int p);
    raim_command first;
    longint      round_trip;
    longint      target;
    int          line;
    line = 'h912;
    far[p].latency_min = 20;
    far[p].latency_max = 20;
    far[p].ready_percent = 100;
    first = read_line(p, line);
    wait_done(first);
    round_trip = core_cycle - first.accept_cycle;
    wait_quiet(4'b1 << p);
    for (int offset = -8; offset <= 3; offset++) begin
      first = read_line(p, line);
      while (!first.accepted) core_cycles(1);
      target = first.accept_cycle + round_trip + offset;
      while (core_cycle < target && !first.done) core_cycles(1);
      void'(read_line(p, line));
      void'(read_line(p, line));
      wait_quiet(4'b1 << p);
    end
    far[p].latency_min = 8;
    far[p].latency_max = 40;
    far[p].ready_percent = 90;
  endtask

  // Retry of a read with a younger partial write to its line (p03)
  task automatic order_p03(int p);
    int line;
    line = 'h913;
    far[p].program_read(line, crc_attempt(5'b00001, 2));
    void'(read_line(p, line));
    void'(write_partial(p, line, enable_class(3)));
    void'(read_line(p, line));
    wait_quiet(4'b1 << p);
  endtask

  // Partial writes to other lines against an older one (p05)
  task automatic order_p05(int p);
    int line;
    line = 'h914;
    far[p].latency_min = 130;
    far[p].latency_max = 150;
    void'(read_line(p, line));
    void'(write_partial(p, line, enable_class(2)));
    void'(write_partial(p, line + 1, enable_class(4)));
    void'(write_partial(p, line + 2, enable_class(6)));
    for (int i = 0; i < 3; i++) void'(read_line(p, line + i));
    wait_quiet(4'b1 << p, 40000);
    far[p].latency_min = 8;
    far[p].latency_max = 40;
  endtask

  task automatic run_ordering();
    slow_ports(4'b0011);
    fork
      begin
        order_m01(0);
        order_m02(0);
        order_m03(0);
        order_m04(0);
      end
      begin
        order_m07(1);
        order_dead_write(1, 'h90A, 2, 1'b1);
        order_dead_write(1, 'h90B, 1, 1'b0);
      end
      begin
        order_m08(2);
        order_p03(2);
      end
      begin
        order_p02(3);
        order_p05(3);
      end
    join
    order_m05(0);
    order_m06(1);
    order_p01(2);
    order_m09(3);
  endtask

  // --------------------------------------------------------------------------
  // scan_mode: functional operation on the scan clock
  // --------------------------------------------------------------------------

  // Test mode is switched only while every clock at the muxes is low, to
  // avoid a short pulse at any mux output. The scan clock is stopped low
  // before test mode is left.
  task automatic switch_scan_mode(bit on);
    if (!on) begin
      scan_clock_on = 1'b0;
      #(12.0);
    end
    do begin
      @(negedge clk_mem_slow);
      #(0.01);
    end while (clk_core || clk_mem_fast);
    scan_mode = on;
    scan_clock_on = on;
  endtask

  task automatic run_scan_mode();
    raim_command waiting;
    logic [31:0] value;

    // Lines written on the functional clocks, ports 2 and 3 slow
    slow_ports(4'b1100);
    for (int p = 0; p < 4; p++) begin
      for (int a = 0; a < 4; a++) void'(write_line(p, 'h900 + a));
    end
    wait_quiet(4'b1111);
    switch_scan_mode(1'b1);

    // Register port, top and partition registers
    expect_register(REG_ID, BLOCK_ID, "ID in test mode");
    set_retry_limit(5);
    expect_register(REG_RETRY_LIMIT, 5, "RETRY_LIMIT written in test mode");
    for (int p = 0; p < 4; p++) set_mark(p, p);
    for (int p = 0; p < 4; p++) expect_mark(p, p, "MARK written in test mode");

    // Reads and writes through every port
    for (int p = 0; p < 4; p++) begin
      void'(read_line(p, 'h900));
      void'(write_line(p, 'h904));
      void'(write_partial(p, 'h901, random.enables()));
      void'(read_line(p, 'h901));
      void'(read_line(p, 'h904));
    end
    wait_quiet(4'b1111);

    // Core reset with reads waiting at the far ends. With the synchronizers
    // bypassed, the reset must act at the first scan clock edge.
    for (int p = 0; p < 4; p++) begin
      far[p].latency_min = 60;
      far[p].latency_max = 80;
      void'(read_line(p, 'h902));
    end
    for (int p = 0; p < 4; p++) begin
      while (far[p].outstanding == 0) core_cycles(1);
    end

    @(posedge host_clock);
    #(1.0);
    resync_pending = 1'b1;
    rst_core_n = 1'b0;
    @(posedge host_clock);
    #(1.0);
    if (host_cmd_ready !== 1'b0 || host_wr_ready !== 1'b0 || reg_ack !== 1'b0 || rd_valid !== 4'b0) begin
      fail("a handshake output is still high after the first scan clock edge of the core reset");
    end
    repeat (4) @(posedge host_clock);
    #(1.0);
    rst_core_n = 1'b1;
    while (core_in_reset) core_cycles(1);

    expect_register(REG_RETRY_LIMIT, 2, "RETRY_LIMIT after the core reset in test mode");
    for (int p = 0; p < 4; p++) expect_mark(p, NO_MARK, "MARK after the core reset in test mode");
    for (int p = 0; p < 4; p++) begin
      far[p].latency_min = 8;
      far[p].latency_max = 40;
      void'(read_line(p, 'h902));
    end
    wait_quiet(4'b1111);

    // Link reset of port 3 alone, which also returns it to the fast rate
    port_clock_cycles(3, 1);
    #(1.0);
    rst_mem_n[3] = 1'b0;
    for (int p = 0; p < 4; p++) void'(read_line(p, 'h903));
    port_clock_cycles(3, 20);
    waiting = make_read(3, 'h904);
    command_queue.push_back(waiting);
    #(1.0);
    rst_mem_n[3] = 1'b1;
    wait_done(waiting);
    reg_read_word(REG_RATE_STATUS, value);
    if (value[3] !== 1'b0) fail($sformatf("RATE_STATUS 0x%08h: port 3 kept the slow rate through its link reset", value));
    set_rate(3, 1'b0);
    wait_quiet(4'b1111);

    // Back on the functional clocks
    switch_scan_mode(1'b0);
    for (int p = 0; p < 4; p++) begin
      for (int a = 0; a < 5; a++) void'(read_line(p, 'h900 + a));
    end
    wait_quiet(4'b1111);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("absorbed_skew=%d", absorbed_skew));
    random = new(seed);
    board = new();
    for (int p = 0; p < 4; p++) begin
      far[p] = new(p);
      far[p].seed = seed * 4 + p;
      for (int c = 0; c < CHANNELS; c++) far[p].skew[c] = random.below(absorbed_skew + 1);
    end
    check_reference();
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
        board.report_missing();
        finish_verdict();
      end
    join_none
    $display("run %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);
    for (int p = 0; p < 4; p++) begin
      $display("far end %0d: channel skew %0d %0d %0d %0d %0d port cycles", p, far[p].skew[0], far[p].skew[1], far[p].skew[2],
               far[p].skew[3], far[p].skew[4]);
    end

    start_up();
    case (test_name)
      "workload":      run_workload();
      "workload_slow": run_workload_slow();
      "symbol":        run_symbol();
      "crc":           run_crc();
      "channels":      run_channels();
      "scrub":         run_scrub();
      "partial":       run_partial();
      "core_reset":    run_core_reset();
      "link_reset":    run_link_reset();
      "rate":          run_rate();
      "registers":     run_registers();
      "ordering":      run_ordering();
      "scan_mode":     run_scan_mode();
      "shift":         run_shift();
      default:         fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
