// ============================================================================
// raim_write_merge.sv : write-merge buffer and write-data sender of one port
// ============================================================================

module raim_write_merge
  import raim_pkg::*;
  import raim_top_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Writes in arrival order
  input  logic                  write_push,
  input  logic                  write_partial,
  input  logic [SLOT_BITS-1:0]  write_slot,
  input  logic [ENTRY_BITS-1:0] write_entry,
  output logic                  line_offer,

  // Old-line state from the ordering unit
  input  logic [SLOTS-1:0]      slot_final,
  input  logic [SLOTS-1:0]      slot_uncorr,

  // Beat bus from the write-data channel
  input  logic                  beat_early,
  input  logic [BEAT_INDEX-1:0] beat_early_index,
  input  logic [DATA_BITS-1:0]  beat_data,
  input  logic [15:0]           beat_be,

  // Read-return buffer
  output logic                  lock_request,
  input  logic                  lock_grant,
  output logic                  old_read,
  output logic [6:0]            old_read_addr,
  input  logic [DATA_BITS-1:0]  old_data,

  // Scrub write-back copies
  input  logic                  copy_request,
  input  logic [SLOT_BITS-1:0]  copy_slot,
  input  logic [ENTRY_BITS-1:0] copy_entry,
  output logic                  copy_ack,

  // Line complete in the buffer
  output logic                  fill_done,
  output logic [ENTRY_BITS-1:0] fill_entry,
  output logic                  fill_frees_slot,
  output logic [SLOT_BITS-1:0]  fill_slot,

  // Write data to the partition
  input  logic                  link_up,
  input  logic                  send_start,
  input  logic [ENTRY_BITS-1:0] send_entry,
  output logic                  send_idle,
  output logic                  wr_valid,
  input  logic                  wr_ready,
  output logic [DATA_BITS-1:0]  wr_data,
  output logic                  wr_poison
);

  // --------------------------------------------------------------------------
  // Write queue
  // --------------------------------------------------------------------------

  localparam int QUEUE_BITS = $clog2(WDQ_DEPTH);

  logic                  queue_partial_q [WDQ_DEPTH];
  logic [SLOT_BITS-1:0]  queue_slot_q    [WDQ_DEPTH];
  logic [ENTRY_BITS-1:0] queue_entry_q   [WDQ_DEPTH];
  logic [QUEUE_BITS:0]   queue_head;
  logic [QUEUE_BITS:0]   queue_tail;
  logic                  queue_pop;
  logic                  head_valid;
  logic                  head_partial;
  logic [SLOT_BITS-1:0]  head_slot;
  logic [ENTRY_BITS-1:0] head_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      if (write_push) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_push) begin
      queue_partial_q[queue_tail[QUEUE_BITS-1:0]] <= write_partial;
      queue_slot_q[queue_tail[QUEUE_BITS-1:0]]    <= write_slot;
      queue_entry_q[queue_tail[QUEUE_BITS-1:0]]   <= write_entry;
    end
  end

  assign head_valid   = (queue_head != queue_tail);
  assign head_partial = queue_partial_q[queue_head[QUEUE_BITS-1:0]];
  assign head_slot    = queue_slot_q[queue_head[QUEUE_BITS-1:0]];
  assign head_entry   = queue_entry_q[queue_head[QUEUE_BITS-1:0]];

  // --------------------------------------------------------------------------
  // Beat arrival
  // --------------------------------------------------------------------------

  // The index arrives one cycle ahead of its data, which gives the old word
  // of a partial write its read cycle.
  logic                  early;
  logic [BEAT_INDEX-1:0] early_index;
  logic                  arrived;
  logic [BEAT_INDEX-1:0] arrived_index;
  logic [DATA_BITS-1:0]  arrived_data;
  logic [15:0]           arrived_be;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early   <= 1'b0;
      arrived <= 1'b0;
    end else begin
      early   <= beat_early;
      arrived <= early;
    end
  end

  always_ff @(posedge clk) begin
    early_index   <= beat_early_index;
    arrived_index <= early_index;
  end

  logic arrival_clk;

  raim_clock_gate u_arrival_gate (
    .clk         (clk),
    .enable      (early),
    .test_enable (scan_en),
    .gated_clk   (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrived_data <= beat_data;
    arrived_be   <= beat_be;
  end

  // --------------------------------------------------------------------------
  // Fill sequencer
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    FILL_IDLE,
    FILL_LOCK,
    FILL_READY,
    FILL_HOST,
    FILL_COPY_LOCK,
    FILL_COPY
  } fill_state_t;

  fill_state_t           state;
  fill_state_t           state_next;
  logic [ENTRY_BITS-1:0] entry;
  logic [SLOT_BITS-1:0]  slot;
  logic                  partial;
  logic                  poison;
  logic [BEAT_INDEX-1:0] copy_beat;
  logic                  copy_stage;
  logic [BEAT_INDEX-1:0] copy_stage_beat;

  logic                  head_old_final;
  logic                  head_old_uncorr;
  logic                  host_write;
  logic                  next_full;

  assign head_old_final  = slot_final[head_slot];
  assign head_old_uncorr = slot_uncorr[head_slot];

  always_comb begin
    state_next = state;
    case (state)
      FILL_IDLE: begin
        if (copy_request) begin
          state_next = FILL_COPY_LOCK;
        end else if (head_valid && !head_partial) begin
          state_next = FILL_READY;
        end else if (head_valid && head_old_final) begin
          state_next = head_old_uncorr ? FILL_READY : FILL_LOCK;
        end
      end
      FILL_LOCK: begin
        if (lock_grant) begin
          state_next = FILL_READY;
        end
      end
      FILL_READY: begin
        if (early) begin
          state_next = FILL_HOST;
        end
      end
      FILL_HOST: begin
        if (host_write && arrived_index == BEAT_INDEX'(LINE_BEATS - 1)) begin
          state_next = next_full ? FILL_READY : FILL_IDLE;
        end
      end
      FILL_COPY_LOCK: begin
        if (lock_grant) begin
          state_next = FILL_COPY;
        end
      end
      FILL_COPY: begin
        if (copy_beat == BEAT_INDEX'(LINE_BEATS - 1)) begin
          state_next = FILL_IDLE;
        end
      end
      default: begin
        state_next = FILL_IDLE;
      end
    endcase
  end

  // A full-line write next in the queue is offered as soon as the line
  // before it is complete, unless a scrub copy waits.
  assign next_full = head_valid && !head_partial && !copy_request;
  assign queue_pop = ((state == FILL_IDLE) && !copy_request && (state_next != FILL_IDLE)) ||
                     ((state == FILL_HOST) && (state_next == FILL_READY));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= FILL_IDLE;
      copy_beat  <= '0;
      line_offer <= 1'b0;
    end else begin
      state      <= state_next;
      line_offer <= (state_next == FILL_READY) && (state != FILL_READY);
      if (state == FILL_COPY_LOCK) begin
        copy_beat <= '0;
      end else if (state == FILL_COPY) begin
        copy_beat <= copy_beat + 1'b1;
      end
    end
  end

  // Line being filled
  always_ff @(posedge clk) begin
    if (state == FILL_IDLE && copy_request) begin
      entry   <= copy_entry;
      slot    <= copy_slot;
      partial <= 1'b0;
      poison  <= 1'b0;
    end else if (state == FILL_IDLE || queue_pop) begin
      entry   <= head_entry;
      slot    <= head_slot;
      partial <= head_partial;
      poison  <= head_partial && head_old_uncorr;
    end
  end

  assign copy_ack = (state == FILL_COPY_LOCK) && lock_grant;

  // The read-return port stays locked from the grant until the last old word
  // has been read, so a drain cannot split a partial write's merge.
  assign lock_request = (state == FILL_LOCK) || (state == FILL_COPY_LOCK) || (state == FILL_COPY) ||
                        ((state == FILL_READY || state == FILL_HOST) && partial && !poison);

  // Old-word reads, one cycle ahead of the merge
  assign old_read      = (state == FILL_COPY) ||
                         ((state == FILL_READY || state == FILL_HOST) && early && partial && !poison);
  assign old_read_addr = (state == FILL_COPY) ? {slot, copy_beat} : {slot, early_index};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_stage <= 1'b0;
    end else begin
      copy_stage <= (state == FILL_COPY);
    end
  end

  always_ff @(posedge clk) begin
    copy_stage_beat <= copy_beat;
  end

  // --------------------------------------------------------------------------
  // Merge into the buffer
  // --------------------------------------------------------------------------

  logic                  buffer_write;
  logic [BEAT_INDEX-1:0] write_beat;
  logic [DATA_BITS-1:0]  write_data;
  logic [15:0]           host_be;

  assign host_write   = (state == FILL_HOST) && arrived;
  assign buffer_write = host_write || copy_stage;
  assign write_beat   = copy_stage ? copy_stage_beat : arrived_index;

  // A poisoned write keeps taking its 16 host beats and stores them whole,
  // because its old line is never read.
  assign host_be = (partial && !poison) ? arrived_be : 16'hFFFF;

  // Byte merge: a copy keeps every old byte
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      write_data[8*i +: 8] = (host_write && host_be[i]) ? arrived_data[8*i +: 8] : old_data[8*i +: 8];
    end
  end

  assign fill_done       = (host_write && arrived_index == BEAT_INDEX'(LINE_BEATS - 1)) ||
                           (copy_stage && copy_stage_beat == BEAT_INDEX'(LINE_BEATS - 1));
  assign fill_entry      = entry;
  assign fill_frees_slot = partial || copy_stage;
  assign fill_slot       = slot;

  // Poison flags by entry. A poisoned line is known by its flag, never by
  // its data, which can be any value.
  logic [ENTRIES-1:0] entry_poison;

  always_ff @(posedge clk) begin
    if (fill_done) begin
      entry_poison[entry] <= poison;
    end
  end

  // --------------------------------------------------------------------------
  // Sender
  // --------------------------------------------------------------------------

  // The sender counts beats taken and reads the next one in every cycle that
  // the buffer is free, so a beat refused by wr_ready is simply read again.
  logic                  sending;
  logic [ENTRY_BITS-1:0] sending_entry;
  logic [BEAT_INDEX:0]   sent_beats;
  logic [BEAT_INDEX:0]   next_beats;
  logic                  send_read;

  assign next_beats = sent_beats + (BEAT_INDEX + 1)'(wr_valid && wr_ready);
  assign send_read  = sending && link_up && !buffer_write && (next_beats != (BEAT_INDEX + 1)'(LINE_BEATS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending    <= 1'b0;
      sent_beats <= '0;
      wr_valid   <= 1'b0;
    end else if (send_start) begin
      sending    <= 1'b1;
      sent_beats <= '0;
      wr_valid   <= 1'b0;
    end else begin
      sent_beats <= next_beats;
      wr_valid   <= send_read;
      if (!link_up || next_beats == (BEAT_INDEX + 1)'(LINE_BEATS)) begin
        sending  <= 1'b0;
        wr_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_start) begin
      sending_entry <= send_entry;
      wr_poison     <= entry_poison[send_entry];
    end
  end

  assign send_idle = !sending;

  // --------------------------------------------------------------------------
  // Buffer
  // --------------------------------------------------------------------------

  logic [7:0] buffer_addr;

  assign buffer_addr = buffer_write ? {entry, write_beat} : {sending_entry, next_beats[BEAT_INDEX-1:0]};

  raim_wm_sram u_sram (
    .clk        (clk),
    .enable     (buffer_write || send_read),
    .write      (buffer_write),
    .addr       (buffer_addr),
    .write_data (write_data),
    .read_data  (wr_data)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  beats_when_offered: assert property (@(posedge clk) disable iff (!rst_n)
    early |-> state == FILL_READY || state == FILL_HOST);

  queue_not_overrun: assert property (@(posedge clk) disable iff (!rst_n)
    write_push |-> (queue_tail - queue_head) != (QUEUE_BITS + 1)'(WDQ_DEPTH));

  send_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    send_start |-> !sending);

endmodule
