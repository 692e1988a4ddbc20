// ============================================================================
// raim_encoder.sv : Reed-Solomon encoder and channel striping
// ============================================================================

module raim_encoder
  import raim_pkg::*;
  import raim_code_pkg::*;
#(
  parameter int SIDE_BITS = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  input  logic                 in_valid,
  input  logic [127:0]         in_data,
  input  logic [SIDE_BITS-1:0] in_side,

  output logic                 out_valid,
  output logic [199:0]         out_word,
  output logic [SIDE_BITS-1:0] out_side
);

  symbol_t [DATA_SYMBOLS-1:0]  data;
  symbol_t [CHECK_SYMBOLS-1:0] check;
  symbol_t [CODE_SYMBOLS-1:0]  codeword;
  logic [WORD_BITS-1:0]        word;
  logic                        stage_clk;

  // Check symbols
  assign data = in_data;

  for (genvar k = 0; k < CHECK_SYMBOLS; k++) begin : g_check
    for (genvar b = 0; b < SYMBOL_BITS; b++) begin : g_bit
      assign check[k][b] = ^(in_data & ENCODER_MASK[k][b]);
    end
  end

  // Striping
  assign codeword = {data, check};

  for (genvar j = 0; j < CODE_SYMBOLS; j++) begin : g_stripe
    localparam int OFFSET = symbol_offset(j);
    assign word[OFFSET +: SYMBOL_BITS] = codeword[j];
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
    out_word <= word;
    out_side <= in_side;
  end

endmodule
