// ============================================================================
// raim_port_standin.sv : core-side stand-in of raim_port for top tests
// ============================================================================

module raim_port
  import raim_pkg::*;
  import raim_top_unit_pkg::*;
#(
  parameter int ALIGN_DEPTH = 6
) (
  input  logic                      clk_core,
  input  logic                      clk_mem_fast,
  input  logic                      clk_mem_slow,
  input  logic                      clk_scan,
  input  logic                      rst_core_n,
  input  logic                      rst_mem_n,
  input  logic                      scan_mode,
  input  logic                      scan_en,
  input  logic [7:0]                scan_in,
  output logic [7:0]                scan_out,
  input  logic [LINK_BITS-1:0]      mem_rx_data,
  input  logic [CHANNELS-1:0]       mem_rx_valid,
  input  logic [CHANNELS-1:0]       mem_rx_start,
  output logic [LINK_BITS-1:0]      mem_tx_data,
  output logic [CHANNELS-1:0]       mem_tx_valid,
  output logic [CHANNELS-1:0]       mem_tx_start,
  output logic                      mem_cmd_valid,
  input  logic                      mem_cmd_ready,
  output logic                      mem_cmd_write,
  output logic [PORT_ADDR_BITS-1:0] mem_cmd_addr,
  input  logic                      mem_wack_valid,
  input  logic [CHANNELS-1:0]       mem_wack_ok,
  output logic                      mem_rate,
  input  logic                      req_valid,
  output logic                      req_ready,
  input  logic                      req_write,
  input  logic [PORT_ADDR_BITS-1:0] req_addr,
  input  logic [REQ_TAG_BITS-1:0]   req_tag,
  input  logic                      wr_valid,
  output logic                      wr_ready,
  input  logic [DATA_BITS-1:0]      wr_data,
  input  logic                      wr_poison,
  output logic                      rd_valid,
  output logic [REQ_TAG_BITS-1:0]   rd_tag,
  output logic [3:0]                rd_beat,
  output logic [DATA_BITS-1:0]      rd_data,
  output logic [1:0]                rd_status,
  output logic                      line_valid,
  output logic [REQ_TAG_BITS-1:0]   line_tag,
  output logic [1:0]                line_status,
  output logic                      wack_valid,
  output logic [REQ_TAG_BITS-1:0]   wack_tag,
  output logic                      wack_ok,
  input  logic                      cfg_mark_write,
  input  logic [2:0]                cfg_mark,
  input  logic                      cfg_hold_mark,
  input  logic                      rate_set,
  input  logic                      rate_value,
  output logic [2:0]                mark,
  output logic                      crc_event,
  output logic                      rate_now,
  output logic                      link_up,
  output logic                      link_idle,
  output logic                      flush_busy
);

  typedef struct {
    bit         write;
    bit [25:0]  addr;
    bit [4:0]   tag;
    longint     due;
    int         beats;
    line_data_t data;
    bit         poison;
  } request_t;

  typedef struct {
    bit        write;
    bit [25:0] addr;
    bit [4:0]  tag;
  } sent_t;

  request_t queue [$];
  sent_t    lost [$];
  int       port;
  longint   now;
  bit [1:0] core_sync;
  bit       link_was_up;
  int       quiet;
  int       flush;
  bit       answering;
  int       beat;
  int       verdict_wait;
  bit [1:0] verdict;
  line_data_t answer_data;
  int       rate_wait;
  bit       rate_target;

  assign scan_out      = '0;
  assign mem_tx_data   = '0;
  assign mem_tx_valid  = '0;
  assign mem_tx_start  = '0;
  assign mem_cmd_valid = 1'b0;
  assign mem_cmd_write = 1'b0;
  assign mem_cmd_addr  = '0;

  initial begin
    string path;
    path = $sformatf("%m");
    port = 0;
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_port") begin
        port = path[i + 6] - "0";
      end
    end
  end

  function automatic line_key_t key_of(bit [25:0] addr);
    return {addr, port[1:0]};
  endfunction

  function automatic void fail(string text);
    errors++;
    $error("port %0d: %s", port, text);
  endfunction

  always @(posedge clk_core) begin
    bit in_reset;
    now++;
    core_sync = {core_sync[0], rst_core_n};
    in_reset  = (core_sync[1] == 1'b0);

    // Pulses
    rd_valid   <= 1'b0;
    line_valid <= 1'b0;
    wack_valid <= 1'b0;
    crc_event  <= 1'b0;

    // Link state
    if (!rst_mem_n) begin
      if (link_up) begin
        lost.delete();
        foreach (queue[i]) begin
          lost.push_back('{queue[i].write, queue[i].addr, queue[i].tag});
        end
        $display("port %0d: link down at %0t with %0d requests lost", port, $time, lost.size());
      end
      queue.delete();
      answering    = 1'b0;
      verdict_wait = -1;
      quiet        = quiet_cycles;
      link_up     <= 1'b0;
    end else if (quiet > 0) begin
      quiet--;
      link_up <= (quiet == 0);
    end

    // Core reset: drop everything and flush for a while
    if (in_reset) begin
      queue.delete();
      lost.delete();
      answering    = 1'b0;
      verdict_wait = -1;
      flush        = flush_cycles;
      flush_busy  <= 1'b0;
      mark        <= MARK_NONE;
      req_ready   <= 1'b0;
      wr_ready    <= 1'b0;
      link_idle   <= 1'b1;
    end else begin
      if (flush > 0) begin
        flush--;
      end
      flush_busy <= (flush > 0);

      // Checks on the top's requests
      if (req_valid && !link_up && !link_was_up) begin
        fail("request while the link is down");
      end
      if (rate_set && !(link_idle && !req_valid && cfg_hold_mark)) begin
        fail("rate_set while the port is busy or marking is not held");
      end

      // Requests taken
      if (req_valid && req_ready) begin
        request_t request;
        request.write  = req_write;
        request.addr   = req_addr;
        request.tag    = req_tag;
        request.due    = now + longint'($urandom_range(latency_max, latency_min));
        request.beats  = 0;
        request.data   = '0;
        request.poison = 1'b0;

        // A request taken by the edge at which the link goes down is lost
        // behind those already in flight.
        if (!rst_mem_n) begin
          lost.push_back('{req_write, req_addr, req_tag});
        end else begin
          queue.push_back(request);
        end
        if (lost.size() > 0 && rst_mem_n) begin
          sent_t expected;
          expected = lost.pop_front();
          if (expected.write != req_write || expected.addr != req_addr || expected.tag != req_tag) begin
            fail($sformatf("request sent again out of order: tag %0d addr %h, expected tag %0d addr %h",
                           req_tag, req_addr, expected.tag, expected.addr));
          end else begin
            replays_checked++;
          end
        end
      end

      // Write data
      if (wr_valid && wr_ready && rst_mem_n && link_up) begin
        int owner;
        owner = -1;
        foreach (queue[i]) begin
          if (owner < 0 && queue[i].write && queue[i].beats < 16) begin
            owner = i;
          end
        end
        if (owner < 0) begin
          fail("write data with no write request waiting for it");
        end else begin
          queue[owner].data[128*queue[owner].beats +: 128] = wr_data;
          queue[owner].poison |= wr_poison;
          queue[owner].beats++;
        end
      end

      // Answers in request order
      if (!answering && queue.size() > 0 && now >= queue[0].due && link_up) begin
        line_key_t key;
        key = key_of(queue[0].addr);
        if (queue[0].write && queue[0].beats == 16) begin
          bit ok;
          ok = 1'b1;
          if (write_fail.exists(key) && write_fail[key] > 0) begin
            write_fail[key]--;
            ok = 1'b0;
          end
          if (ok) begin
            memory[key] = queue[0].data;
            memory_poison[key] = queue[0].poison;
            if (writes_seen.exists(key)) begin
              writes_seen[key]++;
            end else begin
              writes_seen[key] = 1;
            end
          end
          wack_valid <= 1'b1;
          wack_tag   <= queue[0].tag;
          wack_ok    <= ok;
          void'(queue.pop_front());
        end else if (!queue[0].write) begin
          answering    = 1'b1;
          beat         = 0;
          verdict_wait = -1;
          answer_data  = read_memory(key);
          verdict      = LINE_GOOD;
          if (read_fail.exists(key) && read_fail[key] > 0) begin
            read_fail[key]--;
            verdict = LINE_RETRY;
            for (int i = 0; i < 64; i++) begin
              answer_data[32*i +: 32] = $urandom;
            end
          end else if ((read_uncorr.exists(key) && read_uncorr[key]) ||
                       (memory_poison.exists(key) && memory_poison[key])) begin
            verdict = LINE_UNCORR;
            for (int i = 0; i < 64; i++) begin
              answer_data[32*i +: 32] = $urandom;
            end
          end else if (read_corr.exists(key) && read_corr[key]) begin
            verdict = LINE_CORRECTED;
          end
        end
      end

      if (answering && beat < 16) begin
        rd_valid  <= 1'b1;
        rd_tag    <= queue[0].tag;
        rd_beat   <= 4'(beat);
        rd_data   <= answer_data[128*beat +: 128];
        rd_status <= (verdict == LINE_UNCORR) ? CW_UNCORR : (verdict == LINE_CORRECTED) ? CW_CORRECTED : CW_CLEAN;
        beat++;
        if (beat == 16) begin
          verdict_wait = $urandom_range(2, 0);
        end
      end
      if (answering && beat == 16 && verdict_wait >= 0) begin
        if (verdict_wait == 0) begin
          line_valid  <= 1'b1;
          line_tag    <= queue[0].tag;
          line_status <= verdict;
          if (verdict == LINE_RETRY) begin
            crc_event <= 1'b1;
          end
          void'(queue.pop_front());
          answering    = 1'b0;
          verdict_wait = -1;
        end else begin
          verdict_wait--;
        end
      end

      // Handshake readiness
      begin
        bit owed;
        owed = 1'b0;
        foreach (queue[i]) begin
          if (queue[i].write && queue[i].beats < 16) begin
            owed = 1'b1;
          end
        end
        if (req_valid && req_ready && req_write) begin
          owed = 1'b1;
        end
        wr_ready  <= owed && ($urandom_range(99, 0) < ready_percent);
        req_ready <= link_up && rst_mem_n && queue.size() < 6 && ($urandom_range(99, 0) < ready_percent);
        link_idle <= (queue.size() == 0) && !(req_valid && req_ready) && !answering;
      end

      // Marks and rate
      if (cfg_mark_write) begin
        mark <= cfg_mark;
      end
      if (rate_set) begin
        rate_target = rate_value;
        rate_wait   = 20;
        mem_rate   <= rate_value;
        rate_sets[port]++;
      end else if (rate_wait > 0) begin
        rate_wait--;
        if (rate_wait == 0) begin
          rate_now <= rate_target;
        end
      end
    end
    link_was_up = link_up;
  end

  initial begin
    link_up    = 1'b0;
    quiet      = 1;
    rate_now   = 1'b0;
    mem_rate   = 1'b0;
    rate_wait  = 0;
    verdict_wait = -1;
    answering  = 1'b0;
    flush_busy = 1'b0;
    req_ready  = 1'b0;
    wr_ready   = 1'b0;
    link_idle  = 1'b1;
    mark       = MARK_NONE;
    rd_valid   = 1'b0;
    line_valid = 1'b0;
    wack_valid = 1'b0;
    crc_event  = 1'b0;
  end

endmodule
