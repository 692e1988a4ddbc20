// ============================================================================
// raim_order.sv : ordering unit of one port
// ============================================================================

module raim_order
  import raim_pkg::*;
  import raim_top_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Configuration from the register block
  input  logic [3:0]                cfg_retry_limit,
  input  logic                      cfg_scrub_enable,
  input  logic [7:0]                cfg_scrub_interval,
  input  logic [PORT_ADDR_BITS-1:0] cfg_scrub_limit,
  input  logic                      issue_hold,

  // Host commands from the distribution
  input  logic                      host_cmd,
  input  logic                      host_write,
  input  logic                      host_partial,
  input  logic [PORT_ADDR_BITS-1:0] host_addr,
  input  logic [TAG_BITS-1:0]       host_tag,

  // Credits returned to the distribution
  output logic [1:0]                credit_slot,
  output logic                      credit_entry,
  output logic                      credit_log,

  // Requests to the partition
  output logic                      req_valid,
  input  logic                      req_ready,
  output logic                      req_write,
  output logic [PORT_ADDR_BITS-1:0] req_addr,
  output logic [REQ_TAG_BITS-1:0]   req_tag,

  // Answers from the partition
  input  logic                      line_valid,
  input  logic [REQ_TAG_BITS-1:0]   line_tag,
  input  logic [1:0]                line_status,
  input  logic                      wack_valid,
  input  logic [REQ_TAG_BITS-1:0]   wack_tag,
  input  logic                      wack_ok,
  input  logic                      link_up,

  // Read-return buffer
  output logic                      drain_start,
  output logic [SLOT_BITS-1:0]      drain_slot,
  output logic [TAG_BITS-1:0]       drain_tag,
  output logic [1:0]                drain_status,
  input  logic                      drain_ready,
  input  logic                      drain_done,
  input  logic [SLOT_BITS-1:0]      drain_done_slot,

  // Write-merge buffer
  output logic [SLOTS-1:0]          slot_final,
  output logic [SLOTS-1:0]          slot_uncorr,
  output logic                      write_push,
  output logic                      write_partial,
  output logic [SLOT_BITS-1:0]      write_slot,
  output logic [ENTRY_BITS-1:0]     write_entry,
  input  logic                      fill_done,
  input  logic [ENTRY_BITS-1:0]     fill_entry,
  input  logic                      fill_frees_slot,
  input  logic [SLOT_BITS-1:0]      fill_slot,
  output logic                      copy_request,
  output logic [SLOT_BITS-1:0]      copy_slot,
  output logic [ENTRY_BITS-1:0]     copy_entry,
  input  logic                      copy_ack,
  output logic                      send_start,
  output logic [ENTRY_BITS-1:0]     send_entry,
  input  logic                      send_idle,

  // Events for the register block
  output logic                      line_corrected,
  output logic                      line_uncorr,
  output logic                      read_repeat,
  output logic                      read_uncorr,
  output logic                      scrub_uncorr,
  output logic                      poison_written,
  output logic                      write_lost,
  output logic [PORT_ADDR_BITS-1:0] error_addr
);

  // --------------------------------------------------------------------------
  // Arrival registers
  // --------------------------------------------------------------------------

  logic [3:0]                retry_limit;
  logic                      scrub_enable;
  logic [7:0]                scrub_interval;
  logic [PORT_ADDR_BITS-1:0] scrub_limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_limit    <= 4'd2;
      scrub_enable   <= 1'b0;
      scrub_interval <= '0;
      scrub_limit    <= '0;
    end else begin
      retry_limit    <= cfg_retry_limit;
      scrub_enable   <= cfg_scrub_enable;
      scrub_interval <= cfg_scrub_interval;
      scrub_limit    <= cfg_scrub_limit;
    end
  end

  // A command that arrives is taken in the same cycle: the distribution
  // sends only what the port's credits cover.
  logic                      cmd_accept;
  logic                      cmd_write;
  logic                      cmd_partial;
  logic [PORT_ADDR_BITS-1:0] cmd_addr;
  logic [TAG_BITS-1:0]       cmd_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_accept <= 1'b0;
    end else begin
      cmd_accept <= host_cmd;
    end
  end

  logic arrival_clk;

  raim_clock_gate u_arrival_gate (
    .clk         (clk),
    .enable      (host_cmd),
    .test_enable (scan_en),
    .gated_clk   (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    cmd_write   <= host_write;
    cmd_partial <= host_partial;
    cmd_addr    <= host_addr;
    cmd_tag     <= host_tag;
  end

  // Tables are indexed by tag index: 0..15 write entries, 16..23 read slots.
  localparam int TAG_INDEX = $clog2(TAGS);

  function automatic logic [TAG_INDEX-1:0] tag_index(input logic [REQ_TAG_BITS-1:0] tag);
    return tag[REQ_TAG_BITS-1] ? TAG_INDEX'(ENTRIES + tag[SLOT_BITS-1:0]) : TAG_INDEX'(tag[ENTRY_BITS-1:0]);
  endfunction

  function automatic logic [REQ_TAG_BITS-1:0] index_tag(input logic [TAG_INDEX-1:0] index);
    return (index >= TAG_INDEX'(ENTRIES)) ? slot_tag(SLOT_BITS'(index - TAG_INDEX'(ENTRIES))) : entry_tag(ENTRY_BITS'(index));
  endfunction

  function automatic logic [TAG_INDEX-1:0] slot_index(input logic [SLOT_BITS-1:0] slot);
    return TAG_INDEX'(ENTRIES) + TAG_INDEX'(slot);
  endfunction

  function automatic logic [TAG_INDEX-1:0] entry_index(input logic [ENTRY_BITS-1:0] entry);
    return TAG_INDEX'(entry);
  endfunction

  // --------------------------------------------------------------------------
  // Tables
  // --------------------------------------------------------------------------

  // busy   allocated
  // pend   a request must be sent by the log walk (new or lost on the link)
  // retry  a request must be sent again after a failed answer
  // fly    taken by the partition and not answered
  // open   sent at least once and not complete
  // ready  write data in the buffer, or read line final in its slot
  logic [TAGS-1:0]           busy;
  logic [TAGS-1:0]           pend;
  logic [TAGS-1:0]           retry;
  logic [TAGS-1:0]           fly;
  logic [TAGS-1:0]           open;
  logic [TAGS-1:0]           ready;
  logic [3:0]                tries       [TAGS];
  logic [PORT_ADDR_BITS-1:0] line_addr   [TAGS];
  logic [1:0]                slot_kind   [SLOTS];
  logic [TAGS-1:0]           scrub_read;
  logic [1:0]                slot_status [SLOTS];
  logic [TAG_BITS-1:0]       slot_host   [SLOTS];

  logic [TAGS-1:0]           busy_next;
  logic [TAGS-1:0]           pend_next;
  logic [TAGS-1:0]           retry_next;
  logic [TAGS-1:0]           fly_next;
  logic [TAGS-1:0]           open_next;
  logic [TAGS-1:0]           ready_next;

  // --------------------------------------------------------------------------
  // Free entries and slots
  // --------------------------------------------------------------------------

  logic                  entry_free_any;
  logic                  slot_free_any;
  logic [ENTRY_BITS-1:0] free_entry;
  logic [SLOT_BITS-1:0]  free_slot;

  always_comb begin
    entry_free_any = 1'b0;
    free_entry     = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!busy[i]) begin
        entry_free_any = 1'b1;
        free_entry     = ENTRY_BITS'(i);
      end
    end
  end

  always_comb begin
    slot_free_any = 1'b0;
    free_slot     = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!busy[slot_index(SLOT_BITS'(i))]) begin
        slot_free_any = 1'b1;
        free_slot     = SLOT_BITS'(i);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Issue log
  // --------------------------------------------------------------------------

  // Items stay in acceptance order from acceptance to their final answer.
  // The walk pointer sends them in that order, and goes back to the oldest
  // item while the link is down, so lost requests are sent again in order.
  logic [REQ_TAG_BITS-1:0] log_tag  [LOG_DEPTH];
  logic [LOG_DEPTH-1:0]    log_live;
  logic [LOG_DEPTH-1:0]    log_scrub;
  logic [LOG_BITS:0]       log_head;
  logic [LOG_BITS:0]       log_walk;
  logic [LOG_BITS:0]       log_tail;
  logic [LOG_BITS:0]       log_used;

  logic                    push;
  logic [REQ_TAG_BITS-1:0] push_tag;
  logic                    second_pending;
  logic [ENTRY_BITS-1:0]   second_entry;

  assign log_used = log_tail - log_head;

  // Room for one more log item, for the scrub
  logic room_one;
  logic room_two;

  assign room_one = !second_pending && (log_used <= (LOG_BITS + 1)'(LOG_DEPTH - 1));
  assign room_two = log_used <= (LOG_BITS + 1)'(LOG_DEPTH - 2);

  // Final answers retire their log item
  logic                    kill_line;
  logic                    kill_wack;
  logic [REQ_TAG_BITS-1:0] kill_line_tag;
  logic [REQ_TAG_BITS-1:0] kill_wack_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_live <= '0;
    end else begin
      for (int i = 0; i < LOG_DEPTH; i++) begin
        if ((kill_line && log_tag[i] == kill_line_tag) || (kill_wack && log_tag[i] == kill_wack_tag)) begin
          log_live[i] <= 1'b0;
        end
      end
      if (push) begin
        log_live[log_tail[LOG_BITS-1:0]] <= 1'b1;
      end
    end
  end

  // Log contents load only on a push
  logic log_clk;

  raim_clock_gate u_log_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (log_clk)
  );

  always_ff @(posedge log_clk) begin
    if (push) begin
      log_tag[log_tail[LOG_BITS-1:0]]   <= push_tag;
      log_scrub[log_tail[LOG_BITS-1:0]] <= push_scrub;
    end
  end

  // --------------------------------------------------------------------------
  // Answers
  // --------------------------------------------------------------------------

  logic                    answer_line;
  logic [REQ_TAG_BITS-1:0] answer_line_tag;
  logic [1:0]              answer_line_status;
  logic                    answer_wack;
  logic [REQ_TAG_BITS-1:0] answer_wack_tag;
  logic                    answer_wack_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_line <= 1'b0;
      answer_wack <= 1'b0;
    end else begin
      answer_line <= line_valid;
      answer_wack <= wack_valid;
    end
  end

  always_ff @(posedge clk) begin
    answer_line_tag    <= line_tag;
    answer_line_status <= line_status;
    answer_wack_tag    <= wack_tag;
    answer_wack_ok     <= wack_ok;
  end

  // Answers to requests in flight
  logic                 line_hit;
  logic [TAG_INDEX-1:0] line_index;
  logic [SLOT_BITS-1:0] line_slot;
  logic [3:0]           line_tries;
  logic                 line_retry;
  logic                 line_final;
  logic [1:0]           line_result;
  logic                 wack_hit;
  logic [TAG_INDEX-1:0] wack_index;
  logic [3:0]           wack_tries;
  logic                 wack_retry;
  logic                 wack_final;

  assign line_index = tag_index(answer_line_tag);
  assign line_slot  = answer_line_tag[SLOT_BITS-1:0];
  assign line_hit   = answer_line && answer_line_tag[REQ_TAG_BITS-1] && fly[line_index];
  assign line_tries = tries[line_index];
  assign line_retry = line_hit && (answer_line_status == LINE_RETRY) && (line_tries < retry_limit);
  assign line_final = line_hit && !line_retry;

  // A retry past the limit is uncorrectable
  always_comb begin
    if (answer_line_status == LINE_RETRY || answer_line_status == LINE_UNCORR) begin
      line_result = RD_UNCORR;
    end else begin
      line_result = answer_line_status;
    end
  end

  assign wack_index = tag_index(answer_wack_tag);
  assign wack_hit   = answer_wack && !answer_wack_tag[REQ_TAG_BITS-1] && fly[wack_index];
  assign wack_tries = tries[wack_index];
  assign wack_retry = wack_hit && !answer_wack_ok && (wack_tries < retry_limit);
  assign wack_final = wack_hit && !wack_retry;

  assign kill_line     = line_final;
  assign kill_line_tag = answer_line_tag;
  assign kill_wack     = wack_final;
  assign kill_wack_tag = answer_wack_tag;

  // --------------------------------------------------------------------------
  // Candidate stage
  // --------------------------------------------------------------------------

  // Retries first, but for a scrub read held by the scrub match
  logic [TAGS-1:0]           retry_held;
  logic [TAGS-1:0]           retry_free;
  logic                      retry_any;
  logic [TAG_INDEX-1:0]      retry_pick;

  assign retry_free = retry & ~retry_held;

  always_comb begin
    retry_any  = 1'b0;
    retry_pick = '0;
    for (int i = TAGS - 1; i >= 0; i--) begin
      if (retry_free[i]) begin
        retry_any  = 1'b1;
        retry_pick = TAG_INDEX'(i);
      end
    end
  end

  logic [TAG_INDEX-1:0]      pick_index;

  assign pick_index = retry_any ? retry_pick : tag_index(log_tag[log_walk[LOG_BITS-1:0]]);

  // One read port serves the table: an error to be logged takes it for a
  // cycle, and the candidate is loaded again in the next.
  logic                      log_error;
  logic [TAG_INDEX-1:0]      log_index;
  logic [TAG_INDEX-1:0]      read_index;
  logic [PORT_ADDR_BITS-1:0] read_addr;

  assign read_index = log_error ? log_index : pick_index;
  assign read_addr  = line_addr[read_index];

  // Candidate, held while offered
  logic                      cand_valid;
  logic                      cand_from_log;
  logic [LOG_BITS:0]         cand_walk;
  logic [REQ_TAG_BITS-1:0]   cand_tag;
  logic [TAG_INDEX-1:0]      cand_index;
  logic [PORT_ADDR_BITS-1:0] cand_addr;
  logic                      cand_load;
  logic                      cand_issue;

  assign cand_load  = !req_valid && !cand_issue;
  assign cand_index = tag_index(cand_tag);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
    end else if (cand_load) begin
      cand_valid <= !log_error && (retry_any || (log_walk != log_tail));
    end
  end

  logic cand_clk;

  raim_clock_gate u_cand_gate (
    .clk         (clk),
    .enable      (cand_load),
    .test_enable (scan_en),
    .gated_clk   (cand_clk)
  );

  always_ff @(posedge cand_clk) begin
    cand_from_log <= !retry_any;
    cand_walk     <= log_walk;
    cand_tag      <= index_tag(pick_index);
    cand_addr     <= read_addr;
  end

  // --------------------------------------------------------------------------
  // Address match
  // --------------------------------------------------------------------------

  // One-cycle match of a first send against every open entry and slot. Every
  // command to a line waits until each older command to it has completed.
  // Retries, lost requests and scrub reads skip the match, and scrub reads
  // are left out of it, because the scrub keeps its own match.
  logic [TAGS-1:0] match_open;
  logic [TAGS-1:0] line_match;
  logic            cand_write;
  logic            cand_first;
  logic            hazard;

  assign cand_write = (cand_index < TAG_INDEX'(ENTRIES));
  assign cand_first = cand_from_log && !open[cand_index] && !scrub_read[cand_index];
  assign match_open = open & ~scrub_read;

  always_comb begin
    for (int i = 0; i < TAGS; i++) begin
      line_match[i] = (line_addr[i] == cand_addr) && match_open[i];
    end
  end

  assign hazard = cand_first && |line_match;

  // --------------------------------------------------------------------------
  // Request register
  // --------------------------------------------------------------------------

  logic cand_current;
  logic cand_skip;
  logic cand_sendable;
  logic taken;
  logic link_down;

  assign link_down = !link_up;
  assign taken     = req_valid && req_ready;

  // A log candidate is current while the walk has not moved; it is skipped
  // when its item has been answered or was sent again as a retry.
  assign cand_sendable = !cand_write || (ready[cand_index] && send_idle);
  assign cand_current  = cand_valid &&
                         (cand_from_log ? (cand_walk == log_walk) : (retry[cand_index] && !retry_held[cand_index]));
  assign cand_skip     = cand_current && cand_from_log &&
                         (!log_live[cand_walk[LOG_BITS-1:0]] || !pend[cand_index]);
  assign cand_issue    = cand_current && !cand_skip && !req_valid && link_up && !issue_hold && !hazard &&
                         cand_sendable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else if (cand_issue) begin
      req_valid <= 1'b1;
    end else if (taken || link_down) begin
      req_valid <= 1'b0;
    end
  end

  assign req_write  = cand_write;
  assign req_addr   = cand_addr;
  assign req_tag    = cand_tag;
  assign send_start = taken && req_write;
  assign send_entry = cand_tag[ENTRY_BITS-1:0];

  // Walk pointer and head
  logic              head_pass;
  logic [LOG_BITS:0] head_next;

  assign head_pass = (log_head != log_walk) && !log_live[log_head[LOG_BITS-1:0]];
  assign head_next = head_pass ? log_head + 1'b1 : log_head;

  // A link that goes down sends the walk back to the head as it stands
  // after this cycle's pass, so the walk never falls behind the head.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_head <= '0;
      log_walk <= '0;
      log_tail <= '0;
    end else begin
      if (push) begin
        log_tail <= log_tail + 1'b1;
      end
      if (head_pass) begin
        log_head <= head_next;
      end
      if (link_down) begin
        log_walk <= head_next;
      end else if (cand_skip || (cand_issue && cand_from_log)) begin
        log_walk <= log_walk + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Scrub engine
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    SCRUB_IDLE,
    SCRUB_MATCH,
    SCRUB_READ,
    SCRUB_PUSH,
    SCRUB_COPY
  } scrub_state_t;

  scrub_state_t              scrub_state;
  logic [PORT_ADDR_BITS-1:0] scrub_addr;
  logic [7:0]                scrub_wait;
  logic                      scrub_dirty;
  logic [SLOT_BITS-1:0]      scrub_slot;
  logic [ENTRY_BITS-1:0]     scrub_entry;
  logic                      scrub_reading;
  logic                      scrub_start;
  logic                      scrub_issue;
  logic                      scrub_hit;
  logic                      scrub_final;
  logic                      scrub_keep;
  logic                      scrub_drop;
  logic                      scrub_push;
  logic                      scrub_end;
  logic                      scrub_advance;
  logic                      scrub_last;

  assign scrub_reading = (scrub_state == SCRUB_READ);

  // The match of the scrub line against the pending-write table, registered.
  // It takes a write that enters in this cycle. An entry freed in this cycle
  // still counts, which costs the scrub a cycle and keeps the acknowledge
  // decode off this path. The scrub's own write-back entry is left out until
  // its line is queued.
  logic [ENTRIES-1:0] write_line;
  logic [ENTRIES-1:0] write_pending;
  logic               scrub_match;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      write_line[e] = (line_addr[e] == scrub_addr);
    end
    write_pending = busy[ENTRIES-1:0];
    if (scrub_state == SCRUB_READ || scrub_state == SCRUB_PUSH) begin
      write_pending[scrub_entry] = 1'b0;
    end
  end

  assign scrub_hit = cmd_accept && cmd_write && (cmd_addr == scrub_addr);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_match <= 1'b0;
    end else begin
      scrub_match <= |(write_line & write_pending) || scrub_hit;
    end
  end

  // A scrub read that failed CRC goes through the match again before it is
  // sent again.
  always_comb begin
    retry_held = '0;
    retry_held[slot_index(scrub_slot)] = scrub_reading && scrub_match;
  end

  // The scrub's reserve: one slot, one entry and two log items, which the
  // host is never credited. A scrub read is queued only when the whole
  // reserve is free, so the host's share of each table is always there for
  // the commands already on their way.
  logic [ENTRIES-1:0] entry_scrub;
  logic               scrub_slot_held;
  logic               scrub_entry_held;
  logic [1:0]         scrub_items;
  logic               reserve_free;

  always_comb begin
    scrub_slot_held = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (busy[slot_index(SLOT_BITS'(i))] && slot_kind[i] == KIND_SCRUB) begin
        scrub_slot_held = 1'b1;
      end
    end
  end

  assign scrub_entry_held = |(busy[ENTRIES-1:0] & entry_scrub);
  assign reserve_free     = !scrub_slot_held && !scrub_entry_held && (scrub_items == 2'd0) &&
                            slot_free_any && entry_free_any;

  // Start when idle, then queue the read once no pending write matches. A
  // host command arriving goes first, which also keeps the acceptance out of
  // the scrub's own queue decisions.
  assign scrub_start = scrub_enable && (scrub_state == SCRUB_IDLE) && (scrub_wait >= scrub_interval) &&
                       !scrub_advance && !cmd_accept && (log_walk == log_tail) && link_up && !issue_hold;
  assign scrub_issue = scrub_enable && (scrub_state == SCRUB_MATCH) && !scrub_match && !cmd_accept && room_one &&
                       reserve_free && link_up && !issue_hold;

  assign scrub_final = scrub_reading && line_final && (line_slot == scrub_slot);
  assign scrub_keep  = scrub_final && (line_result == RD_CORRECTED) && !scrub_dirty && !scrub_hit;

  // A write to the line that enters after the read was queued drops the
  // write-back, and the slot and entry are freed in the same cycle. Once the
  // write-back is queued, a later write waits for it like any younger command.
  assign scrub_drop = (scrub_state == SCRUB_PUSH) && scrub_hit;
  assign scrub_push = (scrub_state == SCRUB_PUSH) && !cmd_accept && room_one;

  assign scrub_end = (scrub_final && !scrub_keep) || scrub_drop || (scrub_state == SCRUB_COPY && copy_ack);

  // The next line is taken one cycle after the end, and the wrap is decided
  // a cycle ahead, to keep the address compare and increment apart. A start
  // waits a cycle longer for its match.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_state   <= SCRUB_IDLE;
      scrub_addr    <= '0;
      scrub_wait    <= '0;
      scrub_dirty   <= 1'b0;
      scrub_advance <= 1'b0;
      scrub_last    <= 1'b0;
    end else begin
      case (scrub_state)
        SCRUB_IDLE: begin
          scrub_dirty <= 1'b0;
          if (scrub_start) begin
            scrub_state <= SCRUB_MATCH;
            scrub_wait  <= '0;
          end else if (scrub_wait != 8'hFF) begin
            scrub_wait <= scrub_wait + 1'b1;
          end
        end
        SCRUB_MATCH: begin
          if (!scrub_enable) begin
            scrub_state <= SCRUB_IDLE;
          end else if (scrub_issue) begin
            scrub_state <= SCRUB_READ;
          end
        end
        SCRUB_READ: begin
          if (scrub_keep) begin
            scrub_state <= SCRUB_PUSH;
          end else if (scrub_final) begin
            scrub_state <= SCRUB_IDLE;
          end else if (scrub_hit) begin
            scrub_dirty <= 1'b1;
          end
        end
        SCRUB_PUSH: begin
          if (scrub_drop) begin
            scrub_state <= SCRUB_IDLE;
          end else if (scrub_push) begin
            scrub_state <= SCRUB_COPY;
          end
        end
        SCRUB_COPY: begin
          if (copy_ack) begin
            scrub_state <= SCRUB_IDLE;
          end
        end
        default: begin
          scrub_state <= SCRUB_IDLE;
        end
      endcase
      scrub_advance <= scrub_end;
      scrub_last    <= (scrub_addr >= scrub_limit);
      if (scrub_advance) begin
        scrub_addr <= scrub_last ? '0 : scrub_addr + 1'b1;
      end
    end
  end

  // Slot and entry are taken when the read is queued
  always_ff @(posedge clk) begin
    if (scrub_issue) begin
      scrub_slot  <= free_slot;
      scrub_entry <= free_entry;
    end
  end

  assign copy_request = (scrub_state == SCRUB_COPY);
  assign copy_slot    = scrub_slot;
  assign copy_entry   = scrub_entry;

  // --------------------------------------------------------------------------
  // Log pushes
  // --------------------------------------------------------------------------

  // A partial write takes two items, its merge read and then its write, in
  // consecutive cycles. The distribution sends no command to this port in
  // the cycle after a partial write.
  logic push_scrub;

  assign push_scrub = !second_pending && !cmd_accept && (scrub_issue || scrub_push);

  always_comb begin
    push     = 1'b1;
    push_tag = '0;
    if (second_pending) begin
      push_tag = entry_tag(second_entry);
    end else if (cmd_accept && (!cmd_write || cmd_partial)) begin
      push_tag = slot_tag(free_slot);
    end else if (cmd_accept) begin
      push_tag = entry_tag(free_entry);
    end else if (scrub_issue) begin
      push_tag = slot_tag(free_slot);
    end else if (scrub_push) begin
      push_tag = entry_tag(scrub_entry);
    end else begin
      push = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
    end else begin
      second_pending <= cmd_accept && cmd_partial;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_accept) begin
      second_entry <= free_entry;
    end
  end

  // --------------------------------------------------------------------------
  // Return order of host reads
  // --------------------------------------------------------------------------

  logic [SLOT_BITS-1:0] return_slot [SLOTS];
  logic [SLOT_BITS:0]   return_head;
  logic [SLOT_BITS:0]   return_tail;
  logic [SLOT_BITS-1:0] return_next;
  logic                 return_any;

  assign return_any  = (return_head != return_tail);
  assign return_next = return_slot[return_head[SLOT_BITS-1:0]];

  assign drain_start  = return_any && ready[slot_index(return_next)] && drain_ready;
  assign drain_slot   = return_next;
  assign drain_tag    = slot_host[return_next];
  assign drain_status = slot_status[return_next];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_head <= '0;
      return_tail <= '0;
    end else begin
      if (cmd_accept && !cmd_write) begin
        return_tail <= return_tail + 1'b1;
      end
      if (drain_start) begin
        return_head <= return_head + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_accept && !cmd_write) begin
      return_slot[return_tail[SLOT_BITS-1:0]] <= free_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Writes for the write-merge buffer
  // --------------------------------------------------------------------------

  assign write_push    = cmd_accept && cmd_write;
  assign write_partial = cmd_partial;
  assign write_slot    = free_slot;
  assign write_entry   = free_entry;

  // --------------------------------------------------------------------------
  // Credits and the scrub's reserve
  // --------------------------------------------------------------------------

  // Only the host's own slots, entries and log items are credited back: a
  // drained read, a merged partial write's old line, a write's final
  // acknowledge and a log item that the head has passed.
  logic merge_freed;
  logic wack_host;

  assign merge_freed = fill_done && fill_frees_slot && (slot_kind[fill_slot] == KIND_MERGE);
  assign wack_host   = wack_final && !entry_scrub[wack_index[ENTRY_BITS-1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_slot  <= '0;
      credit_entry <= 1'b0;
      credit_log   <= 1'b0;
      scrub_items  <= '0;
    end else begin
      credit_slot  <= 2'(drain_done) + 2'(merge_freed);
      credit_entry <= wack_host;
      credit_log   <= head_pass && !log_scrub[log_head[LOG_BITS-1:0]];
      scrub_items  <= scrub_items + 2'(push && push_scrub) -
                      2'(head_pass && log_scrub[log_head[LOG_BITS-1:0]]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_scrub <= '0;
    end else begin
      if (cmd_accept && cmd_write) begin
        entry_scrub[free_entry] <= 1'b0;
      end
      if (scrub_issue) begin
        entry_scrub[free_entry] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Table updates
  // --------------------------------------------------------------------------

  logic [TAG_INDEX-1:0] take_index;
  logic                 scrub_free;
  logic [TAGS-1:0]      complete;

  assign take_index = cand_index;
  assign scrub_free = (scrub_final && !scrub_keep) || scrub_drop;

  // A host read is complete once it has been returned, a merge read once the
  // merged line is in the write-merge buffer, a write at its final
  // acknowledge and a scrub read at its final answer. The scrub's own drop is
  // left out, which keeps the late host acceptance off this path.
  always_comb begin
    complete = '0;
    if (wack_final) begin
      complete[wack_index] = 1'b1;
    end
    if (drain_done) begin
      complete[slot_index(drain_done_slot)] = 1'b1;
    end
    if (fill_done && fill_frees_slot) begin
      complete[slot_index(fill_slot)] = 1'b1;
    end
    if (scrub_final) begin
      complete[slot_index(scrub_slot)] = 1'b1;
    end
  end

  always_comb begin
    busy_next  = busy;
    pend_next  = pend;
    retry_next = retry;
    fly_next   = fly;
    open_next  = open;
    ready_next = ready;

    // Allocation
    if (cmd_accept && cmd_write) begin
      busy_next[entry_index(free_entry)]  = 1'b1;
      pend_next[entry_index(free_entry)]  = 1'b1;
      ready_next[entry_index(free_entry)] = 1'b0;
    end
    if (cmd_accept && (!cmd_write || cmd_partial)) begin
      busy_next[slot_index(free_slot)]    = 1'b1;
      pend_next[slot_index(free_slot)]    = 1'b1;
      ready_next[slot_index(free_slot)]   = 1'b0;
    end
    if (scrub_issue) begin
      busy_next[entry_index(free_entry)]  = 1'b1;
      ready_next[entry_index(free_entry)] = 1'b0;
      busy_next[slot_index(free_slot)]    = 1'b1;
      pend_next[slot_index(free_slot)]    = 1'b1;
      ready_next[slot_index(free_slot)]   = 1'b0;
    end
    if (scrub_push) begin
      pend_next[entry_index(scrub_entry)] = 1'b1;
    end

    // Request taken
    if (taken) begin
      pend_next[take_index]  = 1'b0;
      retry_next[take_index] = 1'b0;
      fly_next[take_index]   = 1'b1;
      open_next[take_index]  = 1'b1;
    end

    // Read answers
    if (line_hit) begin
      fly_next[line_index] = 1'b0;
    end
    if (line_retry) begin
      retry_next[line_index] = 1'b1;
    end
    if (line_final) begin
      ready_next[line_index] = 1'b1;
    end

    // Write answers
    if (wack_hit) begin
      fly_next[wack_index] = 1'b0;
    end
    if (wack_retry) begin
      retry_next[wack_index] = 1'b1;
    end
    if (wack_final) begin
      busy_next[wack_index]  = 1'b0;
      ready_next[wack_index] = 1'b0;
    end

    // Lines filled in the write-merge buffer
    if (fill_done) begin
      ready_next[entry_index(fill_entry)] = 1'b1;
    end
    if (fill_done && fill_frees_slot) begin
      busy_next[slot_index(fill_slot)] = 1'b0;
    end

    // Lines drained to the host
    if (drain_done) begin
      busy_next[slot_index(drain_done_slot)] = 1'b0;
    end

    // Scrubs without a write-back
    if (scrub_free) begin
      busy_next[entry_index(scrub_entry)] = 1'b0;
      busy_next[slot_index(scrub_slot)]   = 1'b0;
    end

    // Completed commands
    open_next = open_next & ~complete;

    // Requests in flight when the link goes down are sent again
    if (link_down) begin
      pend_next = pend_next | fly_next;
      fly_next  = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy  <= '0;
      pend  <= '0;
      retry <= '0;
      fly   <= '0;
      open  <= '0;
      ready <= '0;
    end else begin
      busy  <= busy_next;
      pend  <= pend_next;
      retry <= retry_next;
      fly   <= fly_next;
      open  <= open_next;
      ready <= ready_next;
    end
  end

  // Allocations
  logic [TAGS-1:0] addr_load;

  always_comb begin
    addr_load = '0;
    if (cmd_accept && cmd_write) begin
      addr_load[entry_index(free_entry)] = 1'b1;
    end
    if (cmd_accept && (!cmd_write || cmd_partial)) begin
      addr_load[slot_index(free_slot)] = 1'b1;
    end
    if (scrub_issue) begin
      addr_load[entry_index(free_entry)] = 1'b1;
      addr_load[slot_index(free_slot)]   = 1'b1;
    end
  end

  // Retry counts load on an allocation or a retry
  logic tries_clk;

  raim_clock_gate u_tries_gate (
    .clk         (clk),
    .enable      ((|addr_load) || line_retry || wack_retry),
    .test_enable (scan_en),
    .gated_clk   (tries_clk)
  );

  always_ff @(posedge tries_clk) begin
    for (int i = 0; i < TAGS; i++) begin
      if (addr_load[i]) begin
        tries[i] <= '0;
      end else if (line_retry && line_index == TAG_INDEX'(i)) begin
        tries[i] <= line_tries + 1'b1;
      end else if (wack_retry && wack_index == TAG_INDEX'(i)) begin
        tries[i] <= wack_tries + 1'b1;
      end
    end
  end

  // Slot contents load on an allocation or a final answer
  logic slot_clk;

  raim_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      ((cmd_accept && (!cmd_write || cmd_partial)) || scrub_issue || line_final),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (cmd_accept && (!cmd_write || cmd_partial)) begin
      slot_kind[free_slot] <= cmd_write ? KIND_MERGE : KIND_HOST;
      slot_host[free_slot] <= cmd_tag;
    end else if (scrub_issue) begin
      slot_kind[free_slot] <= KIND_SCRUB;
    end
    if (line_final) begin
      slot_status[line_slot] <= line_result;
    end
  end

  always_comb begin
    scrub_read = '0;
    for (int s = 0; s < SLOTS; s++) begin
      scrub_read[slot_index(SLOT_BITS'(s))] = (slot_kind[s] == KIND_SCRUB);
    end
  end

  assign slot_final  = ready[TAGS-1:ENTRIES];
  assign slot_uncorr = {slot_status[7] == RD_UNCORR, slot_status[6] == RD_UNCORR,
                        slot_status[5] == RD_UNCORR, slot_status[4] == RD_UNCORR,
                        slot_status[3] == RD_UNCORR, slot_status[2] == RD_UNCORR,
                        slot_status[1] == RD_UNCORR, slot_status[0] == RD_UNCORR};

  // Line addresses, one gated bank per tag
  for (genvar i = 0; i < TAGS; i++) begin : g_addr
    logic addr_clk;

    raim_clock_gate u_gate (
      .clk         (clk),
      .enable      (addr_load[i]),
      .test_enable (scan_en),
      .gated_clk   (addr_clk)
    );

    logic [PORT_ADDR_BITS-1:0] stored;

    always_ff @(posedge addr_clk) begin
      stored <= cmd_accept ? cmd_addr : scrub_addr;
    end

    assign line_addr[i] = stored;
  end

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  // Events are ready one cycle after the answer, together with the address
  // that the table's read port gives for an error, and leave from a register
  // one cycle later.
  logic [1:0] final_kind;
  logic       event_uncorr;
  logic       event_lost;
  logic       corrected_now;
  logic       uncorr_now;
  logic       repeat_now;
  logic       read_uncorr_now;
  logic       scrub_uncorr_now;
  logic       poison_now;
  logic       lost_now;

  assign final_kind   = slot_kind[line_slot];
  assign event_uncorr = line_final && (line_result == RD_UNCORR);
  assign event_lost   = wack_final && !answer_wack_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_now    <= 1'b0;
      uncorr_now       <= 1'b0;
      repeat_now       <= 1'b0;
      read_uncorr_now  <= 1'b0;
      scrub_uncorr_now <= 1'b0;
      poison_now       <= 1'b0;
      lost_now         <= 1'b0;
      log_error        <= 1'b0;
    end else begin
      corrected_now    <= line_final && (line_result == RD_CORRECTED);
      uncorr_now       <= event_uncorr;
      repeat_now       <= line_retry;
      read_uncorr_now  <= event_uncorr && (final_kind == KIND_HOST);
      scrub_uncorr_now <= event_uncorr && (final_kind == KIND_SCRUB);
      poison_now       <= event_uncorr && (final_kind == KIND_MERGE);
      lost_now         <= event_lost;
      log_error        <= event_uncorr || event_lost;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_corrected <= 1'b0;
      line_uncorr    <= 1'b0;
      read_repeat    <= 1'b0;
      read_uncorr    <= 1'b0;
      scrub_uncorr   <= 1'b0;
      poison_written <= 1'b0;
      write_lost     <= 1'b0;
    end else begin
      line_corrected <= corrected_now;
      line_uncorr    <= uncorr_now;
      read_repeat    <= repeat_now;
      read_uncorr    <= read_uncorr_now;
      scrub_uncorr   <= scrub_uncorr_now;
      poison_written <= poison_now;
      write_lost     <= lost_now;
    end
  end

  always_ff @(posedge clk) begin
    error_addr <= read_addr;
  end

  always_ff @(posedge clk) begin
    log_index <= event_uncorr ? line_index : wack_index;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // At most one command to a line is open at a time, scrub reads aside
  logic lines_apart;

  always_comb begin
    lines_apart = 1'b1;
    for (int i = 0; i < TAGS; i++) begin
      for (int j = i + 1; j < TAGS; j++) begin
        if (match_open[i] && match_open[j] && line_addr[i] == line_addr[j]) begin
          lines_apart = 1'b0;
        end
      end
    end
  end

  serialized_lines: assert property (@(posedge clk) disable iff (!rst_n)
    lines_apart);

  // Lost and repeated host requests never meet another open command to their
  // line, which is why they skip the match.
  resend_without_match: assert property (@(posedge clk) disable iff (!rst_n)
    cand_current && !cand_skip && !cand_first && match_open[cand_index] |->
      (line_match & ~(TAGS'(1) << cand_index)) == '0);

  log_not_overrun: assert property (@(posedge clk) disable iff (!rst_n)
    push |-> log_used != (LOG_BITS + 1)'(LOG_DEPTH));

  one_push_source: assert property (@(posedge clk) disable iff (!rst_n)
    !(second_pending && (cmd_accept || scrub_issue)));

  // A command reaches the slice only with a free slot, entry and log place
  credited_command_fits: assert property (@(posedge clk) disable iff (!rst_n)
    cmd_accept |-> (slot_free_any || (cmd_write && !cmd_partial)) && (entry_free_any || !cmd_write) &&
                   (cmd_partial ? room_two : (log_used <= (LOG_BITS + 1)'(LOG_DEPTH - 1))));

  scrub_within_reserve: assert property (@(posedge clk) disable iff (!rst_n)
    scrub_items <= 2'd2);

endmodule
