// ============================================================================
// raim_decoder.sv : Reed-Solomon decoder, marked channel plus one symbol
// ============================================================================

module raim_decoder
  import raim_pkg::*;
  import raim_code_pkg::*;
#(
  parameter int SIDE_BITS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  input  logic                 in_valid,
  input  logic [199:0]         in_word,
  input  logic [2:0]           in_mark,
  input  logic [SIDE_BITS-1:0] in_side,

  output logic                 out_valid,
  output logic [127:0]         out_data,
  output logic [1:0]           out_status,
  output logic [SIDE_BITS-1:0] out_side
);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  // The word is registered ahead of the syndrome trees, to keep the pop
  // multiplexers of the alignment buffers out of their cycle.
  logic                 input_valid;
  logic [199:0]         input_word;
  logic [2:0]           input_mark;
  logic [SIDE_BITS-1:0] input_side;
  logic                 input_clk;

  raim_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge input_clk) begin
    input_word <= in_word;
    input_mark <= in_mark;
    input_side <= in_side;
  end

  // --------------------------------------------------------------------------
  // Stage 1: syndromes
  // --------------------------------------------------------------------------

  logic                        syndrome_valid;
  symbol_t [CHECK_SYMBOLS-1:0] syndrome;
  logic [CHANNELS-1:0]         syndrome_marked;
  symbol_t [DATA_SYMBOLS-1:0]  syndrome_data;
  logic [SIDE_BITS-1:0]        syndrome_side;

  raim_dec_syndrome #(
    .SIDE_BITS (SIDE_BITS)
  ) u_syndrome (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .in_valid     (input_valid),
    .in_word      (input_word),
    .in_mark      (input_mark),
    .in_side      (input_side),
    .out_valid    (syndrome_valid),
    .out_syndrome (syndrome),
    .out_marked   (syndrome_marked),
    .out_data     (syndrome_data),
    .out_side     (syndrome_side)
  );

  // --------------------------------------------------------------------------
  // Stage 2: Forney syndromes
  // --------------------------------------------------------------------------

  logic                        forney_valid;
  symbol_t [CHECK_SYMBOLS-1:0] forney_work;
  logic [CHANNELS-1:0]         forney_marked;
  symbol_t [DATA_SYMBOLS-1:0]  forney_data;
  logic [SIDE_BITS-1:0]        forney_side;

  raim_dec_forney #(
    .SIDE_BITS (SIDE_BITS)
  ) u_forney (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (syndrome_valid),
    .in_syndrome (syndrome),
    .in_marked   (syndrome_marked),
    .in_data     (syndrome_data),
    .in_side     (syndrome_side),
    .out_valid   (forney_valid),
    .out_work    (forney_work),
    .out_marked  (forney_marked),
    .out_data    (forney_data),
    .out_side    (forney_side)
  );

  // --------------------------------------------------------------------------
  // Stage 3: error position
  // --------------------------------------------------------------------------

  logic                          locate_valid;
  symbol_t                       locate_first;
  symbol_t [REST_SYMBOLS-1:0]    locate_rest;
  symbol_t [CHANNEL_SYMBOLS-1:1] locate_power;
  symbol_t                       locate_scale;
  logic [DATA_SYMBOLS-1:0]       locate_error;
  logic                          locate_located;
  logic                          locate_consistent;
  logic [CHANNELS-1:0]           locate_marked;
  symbol_t [DATA_SYMBOLS-1:0]    locate_data;
  logic [SIDE_BITS-1:0]          locate_side;

  raim_dec_locate #(
    .SIDE_BITS (SIDE_BITS)
  ) u_locate (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .in_valid       (forney_valid),
    .in_work        (forney_work),
    .in_marked      (forney_marked),
    .in_data        (forney_data),
    .in_side        (forney_side),
    .out_valid      (locate_valid),
    .out_first      (locate_first),
    .out_rest       (locate_rest),
    .out_power      (locate_power),
    .out_scale      (locate_scale),
    .out_error      (locate_error),
    .out_located    (locate_located),
    .out_consistent (locate_consistent),
    .out_marked     (locate_marked),
    .out_data       (locate_data),
    .out_side       (locate_side)
  );

  // --------------------------------------------------------------------------
  // Stage 4: error value and erasure syndromes
  // --------------------------------------------------------------------------

  logic                          evaluate_valid;
  symbol_t [CHANNEL_SYMBOLS-1:0] evaluate_erasure;
  symbol_t                       evaluate_value;
  logic [DATA_SYMBOLS-1:0]       evaluate_error;
  logic                          evaluate_located;
  logic                          evaluate_series;
  logic [CHANNELS-1:0]           evaluate_marked;
  symbol_t [DATA_SYMBOLS-1:0]    evaluate_data;
  logic [SIDE_BITS-1:0]          evaluate_side;

  raim_dec_evaluate #(
    .SIDE_BITS (SIDE_BITS)
  ) u_evaluate (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .in_valid      (locate_valid),
    .in_first      (locate_first),
    .in_rest       (locate_rest),
    .in_power      (locate_power),
    .in_scale      (locate_scale),
    .in_error      (locate_error),
    .in_located    (locate_located),
    .in_consistent (locate_consistent),
    .in_marked     (locate_marked),
    .in_data       (locate_data),
    .in_side       (locate_side),
    .out_valid     (evaluate_valid),
    .out_erasure   (evaluate_erasure),
    .out_value     (evaluate_value),
    .out_error     (evaluate_error),
    .out_located   (evaluate_located),
    .out_series    (evaluate_series),
    .out_marked    (evaluate_marked),
    .out_data      (evaluate_data),
    .out_side      (evaluate_side)
  );

  // --------------------------------------------------------------------------
  // Stage 5: correction and verdict
  // --------------------------------------------------------------------------

  symbol_t [DATA_SYMBOLS-1:0] correct_data;

  raim_dec_correct #(
    .SIDE_BITS (SIDE_BITS)
  ) u_correct (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (evaluate_valid),
    .in_erasure  (evaluate_erasure),
    .in_value    (evaluate_value),
    .in_error    (evaluate_error),
    .in_located  (evaluate_located),
    .in_series   (evaluate_series),
    .in_marked   (evaluate_marked),
    .in_data     (evaluate_data),
    .in_side     (evaluate_side),
    .out_valid   (out_valid),
    .out_data    (correct_data),
    .out_status  (out_status),
    .out_side    (out_side)
  );

  assign out_data = correct_data;

endmodule
