// ============================================================================
// raim_dec_forney.sv : decoder stage 2, Forney syndromes of the mark
// ============================================================================

module raim_dec_forney
  import raim_pkg::*;
  import raim_code_pkg::*;
#(
  parameter int SIDE_BITS = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,

  input  logic                        in_valid,
  input  symbol_t [CHECK_SYMBOLS-1:0] in_syndrome,
  input  logic [CHANNELS-1:0]         in_marked,
  input  symbol_t [DATA_SYMBOLS-1:0]  in_data,
  input  logic [SIDE_BITS-1:0]        in_side,

  output logic                        out_valid,
  output symbol_t [CHECK_SYMBOLS-1:0] out_work,
  output logic [CHANNELS-1:0]         out_marked,
  output symbol_t [DATA_SYMBOLS-1:0]  out_data,
  output logic [SIDE_BITS-1:0]        out_side
);

  symbol_t [CHANNELS-1:0][FORNEY_SYMBOLS-1:0] forney;
  symbol_t [FORNEY_SYMBOLS-1:0]               forney_marked;
  symbol_t [CHECK_SYMBOLS-1:0]                work;
  logic                                       marked_any;
  logic                                       stage_clk;

  // Forney syndromes T5 .. T8 of every channel's erasure locator
  for (genvar m = 0; m < CHANNELS; m++) begin : g_channel
    for (genvar k = 0; k < FORNEY_SYMBOLS; k++) begin : g_symbol
      for (genvar b = 0; b < SYMBOL_BITS; b++) begin : g_bit
        assign forney[m][k][b] = ^(in_syndrome & FORNEY_MASK[m][k][b]);
      end
    end
  end

  // Select by mark
  always_comb begin
    marked_any = |in_marked;
    forney_marked = '0;
    for (int m = 0; m < CHANNELS; m++) begin
      if (in_marked[m]) begin
        forney_marked = forney_marked | forney[m];
      end
    end
  end

  // Work syndromes: W0 .. W3 locate the error, W4 .. W8 carry the rest.
  // With a mark these are T5 .. T8 and S0 .. S4, without one S0 .. S8.
  always_comb begin
    if (marked_any) begin
      work[FORNEY_SYMBOLS-1:0] = forney_marked;
      work[CHECK_SYMBOLS-1:FORNEY_SYMBOLS] = in_syndrome[CHANNEL_SYMBOLS-1:0];
    end else begin
      work = in_syndrome;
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
    out_work   <= work;
    out_marked <= in_marked;
    out_data   <= in_data;
    out_side   <= in_side;
  end

endmodule
