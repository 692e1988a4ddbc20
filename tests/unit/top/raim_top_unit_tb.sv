// ============================================================================
// raim_top_unit_tb.sv : unit testbench of the top's own logic
// ============================================================================

`timescale 1ns/1ps

module raim_top_unit_tb;

  import raim_pkg::*;
  import raim_top_unit_pkg::*;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic clk_core     = 1'b0;
  logic clk_mem_fast = 1'b0;
  logic clk_mem_slow = 1'b0;
  logic clk_scan     = 1'b0;

  always #0.5   clk_core     = ~clk_core;
  always #0.625 clk_mem_fast = ~clk_mem_fast;
  always #0.833 clk_mem_slow = ~clk_mem_slow;
  always #5.0   clk_scan     = ~clk_scan;

  logic       rst_core_n = 1'b1;
  logic [3:0] rst_mem_n  = 4'hF;

  // The resets fall just after time zero, so that the synchronizers see an
  // edge whatever state they start in.
  initial begin
    #0.1;
    rst_core_n = 1'b0;
    rst_mem_n  = 4'h0;
  end

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic                      host_cmd_valid   = 1'b0;
  logic                      host_cmd_ready;
  logic                      host_cmd_write   = 1'b0;
  logic                      host_cmd_partial = 1'b0;
  logic [HOST_ADDR_BITS-1:0] host_cmd_addr    = '0;
  logic [TAG_BITS-1:0]       host_cmd_tag     = '0;
  logic                      host_wr_valid    = 1'b0;
  logic                      host_wr_ready;
  logic [DATA_BITS-1:0]      host_wr_data     = '0;
  logic [15:0]               host_wr_be       = '0;
  logic                      host_wr_last     = 1'b0;
  logic                      reg_req          = 1'b0;
  logic                      reg_ack;
  logic                      reg_write        = 1'b0;
  logic [7:0]                reg_addr         = '0;
  logic [31:0]               reg_wdata        = '0;
  logic [31:0]               reg_rdata;
  logic [39:0]               scan_out;

  logic [3:0]                rd_valid;
  logic [DATA_BITS-1:0]      rd_data   [4];
  logic [TAG_BITS-1:0]       rd_tag    [4];
  logic [3:0]                rd_first;
  logic [3:0]                rd_last;
  logic [1:0]                rd_status [4];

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
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (40'd0),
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
    .mem0_rx_data     ('0),
    .mem0_rx_valid    ('0),
    .mem0_rx_start    ('0),
    .mem0_tx_data     (),
    .mem0_tx_valid    (),
    .mem0_tx_start    (),
    .mem0_cmd_valid   (),
    .mem0_cmd_ready   (1'b0),
    .mem0_cmd_write   (),
    .mem0_cmd_addr    (),
    .mem0_wack_valid  (1'b0),
    .mem0_wack_ok     ('0),
    .mem0_rate        (),
    .mem1_rx_data     ('0),
    .mem1_rx_valid    ('0),
    .mem1_rx_start    ('0),
    .mem1_tx_data     (),
    .mem1_tx_valid    (),
    .mem1_tx_start    (),
    .mem1_cmd_valid   (),
    .mem1_cmd_ready   (1'b0),
    .mem1_cmd_write   (),
    .mem1_cmd_addr    (),
    .mem1_wack_valid  (1'b0),
    .mem1_wack_ok     ('0),
    .mem1_rate        (),
    .mem2_rx_data     ('0),
    .mem2_rx_valid    ('0),
    .mem2_rx_start    ('0),
    .mem2_tx_data     (),
    .mem2_tx_valid    (),
    .mem2_tx_start    (),
    .mem2_cmd_valid   (),
    .mem2_cmd_ready   (1'b0),
    .mem2_cmd_write   (),
    .mem2_cmd_addr    (),
    .mem2_wack_valid  (1'b0),
    .mem2_wack_ok     ('0),
    .mem2_rate        (),
    .mem3_rx_data     ('0),
    .mem3_rx_valid    ('0),
    .mem3_rx_start    ('0),
    .mem3_tx_data     (),
    .mem3_tx_valid    (),
    .mem3_tx_start    (),
    .mem3_cmd_valid   (),
    .mem3_cmd_ready   (1'b0),
    .mem3_cmd_write   (),
    .mem3_cmd_addr    (),
    .mem3_wack_valid  (1'b0),
    .mem3_wack_ok     ('0),
    .mem3_rate        ()
  );

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------

  typedef struct {
    line_data_t data;
    bit [1:0]   status;
    bit [27:0]  addr;
  } expect_t;

  line_data_t reference [line_key_t];
  bit         poisoned  [line_key_t];
  expect_t    expected  [bit [7:0]];
  int         next_tag;
  int         returned;
  int         drain_max;
  int         retry_limit = 2;
  longint     cycle;

  typedef struct {
    line_data_t data;
    bit [255:0] enables;
  } write_t;

  write_t write_queue [$];
  bit     write_abort;
  bit     write_hold;

  function automatic line_data_t reference_line(line_key_t key);
    if (reference.exists(key)) begin
      return reference[key];
    end
    return read_memory(key);
  endfunction

  function automatic bit [1:0] expected_status(line_key_t key);
    if (poisoned.exists(key) && poisoned[key]) begin
      return RD_UNCORR;
    end
    if (read_uncorr.exists(key) && read_uncorr[key]) begin
      return RD_UNCORR;
    end
    if (read_fail.exists(key) && read_fail[key] > retry_limit) begin
      return RD_UNCORR;
    end
    if (read_corr.exists(key) && read_corr[key]) begin
      return RD_CORRECTED;
    end
    return RD_GOOD;
  endfunction

  function automatic void fail(string text);
    errors++;
    $error("%s", text);
  endfunction

  // --------------------------------------------------------------------------
  // Host command driver
  // --------------------------------------------------------------------------

  bit [7:0] last_tag;

  function automatic bit [7:0] new_tag();
    for (int i = 0; i < 256; i++) begin
      bit [7:0] tag;
      tag = 8'(next_tag + i);
      if (!expected.exists(tag)) begin
        next_tag = next_tag + i + 1;
        return tag;
      end
    end
    fail("no free read tag");
    return '0;
  endfunction

  // Inputs change only between rising edges. A command is taken at the first
  // rising edge that finds it with host_cmd_ready high.
  task automatic command(bit write, bit partial, bit [27:0] addr, line_data_t data, bit [255:0] enables,
                         bit at_falling_edge = 1'b0);
    bit [7:0] tag;
    if (!at_falling_edge) begin
      @(negedge clk_core);
    end
    tag = write ? 8'hFF : new_tag();
    last_tag = tag;
    host_cmd_valid   = 1'b1;
    host_cmd_write   = write;
    host_cmd_partial = partial;
    host_cmd_addr    = addr;
    host_cmd_tag     = tag;
    while (!host_cmd_ready) begin
      @(negedge clk_core);
    end
    @(negedge clk_core);
    host_cmd_valid = 1'b0;
    accepted(write, partial, addr, tag, data, enables);
  endtask

  // Reference update in acceptance order
  function automatic void accepted(bit write, bit partial, bit [27:0] addr, bit [7:0] tag,
                                   line_data_t data, bit [255:0] enables);
    line_key_t key;
    write_t    beats;
    key = addr;
    if (!write) begin
      expected[tag].data   = reference_line(key);
      expected[tag].status = expected_status(key);
      expected[tag].addr   = addr;
      return;
    end
    beats.data    = data;
    beats.enables = partial ? enables : '1;
    write_queue.push_back(beats);
    if (partial && expected_status(key) == RD_UNCORR) begin
      poisoned[key] = 1'b1;
    end else begin
      line_data_t line;
      line = reference_line(key);
      for (int i = 0; i < 256; i++) begin
        if (beats.enables[i]) begin
          line[8*i +: 8] = data[8*i +: 8];
        end
      end
      reference[key] = line;
      poisoned[key]  = 1'b0;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Host write-data driver
  // --------------------------------------------------------------------------

  initial begin
    forever begin
      @(negedge clk_core);
      if (write_abort) begin
        write_queue.delete();
        host_wr_valid = 1'b0;
      end else if (write_queue.size() > 0 && !write_hold) begin
        write_t line;
        line = write_queue[0];
        for (int beat = 0; beat < 16 && !write_abort; beat++) begin
          host_wr_valid = 1'b1;
          host_wr_data  = line.data[128*beat +: 128];
          host_wr_be    = line.enables[16*beat +: 16];
          host_wr_last  = (beat == 15);
          while (!host_wr_ready && !write_abort) begin
            @(negedge clk_core);
          end
          @(negedge clk_core);
          host_wr_valid = 1'b0;
          if ($urandom_range(3, 0) == 0 && !write_abort) begin
            @(negedge clk_core);
          end
        end
        if (!write_abort) begin
          void'(write_queue.pop_front());
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read-return monitor
  // --------------------------------------------------------------------------

  int         beat_count [4];
  longint     first_cycle [4];
  line_data_t line_seen [4];
  longint     returned_at [bit [7:0]];

  // Outputs are sampled at the falling edge, where every simulator agrees.
  always @(negedge clk_core) begin
    cycle++;
    for (int p = 0; p < 4; p++) begin
      if (rd_valid[p]) begin
        if (rd_first[p] != (beat_count[p] == 0)) begin
          fail($sformatf("port %0d: first flag on beat %0d", p, beat_count[p]));
        end
        if (rd_last[p] != (beat_count[p] == 15)) begin
          fail($sformatf("port %0d: last flag on beat %0d", p, beat_count[p]));
        end
        if (beat_count[p] == 0) begin
          first_cycle[p] = cycle;
        end else if (cycle != first_cycle[p] + beat_count[p]) begin
          fail($sformatf("port %0d: beat %0d of a line is not in the next cycle", p, beat_count[p]));
        end
        line_seen[p][128*beat_count[p] +: 128] = rd_data[p];
        beat_count[p]++;
        if (beat_count[p] == 16) begin
          beat_count[p] = 0;
          if (cycle - first_cycle[p] + 1 > drain_max) begin
            drain_max = int'(cycle - first_cycle[p] + 1);
          end
          check_line(p, rd_tag[p], rd_status[p], line_seen[p]);
        end
      end else if (beat_count[p] != 0 && rst_core_n) begin
        fail($sformatf("port %0d: line broken after beat %0d", p, beat_count[p]));
        beat_count[p] = 0;
      end else if (!rst_core_n) begin
        beat_count[p] = 0;
      end
    end
    monitor_order();
  end

  function automatic void check_line(int port, bit [7:0] tag, bit [1:0] status, line_data_t data);
    if (!expected.exists(tag)) begin
      fail($sformatf("port %0d: line with unknown tag %0d", port, tag));
      return;
    end
    if (expected[tag].addr[1:0] != 2'(port)) begin
      fail($sformatf("tag %0d returned on port %0d", tag, port));
    end
    if (status != expected[tag].status) begin
      fail($sformatf("tag %0d line %h: status %0d, expected %0d", tag, expected[tag].addr, status,
                     expected[tag].status));
    end else if (status != RD_UNCORR && data != expected[tag].data) begin
      int beat;
      beat = 0;
      while (beat < 15 && data[128*beat +: 128] == expected[tag].data[128*beat +: 128]) begin
        beat++;
      end
      fail($sformatf("tag %0d line %h: data differs from the reference from beat %0d: %h, expected %h", tag,
                     expected[tag].addr, beat, data[128*beat +: 128], expected[tag].data[128*beat +: 128]));
    end
    expected.delete(tag);
    returned_at[tag] = cycle;
    returned++;
  endfunction

  // --------------------------------------------------------------------------
  // Ordering monitor
  // --------------------------------------------------------------------------

  // Every host command of a port is kept from its acceptance until it is
  // complete: a read when its last beat is returned, a write at its final
  // acknowledge. Requests and answers are taken from the partition boundary.
  typedef struct {
    bit        write;
    bit        partial;
    bit [25:0] addr;
    bit [7:0]  tag;
    bit [2:0]  slot;
    bit [3:0]  entry;
    bit        sent;
    int        fails;
  } live_t;

  typedef struct {
    longint    cycle;
    bit        write;
    bit [25:0] addr;
    bit        host;
  } request_t;

  // Commands are taken at each slice's arrival register
  logic [3:0] slice_accept;
  logic       slice_write   [4];
  logic       slice_partial [4];
  logic [25:0] slice_addr   [4];
  logic [7:0] slice_tag     [4];
  logic [2:0] slice_slot    [4];
  logic [3:0] slice_entry   [4];
  logic [3:0] slice_fits;

  for (genvar p = 0; p < 4; p++) begin : g_arrival
    assign slice_fits[p]    = (dut.g_slice[p].u_order.slot_free_any || (slice_write[p] && !slice_partial[p])) &&
                              (dut.g_slice[p].u_order.entry_free_any || !slice_write[p]) &&
                              (dut.g_slice[p].u_order.log_used <= (slice_partial[p] ? 5'd14 : 5'd15));
    assign slice_accept[p]  = dut.g_slice[p].u_order.cmd_accept;
    assign slice_write[p]   = dut.g_slice[p].u_order.cmd_write;
    assign slice_partial[p] = dut.g_slice[p].u_order.cmd_partial;
    assign slice_addr[p]    = dut.g_slice[p].u_order.cmd_addr;
    assign slice_tag[p]     = dut.g_slice[p].u_order.cmd_tag;
    assign slice_slot[p]    = dut.g_slice[p].u_order.free_slot;
    assign slice_entry[p]   = dut.g_slice[p].u_order.free_entry;
  end

  live_t     live [4][$];
  request_t  request_log [4][$];
  longint    stored_at [4][bit [25:0]];
  longint    first_stored [4][bit [25:0]];
  bit [25:0] scrub_reads [4][bit [4:0]];
  longint    scrub_answered [4][bit [25:0]];
  bit [25:0] write_backs [4][bit [4:0]];
  bit        link_was_up [4];
  event      write_back_acked;
  int        write_back_port;

  function automatic int owner(int port, bit [4:0] tag, bit write, bit [25:0] addr, bit any_addr);
    for (int i = live[port].size() - 1; i >= 0; i--) begin
      if (any_addr || live[port][i].addr == addr) begin
        if (tag[4] && !write && (!live[port][i].write || live[port][i].partial) && live[port][i].slot == tag[2:0]) begin
          return i;
        end
        if (!tag[4] && write && live[port][i].write && live[port][i].entry == tag[3:0]) begin
          return i;
        end
      end
    end
    return -1;
  endfunction

  function automatic void monitor_order();
    for (int p = 0; p < 4; p++) begin
      if (!rst_core_n) begin
        live[p].delete();
        continue;
      end

      // Lines returned to the host
      if (rd_valid[p] && rd_last[p]) begin
        for (int i = 0; i < live[p].size(); i++) begin
          if (!live[p][i].write && live[p][i].tag == rd_tag[p]) begin
            live[p].delete(i);
            break;
          end
        end
      end

      // Write acknowledges
      if (dut.wack_valid[p]) begin
        int index;
        index = owner(p, dut.wack_tag[p], 1'b1, '0, 1'b1);
        if (index >= 0) begin
          if (dut.wack_ok[p]) begin
            if (!first_stored[p].exists(live[p][index].addr)) begin
              first_stored[p][live[p][index].addr] = cycle;
            end
            stored_at[p][live[p][index].addr] = cycle;
            live[p].delete(index);
          end else begin
            live[p][index].fails++;
            if (live[p][index].fails > retry_limit) begin
              live[p].delete(index);
            end
          end
        end else if (write_backs[p].exists(dut.wack_tag[p])) begin
          bit [25:0] line;
          line = write_backs[p][dut.wack_tag[p]];
          if (dut.wack_ok[p] && stored_at[p].exists(line) && scrub_answered[p].exists(line) &&
              stored_at[p][line] > scrub_answered[p][line]) begin
            fail($sformatf("port %0d: scrub write-back of line %h over a newer write", p, line));
          end
          write_back_port = p;
          -> write_back_acked;
        end
      end

      // Answers to scrub reads
      if (dut.line_valid[p] && scrub_reads[p].exists(dut.line_tag[p])) begin
        scrub_answered[p][scrub_reads[p][dut.line_tag[p]]] = cycle;
      end

      // A link reset sends again, in order, all that was lost
      if (link_was_up[p] && !dut.link_up[p]) begin
        for (int i = 0; i < live[p].size(); i++) begin
          live[p][i].sent = 1'b0;
        end
      end
      link_was_up[p] = dut.link_up[p];

      // Requests taken by the partition
      if (dut.req_valid[p] && dut.req_ready[p]) begin
        request_t  request;
        bit [4:0]  tag;
        int        index;
        tag           = dut.req_tag[p];
        request.cycle = cycle;
        request.write = dut.req_write[p];
        request.addr  = dut.req_addr[p];
        index         = owner(p, tag, request.write, request.addr, 1'b0);
        request.host  = (index >= 0);
        if (index >= 0) begin
          for (int i = 0; i < index; i++) begin
            if (live[p][i].addr == request.addr) begin
              fail($sformatf("port %0d: request for line %h sent before an older command to the line completed",
                             p, request.addr));
              break;
            end
          end
          live[p][index].sent = 1'b1;
          scrub_reads[p].delete(tag);
          write_backs[p].delete(tag);
        end else if (!request.write) begin
          for (int i = 0; i < live[p].size(); i++) begin
            if (live[p][i].write && live[p][i].addr == request.addr && live[p][i].sent) begin
              fail($sformatf("port %0d: scrub read of line %h sent while a write to the line is pending",
                             p, request.addr));
              break;
            end
          end
          scrub_reads[p][tag] = request.addr;
        end else begin
          write_backs[p][tag] = request.addr;
        end
        request_log[p].push_back(request);
      end

      // Commands entering the port's tables
      if (slice_accept[p]) begin
        live_t command;
        command.write   = slice_write[p];
        command.partial = slice_partial[p];
        command.addr    = slice_addr[p];
        command.tag     = slice_tag[p];
        command.slot    = slice_slot[p];
        command.entry   = slice_entry[p];
        command.sent    = 1'b0;
        command.fails   = 0;
        live[p].push_back(command);
      end
    end
  endfunction

  // Requests of one line on a port from a cycle on: any, host or scrub
  function automatic int requests_of(int port, bit [25:0] addr, bit write, int host, longint from,
                                     output longint first);
    int count;
    count = 0;
    first = -1;
    for (int i = 0; i < request_log[port].size(); i++) begin
      if (request_log[port][i].cycle >= from && request_log[port][i].addr == addr &&
          request_log[port][i].write == write && (host < 0 || request_log[port][i].host == host)) begin
        if (count == 0) begin
          first = request_log[port][i].cycle;
        end
        count++;
      end
    end
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  // Four-phase handshake with no clock; the edges fall between core edges.
  task automatic register_access(bit write, bit [7:0] addr, bit [31:0] wdata, output bit [31:0] rdata);
    #0.37;
    reg_addr  = addr;
    reg_write = write;
    reg_wdata = wdata;
    #0.41;
    reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    #0.23;
    rdata = reg_rdata;
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
  endtask

  task automatic register_write(bit [7:0] addr, bit [31:0] wdata);
    bit [31:0] unused;
    register_access(1'b1, addr, wdata, unused);
  endtask

  task automatic register_read(bit [7:0] addr, output bit [31:0] rdata);
    register_access(1'b0, addr, '0, rdata);
  endtask

  task automatic register_expect(bit [7:0] addr, bit [31:0] value, string name);
    bit [31:0] rdata;
    register_read(addr, rdata);
    if (rdata != value) begin
      fail($sformatf("%s reads %h, expected %h", name, rdata, value));
    end
  endtask

  // --------------------------------------------------------------------------
  // Reset checks
  // --------------------------------------------------------------------------

  // Nothing is taken or returned while the core is in reset or flushing.
  always @(negedge clk_core) begin
    if (!rst_core_n || dut.flush_busy != '0) begin
      if (host_cmd_ready || host_wr_ready || rd_valid != '0) begin
        fail($sformatf("host handshake active during a core reset or flush: ready %b %b, valid %b, flush %b",
                       host_cmd_ready, host_wr_ready, rd_valid, dut.flush_busy));
      end
    end
    if (!rst_core_n && reg_ack) begin
      fail("reg_ack high during a core reset");
    end
  end

  // --------------------------------------------------------------------------
  // Traffic
  // --------------------------------------------------------------------------

  function automatic line_data_t random_line();
    line_data_t line;
    for (int i = 0; i < 64; i++) begin
      line[32*i +: 32] = $urandom;
    end
    return line;
  endfunction

  function automatic bit [255:0] random_enables();
    bit [255:0] enables;
    int kind;
    kind = $urandom_range(3, 0);
    for (int i = 0; i < 8; i++) begin
      enables[32*i +: 32] = $urandom;
    end
    case (kind)
      0: enables = '0;
      1: enables = {16{16'h00FF}};
      2: enables = {255'd0, 1'b1};
      default: ;
    endcase
    return enables;
  endfunction

  // Random commands over a few lines of each port, so that lines collide
  bit stop_traffic;

  task automatic traffic(int count, int base, int lines, int partial_percent);
    for (int i = 0; i < count && !stop_traffic; i++) begin
      bit [27:0] addr;
      int kind;
      addr = 28'((base + $urandom_range(lines - 1, 0)) * 4 + $urandom_range(3, 0));
      kind = $urandom_range(99, 0);
      if (kind < 50) begin
        command(1'b0, 1'b0, addr, '0, '0);
      end else if (kind < 100 - partial_percent) begin
        command(1'b1, 1'b0, addr, random_line(), '0);
      end else begin
        command(1'b1, 1'b1, addr, random_line(), random_enables());
      end
      if ($urandom_range(3, 0) == 0) begin
        repeat ($urandom_range(6, 1)) @(negedge clk_core);
      end
    end
  endtask

  // Read every line of a range back and wait for all returns
  task automatic read_back(int base, int lines);
    for (int l = base; l < base + lines; l++) begin
      for (int p = 0; p < 4; p++) begin
        command(1'b0, 1'b0, 28'(l * 4 + p), '0, '0);
      end
    end
    wait_quiet();
  endtask

  task automatic wait_quiet();
    longint start;
    start = cycle;
    while ((expected.size() > 0 || write_queue.size() > 0) && cycle - start < 200000) begin
      @(negedge clk_core);
    end
    if (expected.size() > 0 || write_queue.size() > 0) begin
      fail($sformatf("%0d reads and %0d writes never completed", expected.size(), write_queue.size()));
    end
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // A core reset ends at an edge, and a command and a register read are
  // presented in the first cycle after it.
  task automatic core_reset(int cycles, bit keep_links);
    bit [31:0] rdata;
    longint start;
    start = cycle;
    @(negedge clk_core);
    while (!host_cmd_ready && cycle - start < 2000) begin
      @(negedge clk_core);
    end
    write_abort = 1'b1;
    #0.2;
    rst_core_n = 1'b0;

    // The handshakes come from flops, so they are low from the first rising
    // edge that sees the reset.
    @(posedge clk_core);
    #0.1;
    if (host_cmd_ready || host_wr_ready || rd_valid != '0 || reg_ack) begin
      fail("a handshake is still high after rst_core_n fell");
    end
    if (!keep_links) begin
      rst_mem_n <= '0;
    end
    repeat (cycles) @(negedge clk_core);
    expected.delete();
    reference.delete();
    poisoned.delete();
    rst_mem_n <= '1;
    write_abort = 1'b0;
    rst_core_n <= 1'b1;
    fork
      command(1'b0, 1'b0, 28'h0000_F01, '0, '0, 1'b1);
      begin
        register_read(8'h01, rdata);
        if (rdata != 32'h2) begin
          fail($sformatf("RETRY_LIMIT after reset reads %h", rdata));
        end
      end
    join
    retry_limit = 2;
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  task automatic test_basic();
    traffic(300, 0, 6, 25);
    read_back(0, 6);
  endtask

  // Repeated reads and writes among colliding commands
  // Each line gets one injection, so that no read fails past the limit.
  task automatic test_order();
    fork
      traffic(400, 'h20, 6, 25);
      begin
        for (int i = 0; i < 24; i++) begin
          line_key_t key;
          key = 28'(('h20 + i / 4) * 4 + i % 4);
          repeat ($urandom_range(60, 10)) @(negedge clk_core);
          if ($urandom_range(1, 0) == 0) begin
            read_fail[key] = $urandom_range(2, 1);
          end else begin
            write_fail[key] = 1;
          end
        end
      end
    join
    read_fail.delete();
    write_fail.delete();
    read_back('h20, 6);
  endtask

  task automatic test_errors();
    bit [31:0] rdata;
    bit [27:0] line_a;
    bit [27:0] line_b;
    bit [27:0] line_c;
    bit [27:0] line_d;
    bit [27:0] line_e;
    line_data_t old_e;
    line_a = 28'h100 * 4 + 0;
    line_b = 28'h101 * 4 + 1;
    line_c = 28'h102 * 4 + 2;
    line_d = 28'h103 * 4 + 3;
    line_e = 28'h104 * 4 + 3;

    // Reads repeated within and past the limit, and a corrected line
    read_fail[line_a] = 2;
    read_fail[line_b] = 3;
    read_corr[line_c] = 1'b1;
    command(1'b0, 1'b0, line_a, '0, '0);
    command(1'b0, 1'b0, line_b, '0, '0);
    command(1'b0, 1'b0, line_c, '0, '0);
    wait_quiet();
    register_expect(8'h18, 32'd2, "RETRY_COUNT_0");
    register_expect(8'h0C, 32'd2, "CRC_COUNT_0");
    register_expect(8'h19, 32'd2, "RETRY_COUNT_1");
    register_expect(8'h15, 32'd1, "UE_COUNT_1");
    register_expect(8'h12, 32'd1, "CE_COUNT_2");
    register_expect(8'h0A, 32'h0000_0002, "STATUS after an uncorrectable read");
    register_expect(8'h0B, {4'h0, line_b}, "ERROR_ADDR after an uncorrectable read");
    read_fail.delete();
    read_corr.delete();

    // Writes repeated within and past the limit
    old_e = reference_line(line_e);
    write_fail[line_d] = 2;
    write_fail[line_e] = 3;
    command(1'b1, 1'b0, line_d, random_line(), '0);
    command(1'b1, 1'b0, line_e, random_line(), '0);
    wait_quiet();
    repeat (400) @(negedge clk_core);
    reference[line_e] = old_e;
    command(1'b0, 1'b0, line_d, '0, '0);
    command(1'b0, 1'b0, line_e, '0, '0);
    wait_quiet();
    register_expect(8'h0A, 32'h0000_8002, "STATUS after a lost write");
    register_expect(8'h0B, {4'h0, line_e}, "ERROR_ADDR after a lost write");

    // Write-one-to-clear and counter clearing
    register_write(8'h0A, 32'h0000_0002);
    register_expect(8'h0A, 32'h0000_8000, "STATUS after clearing bit 1");
    register_write(8'h18, 32'h0);
    register_expect(8'h18, 32'd0, "RETRY_COUNT_0 after clearing");
    register_expect(8'h0C, 32'd2, "CRC_COUNT_0 kept");

    // A lower retry limit
    register_write(8'h01, 32'h1);
    retry_limit = 1;
    read_fail[line_a] = 2;
    command(1'b0, 1'b0, line_a, '0, '0);
    wait_quiet();
    register_expect(8'h14, 32'd1, "UE_COUNT_0 with a retry limit of 1");
    read_fail.delete();
    register_write(8'h01, 32'h2);
    retry_limit = 2;
    register_read(8'h0A, rdata);
  endtask

  task automatic test_poison();
    bit [27:0] line_f;
    line_f = 28'h200 * 4 + 1;

    // A partial write over an uncorrectable line stores the poison pattern
    read_uncorr[line_f] = 1'b1;
    command(1'b1, 1'b1, line_f, random_line(), random_enables());
    wait_quiet();
    repeat (400) @(negedge clk_core);
    register_expect(8'h0A, 32'h0000_0200, "STATUS after a poisoned write");
    register_expect(8'h0B, {4'h0, line_f}, "ERROR_ADDR after a poisoned write");
    read_uncorr.delete();

    // It reads as uncorrectable until a full write
    command(1'b0, 1'b0, line_f, '0, '0);
    command(1'b1, 1'b1, line_f, random_line(), random_enables());
    command(1'b0, 1'b0, line_f, '0, '0);
    command(1'b1, 1'b0, line_f, random_line(), '0);
    command(1'b0, 1'b0, line_f, '0, '0);
    command(1'b1, 1'b1, line_f, random_line(), random_enables());
    command(1'b0, 1'b0, line_f, '0, '0);
    wait_quiet();
    register_write(8'h0A, 32'hFFFF);
  endtask

  task automatic test_scrub();
    line_key_t good;
    line_key_t corrected;
    line_key_t broken;
    line_key_t busy;
    good      = 28'h0 * 4 + 0;
    corrected = 28'h1 * 4 + 0;
    broken    = 28'h2 * 4 + 0;
    busy      = 28'h3 * 4 + 0;
    read_corr[corrected]   = 1'b1;
    read_uncorr[broken]    = 1'b1;
    read_corr[busy]        = 1'b1;
    register_write(8'h09, 32'd3);
    register_write(8'h08, 32'h0000_0401);
    repeat (3000) @(negedge clk_core);

    // Host writes to a line that the scrub keeps writing back
    for (int i = 0; i < 6; i++) begin
      command(1'b1, 1'b0, busy, random_line(), '0);
      repeat ($urandom_range(80, 10)) @(negedge clk_core);
    end
    repeat (2000) @(negedge clk_core);
    register_write(8'h08, 32'h0);
    repeat (600) @(negedge clk_core);
    if (!writes_seen.exists(corrected) || writes_seen[corrected] == 0) begin
      fail("a corrected line was not written back");
    end
    if (writes_seen.exists(good) || writes_seen.exists(broken)) begin
      fail("a good or uncorrectable line was written back");
    end
    if (read_memory(corrected) != initial_line(corrected)) begin
      fail("the write-back changed a corrected line");
    end
    register_expect(8'h0A, 32'h0000_0010, "STATUS after scrubbing an uncorrectable line");
    read_corr.delete();
    read_uncorr.delete();
    command(1'b0, 1'b0, busy, '0, '0);
    wait_quiet();
    register_write(8'h0A, 32'hFFFF);

    // Host writes racing the scrub of one corrected line, with a slow far end
    // so that writes arrive between a scrub read and its write-back
    busy = 28'h0 * 4 + 1;
    read_corr[busy] = 1'b1;
    latency_min = 80;
    latency_max = 160;
    register_write(8'h09, 32'd0);
    register_write(8'h08, 32'h0000_0001);
    for (int i = 0; i < 20; i++) begin
      command(1'b1, $urandom_range(1, 0), busy, random_line(), random_enables());
      repeat ($urandom_range(700, 300)) @(negedge clk_core);
      if (i % 5 == 4) begin
        command(1'b0, 1'b0, busy, '0, '0);
      end
    end
    register_write(8'h08, 32'h0);
    repeat (1000) @(negedge clk_core);
    command(1'b0, 1'b0, busy, '0, '0);
    wait_quiet();
    $display("scrub race: %0d writes of the line reached the far end", writes_seen[busy]);
    read_corr.delete();
    latency_min = 20;
    latency_max = 60;
  endtask

  task automatic test_link_reset();
    latency_min = 100;
    latency_max = 200;
    fork
      traffic(150, 'h40, 5, 20);
      begin
        repeat (300) @(negedge clk_core);
        while ($countones(dut.g_slice[2].u_order.fly) < 3) begin
          @(negedge clk_core);
        end
        rst_mem_n[2] <= 1'b0;
        repeat (40) @(negedge clk_core);
        rst_mem_n[2] <= 1'b1;
      end
    join
    // A command to the port in the first cycle after its reset ends
    rst_mem_n[1] <= 1'b0;
    repeat (30) @(negedge clk_core);
    rst_mem_n[1] <= 1'b1;
    command(1'b0, 1'b0, 28'h45 * 4 + 1, '0, '0, 1'b1);
    wait_quiet();
    latency_min = 20;
    latency_max = 60;
    read_back('h40, 5);
    if (replays_checked == 0) begin
      fail("no request was sent again after a link reset");
    end
  endtask

  task automatic test_core_reset();
    bit [31:0] rdata;
    register_write(8'h01, 32'h5);
    fork
      traffic(1000, 'h80, 4, 20);
      begin
        repeat (150) @(negedge clk_core);
        stop_traffic = 1'b1;
      end
    join
    stop_traffic = 1'b0;
    core_reset(10, 1'b1);
    register_expect(8'h02, 32'h0, "RATE after a core reset");
    traffic(80, 'hA0, 4, 20);
    read_back('hA0, 4);
  endtask

  task automatic test_rate();
    bit [31:0] rdata;
    fork
      traffic(150, 'hC0, 5, 20);
      begin
        repeat (200) @(negedge clk_core);
        register_write(8'h02, 32'h2);
        do begin
          register_read(8'h03, rdata);
        end while (rdata[7:0] != 8'h02);
      end
    join
    read_back('hC0, 5);
    if (rate_sets[1] != 1 || rate_sets[0] != 0) begin
      fail("rate_set not sent exactly once to port 1");
    end
    register_expect(8'h02, 32'h2, "RATE after the switch");
    register_write(8'h02, 32'h0);
    repeat (200) @(negedge clk_core);
    register_expect(8'h03, 32'h0, "RATE_STATUS after switching back");
  endtask

  task automatic test_registers();
    register_expect(8'h00, 32'h5241_494D, "ID");
    register_expect(8'h01, 32'h2, "RETRY_LIMIT");
    register_write(8'h01, 32'hFFFF_FFF7);
    register_expect(8'h01, 32'h7, "RETRY_LIMIT after a write");
    register_write(8'h01, 32'h2);
    register_write(8'h06, 32'h3);
    register_expect(8'h06, 32'h3, "MARK_2 after a write");
    register_expect(8'h05, 32'h7, "MARK_1");
    register_write(8'h06, 32'h7);
    register_expect(8'h06, 32'h7, "MARK_2 after clearing");
    register_write(8'h09, 32'hFFFF_FFFF);
    register_expect(8'h09, 32'h03FF_FFFF, "SCRUB_LIMIT");
    register_write(8'h09, 32'h0);
    register_write(8'h08, 32'hFFFF_FF00);
    register_expect(8'h08, 32'h0000_FF00, "SCRUB_CTRL");
    register_write(8'h08, 32'h0);
    register_write(8'h3C, 32'h1234_5678);
    register_expect(8'h3C, 32'h0, "an unlisted address");
    register_expect(8'h03, 32'h0, "RATE_STATUS");
  endtask

  // --------------------------------------------------------------------------
  // Ordering cases
  // --------------------------------------------------------------------------

  function automatic line_key_t port_line(int port, int line);
    return line_key_t'({26'(line), 2'(port)});
  endfunction

  task automatic expect_count(int count, int expected_count, string what);
    if (count != expected_count) begin
      fail($sformatf("%s: %0d, expected %0d", what, count, expected_count));
    end
  endtask

  // Every host command complete, writes included
  task automatic wait_complete();
    longint start;
    wait_quiet();
    start = cycle;
    while ((live[0].size() + live[1].size() + live[2].size() + live[3].size()) > 0 && cycle - start < 200000) begin
      @(negedge clk_core);
    end
    if ((live[0].size() + live[1].size() + live[2].size() + live[3].size()) > 0) begin
      fail("commands never completed");
    end
  endtask

  task automatic set_far_end(int low, int high, int ready);
    latency_min   = low;
    latency_max   = high;
    ready_percent = ready;
  endtask

  // m01: a read of a line waits for an older read of it that is repeated
  task automatic test_m01();
    line_key_t x;
    bit [7:0]  first;
    bit [7:0]  second;
    longint    start;
    longint    read_b;
    x = port_line(1, 'h300);
    start = cycle;
    read_fail[x] = 1;
    command(1'b0, 1'b0, x, '0, '0);
    first = last_tag;
    command(1'b0, 1'b0, x, '0, '0);
    second = last_tag;
    wait_quiet();
    expect_count(requests_of(1, x[27:2], 1'b0, 1, start, read_b), 3, "m01: reads of the line sent");
    for (int i = 0; i < request_log[1].size(); i++) begin
      if (request_log[1][i].cycle >= start && request_log[1][i].addr == x[27:2]) begin
        read_b = request_log[1][i].cycle;
      end
    end
    if (!returned_at.exists(first) || !returned_at.exists(second) || returned_at[first] >= returned_at[second]) begin
      fail("m01: the repeated read was not returned first");
    end else if (read_b < returned_at[first]) begin
      fail("m01: the second read was sent before the first had returned");
    end
  endtask

  // m02: a write waits for an older read of its line that is repeated
  task automatic test_m02();
    line_key_t x;
    bit [7:0]  first;
    longint    start;
    longint    write_sent;
    x = port_line(2, 'h301);
    start = cycle;
    read_fail[x] = 1;
    command(1'b0, 1'b0, x, '0, '0);
    first = last_tag;
    command(1'b1, 1'b0, x, random_line(), '0);
    wait_complete();
    expect_count(requests_of(2, x[27:2], 1'b1, 1, start, write_sent), 1, "m02: writes of the line sent");
    if (!returned_at.exists(first) || write_sent < returned_at[first]) begin
      fail("m02: the write was sent before the repeated read had returned");
    end
    command(1'b0, 1'b0, x, '0, '0);
    wait_quiet();
  endtask

  // m03: a read waits for the good acknowledge of an older write
  task automatic test_m03();
    line_key_t x;
    longint    start;
    longint    read_sent;
    longint    first_write;
    x = port_line(3, 'h302);
    start = cycle;
    write_fail[x] = 1;
    command(1'b1, 1'b0, x, random_line(), '0);
    command(1'b0, 1'b0, x, '0, '0);
    wait_complete();
    expect_count(requests_of(3, x[27:2], 1'b1, 1, start, first_write), 2, "m03: writes of the line sent");
    expect_count(requests_of(3, x[27:2], 1'b0, 1, start, read_sent), 1, "m03: reads of the line sent");
    if (!stored_at[3].exists(x[27:2]) || read_sent <= stored_at[3][x[27:2]]) begin
      fail("m03: the read was sent before the write was acknowledged good");
    end
  endtask

  // m04: a write waits for the good acknowledge of an older write
  task automatic test_m04();
    line_key_t x;
    longint    start;
    longint    first_write;
    longint    last_write;
    x = port_line(0, 'h303);
    start = cycle;
    write_fail[x] = 1;
    command(1'b1, 1'b0, x, random_line(), '0);
    command(1'b1, 1'b0, x, random_line(), '0);
    wait_complete();
    expect_count(requests_of(0, x[27:2], 1'b1, 1, start, first_write), 3, "m04: writes of the line sent");
    for (int i = 0; i < request_log[0].size(); i++) begin
      if (request_log[0][i].cycle >= start && request_log[0][i].addr == x[27:2]) begin
        last_write = request_log[0][i].cycle;
      end
    end
    expect_count(writes_seen[x], 2, "m04: writes stored");
    if (!first_stored[0].exists(x[27:2]) || last_write <= first_stored[0][x[27:2]]) begin
      fail("m04: the second write was sent before the first was acknowledged good");
    end
    command(1'b0, 1'b0, x, '0, '0);
    wait_quiet();
  endtask

  // m05: no scrub read of a line while a write to it is pending
  task automatic test_m05();
    line_key_t x;
    longint    start;
    longint    scrub_read;
    int        scrubbed;
    x = port_line(1, 1);
    start = cycle;
    read_corr[x]  = 1'b1;
    write_fail[x] = 1;
    set_far_end(300, 400, 100);
    write_hold = 1'b1;
    command(1'b1, 1'b0, x, random_line(), '0);
    register_write(8'h09, 32'd3);
    register_write(8'h08, 32'h0000_0201);
    repeat (2000) @(negedge clk_core);
    write_hold = 1'b0;
    while (!stored_at[1].exists(x[27:2]) && cycle - start < 20000) begin
      @(negedge clk_core);
    end
    repeat (4000) @(negedge clk_core);
    register_write(8'h08, 32'h0);
    set_far_end(20, 60, 80);
    repeat (1500) @(negedge clk_core);
    scrubbed = requests_of(1, x[27:2], 1'b0, 0, start, scrub_read);
    if (scrubbed == 0) begin
      fail("m05: the line was never scrubbed");
    end else if (!stored_at[1].exists(x[27:2]) || scrub_read <= stored_at[1][x[27:2]]) begin
      fail("m05: the line was scrubbed before the write was acknowledged good");
    end
    command(1'b0, 1'b0, x, '0, '0);
    wait_quiet();
    read_corr.delete();
  endtask

  // m06: a write accepted while the scrub read is out drops the write-back
  task automatic test_m06();
    line_key_t x;
    longint    start;
    longint    scrub_read;
    longint    write_back;
    x = port_line(2, 2);
    start = cycle;
    read_corr[x] = 1'b1;
    set_far_end(300, 320, 100);
    register_write(8'h09, 32'd3);
    register_write(8'h08, 32'h0000_0001);
    while (requests_of(2, x[27:2], 1'b0, 0, start, scrub_read) == 0 && cycle - start < 20000) begin
      @(negedge clk_core);
    end
    command(1'b1, 1'b0, x, random_line(), '0);
    register_write(8'h08, 32'h0);
    repeat (2000) @(negedge clk_core);
    set_far_end(20, 60, 80);
    expect_count(requests_of(2, x[27:2], 1'b1, 0, scrub_read, write_back), 0, "m06: write-backs of the line sent");
    expect_count(writes_seen[x], 1, "m06: writes stored");
    command(1'b0, 1'b0, x, '0, '0);
    wait_quiet();
    read_corr.delete();
  endtask

  // m07: a partial write over an uncorrectable line writes the poison pattern
  task automatic test_m07();
    line_key_t y;
    y = port_line(1, 'h304);
    read_uncorr[y] = 1'b1;
    command(1'b1, 1'b1, y, random_line(), random_enables());
    wait_complete();
    repeat (20) @(negedge clk_core);
    register_expect(8'h0A, 32'h0000_0200, "m07: STATUS after a poisoned write");
    register_expect(8'h0B, {4'h0, y}, "m07: ERROR_ADDR after a poisoned write");
    read_uncorr.delete();
    command(1'b0, 1'b0, y, '0, '0);
    wait_quiet();
  endtask

  // Scrub write-back acknowledged on a port
  task automatic wait_write_back(int port);
    do begin
      @(write_back_acked);
    end while (write_back_port != port);
  endtask

  // p01: a write that enters in the cycle in which the scrub of its line
  // computes its match. The scrub repeats on one corrected line and waits in
  // the match for its last write-back, so a write offered when that
  // acknowledge is seen enters in the cycle of the match. Earlier offers are
  // timed by the period of the acknowledges.
  task automatic test_p01();
    line_key_t x;
    longint    acked;
    longint    period;
    x = port_line(3, 0);
    read_corr[x] = 1'b1;
    set_far_end(30, 30, 100);
    register_write(8'h09, 32'd0);
    register_write(8'h08, 32'h0000_0401);
    for (int offset = -3; offset <= 3; offset++) begin
      wait_write_back(3);
      acked = cycle;
      wait_write_back(3);
      period = cycle - acked;
      if (offset < 0) begin
        repeat (period + offset) @(negedge clk_core);
      end else begin
        wait_write_back(3);
        repeat (offset) @(negedge clk_core);
      end
      command(1'b1, 1'b0, x, random_line(), '0, 1'b1);
      repeat (400) @(negedge clk_core);
    end
    register_write(8'h08, 32'h0);
    repeat (400) @(negedge clk_core);
    set_far_end(20, 60, 80);
    command(1'b0, 1'b0, x, '0, '0);
    wait_quiet();
    read_corr.delete();
  endtask

  // p02: three reads of a line, the second entering in the cycle in which
  // the first frees its slot, and the third taking that slot
  task automatic test_p02();
    line_key_t x;
    bit [7:0]  first;
    bit [7:0]  second;
    bit [7:0]  third;
    x = port_line(0, 'h305);
    for (int offset = -3; offset <= 3; offset++) begin
      command(1'b0, 1'b0, x, '0, '0);
      first = last_tag;
      do begin
        @(negedge clk_core);
      end while (!(rd_valid[0] && rd_first[0] && rd_tag[0] == first));
      repeat (12 + offset) @(negedge clk_core);
      command(1'b0, 1'b0, x, '0, '0, 1'b1);
      second = last_tag;
      command(1'b0, 1'b0, x, '0, '0);
      third = last_tag;
      wait_quiet();
      if (!returned_at.exists(third) || returned_at[second] >= returned_at[third]) begin
        fail($sformatf("p02: reads returned out of order at offset %0d", offset));
      end
    end
  endtask

  // p03: a repeated read does not wait for a younger partial write
  task automatic test_p03();
    line_key_t x;
    bit [7:0]  first;
    longint    start;
    longint    merge_read;
    x = port_line(1, 'h306);
    start = cycle;
    read_fail[x] = 1;
    command(1'b0, 1'b0, x, '0, '0);
    first = last_tag;
    command(1'b1, 1'b1, x, random_line(), random_enables());
    wait_complete();
    expect_count(requests_of(1, x[27:2], 1'b0, 1, start, merge_read), 3, "p03: reads of the line sent");
    command(1'b0, 1'b0, x, '0, '0);
    wait_quiet();
  endtask

  // p05: partial writes and reads of other lines take every slot while an
  // older partial write waits behind a read of its own line, and a further
  // partial write waits in the pin register for a slot
  task automatic test_p05();
    line_key_t x;
    x = port_line(2, 'h307);
    set_far_end(150, 250, 80);
    command(1'b0, 1'b0, x, '0, '0);
    command(1'b1, 1'b1, x, random_line(), random_enables());
    for (int i = 0; i < 2; i++) begin
      command(1'b1, 1'b1, port_line(2, 'h310 + i), random_line(), random_enables());
    end
    for (int i = 2; i < 7; i++) begin
      command(1'b0, 1'b0, port_line(2, 'h310 + i), '0, '0);
    end
    for (int i = 7; i < 10; i++) begin
      command(1'b1, 1'b1, port_line(2, 'h310 + i), random_line(), random_enables());
    end
    wait_complete();
    set_far_end(20, 60, 80);
    command(1'b0, 1'b0, x, '0, '0);
    for (int i = 0; i < 10; i++) begin
      command(1'b0, 1'b0, port_line(2, 'h310 + i), '0, '0);
    end
    wait_quiet();
  endtask

  // --------------------------------------------------------------------------
  // Credit pools
  // --------------------------------------------------------------------------

  localparam int HOST_SLOTS   = 7;
  localparam int HOST_ENTRIES = 15;
  localparam int HOST_LOG     = 14;

  localparam logic [2:0] SCRUB_IDLE = 3'd0;
  localparam logic [2:0] SCRUB_READ = 3'd2;
  localparam logic [2:0] SCRUB_PUSH = 3'd3;

  int slot_low  = HOST_SLOTS;
  int entry_low = HOST_ENTRIES;
  int log_low   = HOST_LOG;
  int busy_high = 0;
  int arrivals [4];

  // Every command that reaches a slice must find its slot, entry and log
  // places free. The RTL asserts the same, and this copy keeps the check in
  // a simulator without assertions.
  always @(negedge clk_core) begin
    if (rst_core_n) begin
      for (int p = 0; p < 4; p++) begin
        if (slice_accept[p]) begin
          arrivals[p]++;
          if (!slice_fits[p]) begin
            fail($sformatf("port %0d: %s reached the slice without room", p,
                           !slice_write[p] ? "a read" : slice_partial[p] ? "a partial write" : "a write"));
          end
        end
      end
      if (dut.u_host_cmd.slot_credits[0] < slot_low) slot_low = dut.u_host_cmd.slot_credits[0];
      if (dut.u_host_cmd.entry_credits[0] < entry_low) entry_low = dut.u_host_cmd.entry_credits[0];
      if (dut.u_host_cmd.log_credits[0] < log_low) log_low = dut.u_host_cmd.log_credits[0];
      if ($countones(dut.g_slice[0].u_order.busy[23:16]) > busy_high) busy_high = $countones(dut.g_slice[0].u_order.busy[23:16]);
    end
  end

  task automatic expect_credits(int slots, int entries, int log_places, string what);
    if (dut.u_host_cmd.slot_credits[0] != slots || dut.u_host_cmd.entry_credits[0] != entries ||
        dut.u_host_cmd.log_credits[0] != log_places) begin
      fail($sformatf("%s: port 0 credits %0d slots, %0d entries, %0d log places, expected %0d, %0d, %0d", what,
                     dut.u_host_cmd.slot_credits[0], dut.u_host_cmd.entry_credits[0], dut.u_host_cmd.log_credits[0],
                     slots, entries, log_places));
    end
  endtask

  task automatic wait_scrub(logic [2:0] state, string what);
    longint start;
    start = cycle;
    while (dut.g_slice[0].u_order.scrub_state != state && cycle - start < 20000) begin
      @(negedge clk_core);
    end
    if (dut.g_slice[0].u_order.scrub_state != state) begin
      fail($sformatf("the scrub never reached %s", what));
    end
  endtask

  // Scrub off and every table of port 0 empty
  task automatic scrub_off();
    longint start;
    register_write(8'h08, 32'h0);
    ready_percent = 80;
    start = cycle;
    while ((dut.g_slice[0].u_order.busy != '0 || dut.g_slice[0].u_order.scrub_state != SCRUB_IDLE) &&
           cycle - start < 20000) begin
      @(negedge clk_core);
    end
  endtask

  // Port 0 idle, its scrub repeating on one corrected line, and the link
  // stopped so that whatever the scrub or the host sends stays in flight
  task automatic test_credits();
    line_key_t scrub_line;
    int        taken;
    scrub_line = port_line(0, 0);
    read_corr[scrub_line] = 1'b1;
    register_write(8'h09, 32'd0);

    // Eight reads on consecutive cycles while the scrub holds a slot
    ready_percent = 0;
    register_write(8'h08, 32'h0000_0401);
    wait_scrub(SCRUB_READ, "its read");
    expect_credits(HOST_SLOTS, HOST_ENTRIES, HOST_LOG, "scrub read out");
    taken = arrivals[0];
    fork
      begin
        command(1'b0, 1'b0, port_line(0, 'h10), '0, '0);
        for (int i = 1; i < 12; i++) begin
          command(1'b0, 1'b0, port_line(0, 'h10 + i), '0, '0, 1'b1);
        end
      end
      begin
        repeat (200) @(negedge clk_core);
        expect_count(arrivals[0] - taken, HOST_SLOTS, "reads taken by the slice beside the scrub read");
        expect_credits(0, HOST_ENTRIES, HOST_LOG - HOST_SLOTS, "seven reads out");
        expect_count($countones(dut.g_slice[0].u_order.busy[23:16]), 8, "busy read slots");
        expect_count(host_cmd_ready, 0, "host_cmd_ready with the eighth read waiting");
        ready_percent = 80;
      end
    join
    wait_quiet();

    // Writes while a scrub write-back waits on the link. Every host write
    // holds a log place as long as its entry, so the log places run out
    // at 14 writes, one entry before the entries do.
    wait_scrub(SCRUB_PUSH, "its write-back");
    ready_percent = 0;
    repeat (40) @(negedge clk_core);
    if ((dut.g_slice[0].u_order.busy[15:0] & dut.g_slice[0].u_order.entry_scrub) == '0) begin
      fail("the scrub write-back holds no entry");
    end
    taken = arrivals[0];
    fork
      begin
        command(1'b1, 1'b0, port_line(0, 'h20), random_line(), '0);
        for (int i = 1; i < 20; i++) begin
          command(1'b1, 1'b0, port_line(0, 'h20 + i), random_line(), '0, 1'b1);
        end
      end
      begin
        repeat (800) @(negedge clk_core);
        expect_count(arrivals[0] - taken, HOST_LOG, "writes taken by the slice beside the write-back");
        expect_credits(HOST_SLOTS, HOST_ENTRIES - HOST_LOG, 0, "fourteen writes out");
        ready_percent = 80;
      end
    join
    wait_complete();

    // Partial writes and reads while the scrub read holds a slot. Four
    // partial writes fill the write-data queue, so reads take the rest.
    scrub_off();
    ready_percent = 0;
    register_write(8'h08, 32'h0000_0401);
    wait_scrub(SCRUB_READ, "its read");
    taken = arrivals[0];
    fork
      begin
        command(1'b1, 1'b1, port_line(0, 'h40), random_line(), random_enables());
        for (int i = 1; i < 4; i++) begin
          command(1'b1, 1'b1, port_line(0, 'h40 + i), random_line(), random_enables(), 1'b1);
        end
        for (int i = 4; i < 9; i++) begin
          command(1'b0, 1'b0, port_line(0, 'h40 + i), '0, '0, 1'b1);
        end
        command(1'b1, 1'b1, port_line(0, 'h49), random_line(), random_enables(), 1'b1);
      end
      begin
        repeat (400) @(negedge clk_core);
        expect_count(arrivals[0] - taken, HOST_SLOTS, "partial writes and reads taken by the slice");
        expect_credits(0, HOST_ENTRIES - 4, HOST_LOG - 11, "four partial writes and three reads out");
        expect_count($countones(dut.g_slice[0].u_order.busy[23:16]), 8, "busy read slots");
        ready_percent = 80;
      end
    join
    wait_complete();
    for (int i = 0; i < 10; i++) begin
      command(1'b0, 1'b0, port_line(0, 'h40 + i), '0, '0);
    end
    wait_quiet();

    // Mixed commands to port 0 while the link stops and starts
    stop_traffic = 1'b0;
    fork
      begin
        for (int i = 0; i < 400; i++) begin
          line_key_t line;
          int kind;
          line = port_line(0, $urandom_range(8, 0));
          kind = $urandom_range(3, 0);
          command(kind < 3 ? 1'b1 : 1'b0, kind == 2, line, random_line(), random_enables(), i > 0);
          if (kind == 0) begin
            command(1'b0, 1'b0, line, '0, '0, 1'b1);
          end
        end
        stop_traffic = 1'b1;
      end
      begin
        while (!stop_traffic) begin
          ready_percent = (ready_percent == 0) ? 80 : 0;
          repeat ($urandom_range(300, 50)) @(negedge clk_core);
        end
        ready_percent = 80;
      end
    join
    stop_traffic = 1'b0;
    wait_complete();
    read_back(0, 9);

    // Every count back at its full pool
    scrub_off();
    repeat (50) @(negedge clk_core);
    for (int p = 0; p < 4; p++) begin
      if (dut.u_host_cmd.slot_credits[p] != HOST_SLOTS || dut.u_host_cmd.entry_credits[p] != HOST_ENTRIES ||
          dut.u_host_cmd.log_credits[p] != HOST_LOG) begin
        fail($sformatf("port %0d credits end at %0d slots, %0d entries, %0d log places", p,
                       dut.u_host_cmd.slot_credits[p], dut.u_host_cmd.entry_credits[p], dut.u_host_cmd.log_credits[p]));
      end
    end
    if (!writes_seen.exists(scrub_line)) begin
      fail("the scrub never wrote its corrected line back");
    end
    read_corr.delete();
    $display("FIGURE port 0 credits fell to %0d slots, %0d entries, %0d log places; %0d read slots busy at most",
             slot_low, entry_low, log_low, busy_high);
    $display("FIGURE port 0 scrub write-backs stored %0d, commands taken by the slice %0d", writes_seen[scrub_line],
             arrivals[0]);
  endtask

  // --------------------------------------------------------------------------
  // Link reset as the log head moves
  // --------------------------------------------------------------------------

  bit watch_log;
  int scrub_items_high;

  // The walk of port 0's log stays between its head and its tail, and the
  // scrub holds no more than its two log places.
  always @(negedge clk_core) begin
    if (watch_log && rst_core_n) begin
      logic [4:0] used;
      logic [4:0] walked;
      used   = dut.g_slice[0].u_order.log_tail - dut.g_slice[0].u_order.log_head;
      walked = dut.g_slice[0].u_order.log_walk - dut.g_slice[0].u_order.log_head;
      if (used > 5'd16 || walked > used) begin
        fail($sformatf("port 0 log: head %0d, walk %0d, tail %0d", dut.g_slice[0].u_order.log_head,
                       dut.g_slice[0].u_order.log_walk, dut.g_slice[0].u_order.log_tail));
        watch_log = 1'b0;
      end
      if (dut.g_slice[0].u_order.scrub_items > scrub_items_high) begin
        scrub_items_high = dut.g_slice[0].u_order.scrub_items;
      end
    end
  end

  // The item at the head gets its final answer in this cycle and the walk
  // is past it, so the head passes it in the next cycle.
  function automatic bit head_retires(bit scrub_only);
    logic [3:0] head;
    logic [4:0] tag;
    bit         killed;
    head = dut.g_slice[0].u_order.log_head[3:0];
    tag  = dut.g_slice[0].u_order.log_tag[head];
    killed = (dut.g_slice[0].u_order.kill_line && dut.g_slice[0].u_order.kill_line_tag == tag) ||
             (dut.g_slice[0].u_order.kill_wack && dut.g_slice[0].u_order.kill_wack_tag == tag);
    return killed && dut.g_slice[0].u_order.log_live[head] &&
           dut.g_slice[0].u_order.log_head != dut.g_slice[0].u_order.log_walk &&
           (!scrub_only || dut.g_slice[0].u_order.log_scrub[head]);
  endfunction

  // Port 0 scrubs lines 0 to 7 among host reads and writes, and rst_mem0_n
  // falls so that link_up is low in the cycle in which the head passes an
  // item. Every other reset waits for a scrub read at the head. The scrub
  // starts only while no host command waits, so the host pauses when the
  // scrub has not come to the head for a while.
  task automatic test_head_reset();
    int resets;
    int scrub_resets;
    bit pause;
    resets       = 0;
    scrub_resets = 0;
    pause        = 1'b0;
    watch_log    = 1'b1;
    read_corr[port_line(0, 2)] = 1'b1;
    read_corr[port_line(0, 5)] = 1'b1;
    register_write(8'h09, 32'd7);
    register_write(8'h08, 32'h0000_0001);
    fork
      begin
        while (!stop_traffic) begin
          line_key_t line;
          int kind;
          while (pause && !stop_traffic) begin
            @(negedge clk_core);
          end
          line = port_line(0, $urandom_range(15, 0));
          kind = $urandom_range(3, 0);
          command(kind != 0, kind == 3, line, random_line(), random_enables());
          repeat ($urandom_range(80, 0)) @(negedge clk_core);
        end
      end
      begin
        for (int i = 0; i < 12; i++) begin
          longint start;
          bit     found;
          register_write(8'h08, {16'd0, 8'($urandom_range(39, 0)), 8'h01});
          start = cycle;
          found = 1'b0;
          while (!found && cycle - start < 20000) begin
            @(negedge clk_core);
            found = head_retires(i % 2 == 0);
            pause = (cycle - start > 2000);
          end
          pause = 1'b0;
          if (!found) begin
            fail($sformatf("link reset %0d: the head never passed a retired item", i));
            continue;
          end
          rst_mem_n[0] = 1'b0;
          resets++;
          if (dut.g_slice[0].u_order.log_scrub[dut.g_slice[0].u_order.log_head[3:0]]) begin
            scrub_resets++;
          end
          repeat ($urandom_range(40, 10)) @(negedge clk_core);
          rst_mem_n[0] = 1'b1;
          repeat ($urandom_range(200, 60)) @(negedge clk_core);
        end
        stop_traffic = 1'b1;
      end
    join
    stop_traffic = 1'b0;
    scrub_off();
    wait_complete();
    read_back(0, 8);
    read_corr.delete();
    repeat (50) @(negedge clk_core);
    expect_credits(HOST_SLOTS, HOST_ENTRIES, HOST_LOG, "after the link resets");
    expect_count(dut.g_slice[0].u_order.scrub_items, 0, "scrub log items held after the scrub");
    watch_log = 1'b0;
    $display("FIGURE port 0: %0d link resets as the head passed an item, %0d of them a scrub read; scrub log items at most %0d",
             resets, scrub_resets, scrub_items_high);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  string test;

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "basic";
    end
    write_abort  = 1'b0;
    write_hold   = 1'b0;
    stop_traffic = 1'b0;
    watch_log    = 1'b0;
    repeat (20) @(negedge clk_core);
    rst_mem_n <= '1;
    repeat (5) @(negedge clk_core);

    // First reset, with an access in the first cycle after it
    @(negedge clk_core);
    fork
      command(1'b0, 1'b0, 28'h0000_F00, '0, '0, 1'b1);
      begin
        bit [31:0] rdata;
        register_read(8'h00, rdata);
        if (rdata != 32'h5241_494D) begin
          fail($sformatf("ID reads %h in the first access after reset", rdata));
        end
      end
      begin
        rst_core_n <= 1'b1;
      end
    join
    wait_quiet();

    case (test)
      "basic":      test_basic();
      "order":      test_order();
      "errors":     test_errors();
      "poison":     test_poison();
      "scrub":      test_scrub();
      "link_reset": test_link_reset();
      "core_reset": test_core_reset();
      "rate":       test_rate();
      "registers":  test_registers();
      "m01":        test_m01();
      "m02":        test_m02();
      "m03":        test_m03();
      "m04":        test_m04();
      "m05":        test_m05();
      "m06":        test_m06();
      "m07":        test_m07();
      "p01":        test_p01();
      "p02":        test_p02();
      "p03":        test_p03();
      "p05":        test_p05();
      "credits":    test_credits();
      "head_reset": test_head_reset();
      default:      fail($sformatf("unknown test %s", test));
    endcase

    wait_complete();
    $display("FIGURE line_drain_cycles %0d", drain_max);
    $display("%0d lines returned, %0d requests sent again in order", returned, replays_checked);
    if (errors == 0) begin
      $display("BENCH PASS: test %s, %0d lines returned", test, returned);
    end else begin
      $display("BENCH FAIL: test %s, %0d errors", test, errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2_000_000;
    fail("watchdog: the test did not finish");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
