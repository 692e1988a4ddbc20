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
  output logic                  queue_space,

  // Lines offered by the slices
  input  logic [PORTS-1:0]      line_offer,

  // Beat bus to the slices: the beat index one cycle ahead of the data
  output logic [PORTS-1:0]      beat_early,
  output logic [BEAT_INDEX-1:0] beat_early_index,
  output logic [DATA_BITS-1:0]  beat_data,
  output logic [15:0]           beat_be
);

  // --------------------------------------------------------------------------
  // Write queue
  // --------------------------------------------------------------------------

  localparam int QUEUE_BITS = $clog2(WDQ_DEPTH);

  logic [1:0]            queue_port_q [WDQ_DEPTH];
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
      queue_port_q[queue_tail[QUEUE_BITS-1:0]] <= queue_port;
    end
  end

  logic [1:0] head_port;

  assign head_port = queue_port_q[queue_head[QUEUE_BITS-1:0]];

  // --------------------------------------------------------------------------
  // Line offers
  // --------------------------------------------------------------------------

  // A slice offers a line when it can take all 16 beats of its next write at
  // one per cycle, so the stream is never stopped once it has started.
  logic [PORTS-1:0]      offered;
  logic [PORTS-1:0][1:0] offers;
  logic                  start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offered <= '0;
      offers  <= '0;
    end else begin
      offered <= line_offer;
      for (int p = 0; p < PORTS; p++) begin
        offers[p] <= offers[p] + 2'(offered[p]) - 2'(start && head_port == 2'(p));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Beat sequencer
  // --------------------------------------------------------------------------

  logic                  active;
  logic [1:0]            active_port;
  logic [BEAT_INDEX-1:0] beat;
  logic                  taken;

  // An offer counts from the cycle in which it arrives
  assign start = enable && !active && !queue_empty && (offers[head_port] != '0 || offered[head_port]);
  assign taken = host_wr_valid && host_wr_ready;

  assign queue_pop = start;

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
      active_port <= head_port;
    end
  end

  // --------------------------------------------------------------------------
  // Pin stage
  // --------------------------------------------------------------------------

  logic                  pin_any;
  logic [DATA_BITS-1:0]  pin_data;
  logic [15:0]           pin_be;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_any    <= 1'b0;
      beat_early <= '0;
    end else begin
      pin_any <= taken;
      for (int p = 0; p < PORTS; p++) begin
        beat_early[p] <= taken && active_port == 2'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      beat_early_index <= beat;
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
    pin_data <= host_wr_data;
    pin_be   <= host_wr_be;
  end

  // --------------------------------------------------------------------------
  // Bus stage
  // --------------------------------------------------------------------------

  logic bus_clk;

  raim_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (pin_any),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    beat_data <= pin_data;
    beat_be   <= pin_be;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  last_on_sixteenth: assert property (@(posedge clk) disable iff (!rst_n)
    taken |-> (host_wr_last == (beat == BEAT_INDEX'(LINE_BEATS - 1))));

  no_push_when_full: assert property (@(posedge clk) disable iff (!rst_n)
    queue_push |-> queue_space);

  for (genvar p = 0; p < PORTS; p++) begin : g_check
    one_offer_at_a_time: assert property (@(posedge clk) disable iff (!rst_n)
      offers[p] != 2'd3);
  end

endmodule
