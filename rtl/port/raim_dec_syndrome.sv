// ============================================================================
// raim_dec_syndrome.sv : decoder stage 1, syndromes of the received word
// ============================================================================

module raim_dec_syndrome
  import raim_pkg::*;
  import raim_code_pkg::*;
#(
  parameter int SIDE_BITS = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,

  input  logic                        in_valid,
  input  logic [WORD_BITS-1:0]        in_word,
  input  logic [2:0]                  in_mark,
  input  logic [SIDE_BITS-1:0]        in_side,

  output logic                        out_valid,
  output symbol_t [CHECK_SYMBOLS-1:0] out_syndrome,
  output logic [CHANNELS-1:0]         out_marked,
  output symbol_t [DATA_SYMBOLS-1:0]  out_data,
  output logic [SIDE_BITS-1:0]        out_side
);

  symbol_t [CHECK_SYMBOLS-1:0] syndrome;
  symbol_t [DATA_SYMBOLS-1:0]  data;
  logic [CHANNELS-1:0]         marked;
  logic                        stage_clk;

  // Data symbols
  for (genvar d = 0; d < DATA_SYMBOLS; d++) begin : g_data
    localparam int OFFSET = symbol_offset(CHECK_SYMBOLS + d);
    assign data[d] = in_word[OFFSET +: SYMBOL_BITS];
  end

  // Syndromes
  for (genvar i = 0; i < CHECK_SYMBOLS; i++) begin : g_syndrome
    for (genvar b = 0; b < SYMBOL_BITS; b++) begin : g_bit
      assign syndrome[i][b] = ^(in_word & SYNDROME_MASK[i][b]);
    end
  end

  // Mark decode, where codes 5 and 6 mean no mark
  always_comb begin
    for (int m = 0; m < CHANNELS; m++) begin
      marked[m] = (in_mark == 3'(m));
    end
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
    out_syndrome <= syndrome;
    out_marked   <= marked;
    out_data     <= data;
    out_side     <= in_side;
  end

endmodule
