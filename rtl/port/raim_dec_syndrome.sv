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

  symbol_t [CODE_SYMBOLS-1:0]  received;
  symbol_t [CHECK_SYMBOLS-1:0] syndrome;
  symbol_t [DATA_SYMBOLS-1:0]  data;
  logic [CHANNELS-1:0]         marked;
  logic                        stage_clk;

  // Symbols by position
  always_comb begin
    for (int j = 0; j < CODE_SYMBOLS; j++) begin
      received[j] = in_word[symbol_offset(j) +: SYMBOL_BITS];
    end
    for (int d = 0; d < DATA_SYMBOLS; d++) begin
      data[d] = received[CHECK_SYMBOLS + d];
    end
  end

  // Syndromes
  always_comb begin
    for (int i = 0; i < CHECK_SYMBOLS; i++) begin
      syndrome[i] = '0;
      for (int j = 0; j < CODE_SYMBOLS; j++) begin
        syndrome[i] = syndrome[i] ^ gf_mul(received[j], LOCATOR_POWER[i][j]);
      end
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
