// ============================================================================
// raim_dec_evaluate.sv : decoder stage 4, error value and erasure syndromes
// ============================================================================

module raim_dec_evaluate
  import raim_pkg::*;
  import raim_code_pkg::*;
#(
  parameter int SIDE_BITS = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,

  input  logic                          in_valid,
  input  symbol_t                       in_first,
  input  symbol_t [REST_SYMBOLS-1:0]    in_rest,
  input  symbol_t [CHANNEL_SYMBOLS-1:1] in_power,
  input  symbol_t                       in_scale,
  input  logic [DATA_SYMBOLS-1:0]       in_error,
  input  logic                          in_located,
  input  logic                          in_consistent,
  input  logic [CHANNELS-1:0]           in_marked,
  input  symbol_t [DATA_SYMBOLS-1:0]    in_data,
  input  logic [SIDE_BITS-1:0]          in_side,

  output logic                          out_valid,
  output symbol_t [CHANNEL_SYMBOLS-1:0] out_erasure,
  output symbol_t                       out_value,
  output logic [DATA_SYMBOLS-1:0]       out_error,
  output logic                          out_located,
  output logic                          out_series,
  output logic [CHANNELS-1:0]           out_marked,
  output symbol_t [DATA_SYMBOLS-1:0]    out_data,
  output logic [SIDE_BITS-1:0]          out_side
);

  symbol_t                       scaled;
  symbol_t                       value;
  symbol_t [CHANNEL_SYMBOLS-1:0] erasure;
  logic                          series;
  logic                          stage_clk;

  // W0 .. W3 must form the series W0 X^k in every state
  always_comb begin
    series = in_consistent && (in_rest[0] == gf_mul(in_first, in_power[2])) && (in_rest[1] == gf_mul(in_first, in_power[3]));
  end

  // Remove the located error from W4 .. W8. With a mark this leaves the
  // erasure syndromes D0 .. D4, without one it must leave zero.
  always_comb begin
    scaled = gf_mul(in_first, in_scale);
    erasure[0] = in_rest[2] ^ scaled;
    for (int i = 1; i < CHANNEL_SYMBOLS; i++) begin
      erasure[i] = in_rest[2 + i] ^ gf_mul(scaled, in_power[i]);
    end
  end

  // Error value
  always_comb begin
    value = (|in_marked) ? scaled : in_first;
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
    out_erasure <= erasure;
    out_value   <= value;
    out_error   <= in_error;
    out_located <= in_located;
    out_series  <= series;
    out_marked  <= in_marked;
    out_data    <= in_data;
    out_side    <= in_side;
  end

endmodule
