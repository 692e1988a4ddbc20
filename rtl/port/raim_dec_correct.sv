// ============================================================================
// raim_dec_correct.sv : decoder stage 5, correction and verdict
// ============================================================================

module raim_dec_correct
  import raim_pkg::*;
  import raim_code_pkg::*;
#(
  parameter int SIDE_BITS = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,

  input  logic                          in_valid,
  input  symbol_t [CHANNEL_SYMBOLS-1:0] in_erasure,
  input  symbol_t                       in_value,
  input  logic [DATA_SYMBOLS-1:0]       in_error,
  input  logic                          in_located,
  input  logic                          in_series,
  input  logic [CHANNELS-1:0]           in_marked,
  input  symbol_t [DATA_SYMBOLS-1:0]    in_data,
  input  logic [SIDE_BITS-1:0]          in_side,

  output logic                          out_valid,
  output symbol_t [DATA_SYMBOLS-1:0]    out_data,
  output logic [1:0]                    out_status,
  output logic [SIDE_BITS-1:0]          out_side
);

  symbol_t [DATA_SYMBOLS-1:0] erasure_value;
  symbol_t [DATA_SYMBOLS-1:0] corrected;
  logic                       marked_any;
  logic                       erasure_nonzero;
  logic                       uncorrectable;
  logic                       changed;
  logic [1:0]                 status;
  logic                       stage_clk;

  // Erasure values of every data symbol, as if its own channel were marked
  for (genvar d = 0; d < DATA_SYMBOLS; d++) begin : g_erasure
    for (genvar b = 0; b < SYMBOL_BITS; b++) begin : g_bit
      assign erasure_value[d][b] = ^(in_erasure & SOLVER_MASK[d][b]);
    end
  end

  // Correction
  always_comb begin
    for (int d = 0; d < DATA_SYMBOLS; d++) begin
      corrected[d] = in_data[d];
      if (in_marked[d / DATA_PER_CHANNEL]) begin
        corrected[d] = corrected[d] ^ erasure_value[d];
      end
      if (in_error[d]) begin
        corrected[d] = corrected[d] ^ in_value;
      end
    end
  end

  // Verdict. The erasure syndromes must vanish when no channel is marked.
  always_comb begin
    marked_any = |in_marked;
    erasure_nonzero = (in_erasure != '0);
    uncorrectable = !in_series || (!marked_any && erasure_nonzero);
    changed = in_located || (marked_any && erasure_nonzero);
    if (uncorrectable) begin
      status = CW_UNCORR;
    end else if (changed) begin
      status = CW_CORRECTED;
    end else begin
      status = CW_CLEAN;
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
    out_data   <= corrected;
    out_status <= status;
    out_side   <= in_side;
  end

endmodule
