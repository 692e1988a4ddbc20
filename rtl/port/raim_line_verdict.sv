// ============================================================================
// raim_line_verdict.sv : read output registers and line verdicts
// ============================================================================

module raim_line_verdict
  import raim_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,

  // Popped codewords
  input  logic                      pop_valid,
  input  logic [2:0]                pop_mark,
  input  logic [3:0]                pop_beat,
  input  logic [CHANNELS-1:0]       pop_fail,
  input  logic                      pop_missing,
  input  logic                      pop_late,
  input  logic                      pop_trial,

  // Decoder output
  input  logic                      decoded_valid,
  input  logic [DATA_BITS-1:0]      decoded_data,
  input  logic [1:0]                decoded_status,
  input  logic [3:0]                decoded_beat,

  // Read tags
  input  logic [REQ_TAG_BITS-1:0]   head_tag,
  output logic                      tag_pop,

  // Partition outputs
  output logic                      rd_valid,
  output logic [REQ_TAG_BITS-1:0]   rd_tag,
  output logic [3:0]                rd_beat,
  output logic [DATA_BITS-1:0]      rd_data,
  output logic [1:0]                rd_status,
  output logic                      line_valid,
  output logic [REQ_TAG_BITS-1:0]   line_tag,
  output logic [1:0]                line_status,

  // CRC failure of a channel that was not erased
  output logic                      fail_request,
  output logic [2:0]                fail_channel
);

  // ==========================================================================
  // Retry decision, one cycle behind the pop
  // ==========================================================================

  // A failing frame needs no retry only if its channel was erased in all
  // four beats of that frame.
  logic [CHANNELS-1:0] erased_frame;
  logic [CHANNELS-1:0] erased_so_far;
  logic [CHANNELS-1:0] unerased_fail;
  logic                retry_so_far;
  logic                line_retry;
  logic                retry_done;
  logic [2:0]          first_fail;
  logic                trial_so_far;
  logic                line_trial;
  logic                trial_done;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_frame
    assign erased_frame[channel] = (pop_beat[1:0] == 2'd0 || erased_so_far[channel]) && pop_mark == 3'(channel);
  end

  assign unerased_fail = pop_fail & ~erased_frame;
  assign line_retry    = (pop_beat != 4'd0 && retry_so_far) || pop_missing || pop_late || |unerased_fail;
  assign line_trial    = (pop_beat != 4'd0 && trial_so_far) || pop_trial;

  always_comb begin
    first_fail = MARK_NONE;
    for (int channel = CHANNELS - 1; channel >= 0; channel--) begin
      if (unerased_fail[channel]) begin
        first_fail = 3'(channel);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      erased_so_far <= '0;
      retry_so_far  <= 1'b0;
      retry_done    <= 1'b0;
      trial_so_far  <= 1'b0;
      trial_done    <= 1'b0;
      fail_request  <= 1'b0;
      fail_channel  <= MARK_NONE;
    end else begin
      if (pop_valid) begin
        erased_so_far <= erased_frame;
        retry_so_far  <= line_retry;
        trial_so_far  <= line_trial;
      end
      if (pop_valid && pop_beat == 4'(LINE_BEATS - 1)) begin
        retry_done <= line_retry;
        trial_done <= line_trial;
      end
      fail_request <= pop_valid && |unerased_fail;
      fail_channel <= first_fail;
    end
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  // A line that used the symbols of a channel on probation and fails to
  // decode is retried, as that channel may carry another answer's line.
  logic line_end;
  logic corrected_so_far;
  logic uncorrectable_so_far;
  logic line_corrected;
  logic line_uncorrectable;
  logic data_clk;

  assign line_end           = decoded_valid && decoded_beat == 4'(LINE_BEATS - 1);
  assign line_corrected     = (decoded_beat != 4'd0 && corrected_so_far) || decoded_status == CW_CORRECTED;
  assign line_uncorrectable = (decoded_beat != 4'd0 && uncorrectable_so_far) || decoded_status == CW_UNCORR;
  assign tag_pop            = line_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid             <= 1'b0;
      line_valid           <= 1'b0;
      corrected_so_far     <= 1'b0;
      uncorrectable_so_far <= 1'b0;
    end else begin
      rd_valid   <= decoded_valid;
      line_valid <= line_end;
      if (decoded_valid) begin
        corrected_so_far     <= line_corrected;
        uncorrectable_so_far <= line_uncorrectable;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decoded_valid) begin
      rd_tag    <= head_tag;
      rd_beat   <= decoded_beat;
      rd_status <= decoded_status;
    end
    if (line_end) begin
      line_tag <= head_tag;
      if (retry_done || (trial_done && line_uncorrectable)) begin
        line_status <= LINE_RETRY;
      end else if (line_uncorrectable) begin
        line_status <= LINE_UNCORR;
      end else if (line_corrected) begin
        line_status <= LINE_CORRECTED;
      end else begin
        line_status <= LINE_GOOD;
      end
    end
  end

  raim_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (decoded_valid),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rd_data <= decoded_data;
  end

endmodule
