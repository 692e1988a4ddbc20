// ============================================================================
// raim_link_receive.sv : receive pins, line framing and answer windows
// ============================================================================

module raim_link_receive
  import raim_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Link pins
  input  logic [LINK_BITS-1:0]         mem_rx_data,
  input  logic [CHANNELS-1:0]          mem_rx_valid,
  input  logic [CHANNELS-1:0]          mem_rx_start,
  input  logic                         mem_wack_valid,
  input  logic [CHANNELS-1:0]          mem_wack_ok,

  // Drop decisions from the link state
  input  logic                         drop_all,
  input  logic                         drop_new_line,

  // Beats at the pins and beats of lines kept, to the CRC checks
  output logic [CHANNELS-1:0]          beat_seen,
  output logic [CHANNELS-1:0]          beat_valid,
  output logic [CHANNELS-1:0][3:0]     beat_position,
  output logic [CHANNELS-1:0][BEAT_BITS-1:0] beat_data,

  // Answers
  output logic                         window_open,
  output logic                         flushing_line,
  output logic                         wack_valid,
  output logic [CHANNELS-1:0]          wack_ok
);

  // A read answer opens a window at the first line start of any channel.
  // Starts on other channels within LINE_BEATS cycles belong to the same
  // answer, because the skew between channels is far less than a line.
  localparam int WINDOW_BITS = $clog2(LINE_BEATS) + 1;
  localparam logic [WINDOW_BITS-1:0] WINDOW_CLOSED = WINDOW_BITS'(LINE_BEATS);

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  logic [LINK_BITS-1:0] rx_data;
  logic [CHANNELS-1:0]  rx_valid;
  logic [CHANNELS-1:0]  rx_start;

  always_ff @(posedge clk) begin
    rx_data <= mem_rx_data;
    wack_ok <= mem_wack_ok;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid   <= '0;
      rx_start   <= '0;
      wack_valid <= 1'b0;
    end else begin
      rx_valid   <= mem_rx_valid;
      rx_start   <= mem_rx_start;
      wack_valid <= mem_wack_valid;
    end
  end

  // ==========================================================================
  // Answer windows
  // ==========================================================================

  logic [WINDOW_BITS-1:0] window_age;
  logic                   window_dropped;
  logic                   start_dropped;

  assign window_open   = |(rx_valid & rx_start) && window_age == WINDOW_CLOSED;
  assign start_dropped = window_open ? drop_new_line : window_dropped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_age     <= WINDOW_CLOSED;
      window_dropped <= 1'b0;
    end else begin
      if (window_open) begin
        window_age <= WINDOW_BITS'(1);
      end else if (window_age != WINDOW_CLOSED) begin
        window_age <= window_age + 1'b1;
      end
      window_dropped <= start_dropped || drop_all;
    end
  end

  // ==========================================================================
  // Line framing per channel
  // ==========================================================================

  logic [CHANNELS-1:0]      in_line;
  logic [CHANNELS-1:0][3:0] position;
  logic [CHANNELS-1:0]      dropping;
  logic [CHANNELS-1:0]      line_beat;
  logic [CHANNELS-1:0]      beat_dropped;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    assign line_beat[channel]     = rx_valid[channel] && (rx_start[channel] || in_line[channel]);
    assign beat_dropped[channel]  = drop_all || (rx_start[channel] ? start_dropped : dropping[channel]);
    assign beat_valid[channel]    = line_beat[channel] && !beat_dropped[channel];
    assign beat_seen[channel]     = rx_valid[channel];
    assign beat_position[channel] = rx_start[channel] ? 4'd0 : position[channel];
    assign beat_data[channel]     = rx_data[BEAT_BITS*channel +: BEAT_BITS];

    // A start in mid-line begins a new line. Beats outside a line are dropped.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_line[channel]  <= 1'b0;
        position[channel] <= '0;
        dropping[channel] <= 1'b0;
      end else if (line_beat[channel]) begin
        in_line[channel]  <= beat_position[channel] != 4'(LINE_BEATS - 1);
        position[channel] <= beat_position[channel] + 1'b1;
        dropping[channel] <= beat_dropped[channel];
      end else if (drop_all) begin
        dropping[channel] <= 1'b1;
      end
    end
  end

  assign flushing_line = |(in_line & dropping) || (window_dropped && window_age != WINDOW_CLOSED);

endmodule
