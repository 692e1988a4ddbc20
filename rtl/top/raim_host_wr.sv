// ============================================================================
// raim_host_wr.sv : host write-data channel and its queue
// ============================================================================

module raim_host_wr
  import raim_pkg::*;
  import raim_top_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  enable,

  // Host pins
  input  logic                  host_wr_valid,
  output logic                  host_wr_ready,
  input  logic [DATA_BITS-1:0]  host_wr_data,
  input  logic [15:0]           host_wr_be,
  input  logic                  host_wr_last,

  // Writes in command order
  input  logic                  queue_push,
  input  logic [1:0]            queue_port,
  input  logic [ENTRY_BITS-1:0] queue_entry,
  input  logic [SLOT_BITS-1:0]  queue_slot,
  input  logic                  queue_partial,
  output logic                  queue_space,

  // Head of the queue, offered to its port
  output logic [PORTS-1:0]      head_valid,
  output logic [ENTRY_BITS-1:0] head_entry,
  output logic [SLOT_BITS-1:0]  head_slot,
  output logic                  head_partial,
  input  logic [PORTS-1:0]      merge_ready,
  input  logic [PORTS-1:0]      merge_poison,
  output logic [PORTS-1:0]      merge_start,

  // Pin stage and merge stage
  output logic [PORTS-1:0]      h0_valid,
  output logic [BEAT_INDEX-1:0] h0_beat,
  output logic [PORTS-1:0]      h1_valid,
  output logic [BEAT_INDEX-1:0] h1_beat,
  output logic [DATA_BITS-1:0]  h1_data,
  output logic [15:0]           h1_be
);

  // --------------------------------------------------------------------------
  // Write queue
  // --------------------------------------------------------------------------

  localparam int QUEUE_BITS = $clog2(WDQ_DEPTH);

  logic [1:0]            queue_port_q    [WDQ_DEPTH];
  logic [ENTRY_BITS-1:0] queue_entry_q   [WDQ_DEPTH];
  logic [SLOT_BITS-1:0]  queue_slot_q    [WDQ_DEPTH];
  logic                  queue_partial_q [WDQ_DEPTH];

  logic [QUEUE_BITS:0]   queue_head;
  logic [QUEUE_BITS:0]   queue_tail;
  logic                  queue_empty;
  logic                  queue_pop;

  assign queue_empty = (queue_head == queue_tail);
  assign queue_space = (queue_tail - queue_head) != (QUEUE_BITS + 1)'(WDQ_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_port_q[queue_tail[QUEUE_BITS-1:0]]    <= queue_port;
      queue_entry_q[queue_tail[QUEUE_BITS-1:0]]   <= queue_entry;
      queue_slot_q[queue_tail[QUEUE_BITS-1:0]]    <= queue_slot;
      queue_partial_q[queue_tail[QUEUE_BITS-1:0]] <= queue_partial;
    end
  end

  logic [1:0] head_port;

  assign head_port    = queue_port_q[queue_head[QUEUE_BITS-1:0]];
  assign head_entry   = queue_entry_q[queue_head[QUEUE_BITS-1:0]];
  assign head_slot    = queue_slot_q[queue_head[QUEUE_BITS-1:0]];
  assign head_partial = queue_partial_q[queue_head[QUEUE_BITS-1:0]];

  // --------------------------------------------------------------------------
  // Beat sequencer
  // --------------------------------------------------------------------------

  logic                  active;
  logic [1:0]            active_port;
  logic                  active_partial;
  logic                  active_poison;
  logic [BEAT_INDEX-1:0] beat;
  logic                  start;
  logic                  taken;

  assign start = enable && !active && !queue_empty && merge_ready[head_port];
  assign taken = host_wr_valid && host_wr_ready;

  assign queue_pop = start;

  always_comb begin
    head_valid  = '0;
    merge_start = '0;
    if (!queue_empty && !active) begin
      head_valid[head_port] = 1'b1;
    end
    if (start) begin
      merge_start[head_port] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active        <= 1'b0;
      host_wr_ready <= 1'b0;
      beat          <= '0;
    end else if (start) begin
      active        <= 1'b1;
      host_wr_ready <= 1'b1;
      beat          <= '0;
    end else if (taken) begin
      beat <= beat + 1'b1;
      if (beat == BEAT_INDEX'(LINE_BEATS - 1)) begin
        active        <= 1'b0;
        host_wr_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      active_port    <= head_port;
      active_partial <= head_partial;
      active_poison  <= merge_poison[head_port];
    end
  end

  // --------------------------------------------------------------------------
  // Pin stage
  // --------------------------------------------------------------------------

  logic                  h0_any;
  logic [1:0]            h0_port;
  logic                  h0_partial;
  logic                  h0_poison;
  logic [DATA_BITS-1:0]  h0_data;
  logic [15:0]           h0_be;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h0_any <= 1'b0;
    end else begin
      h0_any <= taken;
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      h0_port    <= active_port;
      h0_beat    <= beat;
      h0_partial <= active_partial;
      h0_poison  <= active_poison;
    end
  end

  logic pin_clk;

  raim_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (taken),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    h0_data <= host_wr_data;
    h0_be   <= host_wr_be;
  end

  always_comb begin
    h0_valid = '0;
    h0_valid[h0_port] = h0_any;
  end

  // --------------------------------------------------------------------------
  // Merge stage
  // --------------------------------------------------------------------------

  // A poisoned write keeps taking its 16 host beats but stores the poison
  // pattern in every byte.
  logic       h1_any;
  logic [1:0] h1_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h1_any <= 1'b0;
    end else begin
      h1_any <= h0_any;
    end
  end

  always_ff @(posedge clk) begin
    if (h0_any) begin
      h1_port <= h0_port;
      h1_beat <= h0_beat;
      h1_be   <= (h0_partial && !h0_poison) ? h0_be : 16'hFFFF;
    end
  end

  logic merge_clk;

  raim_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (h0_any),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    h1_data <= h0_poison ? POISON_BEAT : h0_data;
  end

  always_comb begin
    h1_valid = '0;
    h1_valid[h1_port] = h1_any;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  last_on_sixteenth: assert property (@(posedge clk) disable iff (!rst_n)
    taken |-> (host_wr_last == (beat == BEAT_INDEX'(LINE_BEATS - 1))));

  no_push_when_full: assert property (@(posedge clk) disable iff (!rst_n)
    queue_push |-> queue_space);

endmodule
