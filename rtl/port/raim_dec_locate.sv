// ============================================================================
// raim_dec_locate.sv : decoder stage 3, single error position
// ============================================================================

module raim_dec_locate
  import raim_pkg::*;
  import raim_code_pkg::*;
#(
  parameter int SIDE_BITS = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,

  input  logic                          in_valid,
  input  symbol_t [CHECK_SYMBOLS-1:0]   in_work,
  input  logic [CHANNELS-1:0]           in_marked,
  input  symbol_t [DATA_SYMBOLS-1:0]    in_data,
  input  logic [SIDE_BITS-1:0]          in_side,

  output logic                          out_valid,
  output symbol_t                       out_first,
  output symbol_t [REST_SYMBOLS-1:0]    out_rest,
  output symbol_t [CHANNEL_SYMBOLS-1:1] out_power,
  output symbol_t                       out_scale,
  output logic [DATA_SYMBOLS-1:0]       out_error,
  output logic                          out_located,
  output logic                          out_consistent,
  output logic [CHANNELS-1:0]           out_marked,
  output symbol_t [DATA_SYMBOLS-1:0]    out_data,
  output logic [SIDE_BITS-1:0]          out_side
);

  logic [MARK_STATES-1:0]                  state;
  symbol_t [CODE_SYMBOLS-1:0]              product;
  logic [CODE_SYMBOLS-1:0]                 hit;
  logic                                    first_zero;
  logic                                    located;
  logic                                    consistent;
  symbol_t [CHANNEL_SYMBOLS-1:1]           power;
  logic [SYMBOL_BITS-1:0][MARK_STATES-1:0] scale_by_state;
  symbol_t                                 scale;
  logic [DATA_SYMBOLS-1:0]                 error;
  logic                                    stage_clk;

  // Mark state, one-hot
  assign state[CHANNELS-1:0] = in_marked;
  assign state[STATE_NONE] = ~|in_marked;

  // Error position: W1 = X W0 with X the locator of a position outside the
  // mark. W0 and W1 must fit either no error or exactly one located error.
  assign first_zero = (in_work[0] == '0);

  for (genvar p = 0; p < CODE_SYMBOLS; p++) begin : g_position
    localparam int CHANNEL = symbol_channel(p);
    for (genvar b = 0; b < SYMBOL_BITS; b++) begin : g_bit
      assign product[p][b] = ^(in_work[0] & POSITION_MASK[p][b]);
    end
    assign hit[p] = (in_work[1] == product[p]) && !first_zero && !in_marked[CHANNEL];
  end

  assign located = |hit;
  assign consistent = first_zero ? (in_work[1] == '0) : located;
  assign error = hit[CODE_SYMBOLS-1:CHECK_SYMBOLS];

  // Powers and scale of the located position
  for (genvar b = 0; b < SYMBOL_BITS; b++) begin : g_bit
    for (genvar k = 1; k < CHANNEL_SYMBOLS; k++) begin : g_power
      assign power[k][b] = |(hit & POWER_MASK[k][b]);
    end
    for (genvar s = 0; s < MARK_STATES; s++) begin : g_state
      assign scale_by_state[b][s] = state[s] && |(hit & SCALE_MASK[s][b]);
    end
    assign scale[b] = |scale_by_state[b];
  end

  // Registers
  raim_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    out_first      <= in_work[0];
    out_rest       <= in_work[CHECK_SYMBOLS-1:2];
    out_power      <= power;
    out_scale      <= scale;
    out_error      <= error;
    out_located    <= located;
    out_consistent <= consistent;
    out_marked     <= in_marked;
    out_data       <= in_data;
    out_side       <= in_side;
  end

endmodule
