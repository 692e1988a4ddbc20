// ============================================================================
// raim_crc_gen.sv : frame CRC generation of one transmit channel
// ============================================================================

module raim_crc_gen
  import raim_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  // Line beats
  input  logic                    in_valid,
  input  logic [3:0]              in_position,
  input  logic [PAYLOAD_BITS-1:0] in_payload,
  input  logic                    in_poison,

  // Link pins
  output logic                    tx_valid,
  output logic                    tx_start,
  output logic [BEAT_BITS-1:0]    tx_beat
);

  // A frame's CRC is known only after its fourth beat, so beats wait in a
  // line of four registers and leave with their share of the CRC.
  localparam int HOLD = FRAME_BEATS;

  logic [HOLD-1:0]         hold_valid;
  logic [HOLD-1:0][3:0]    hold_position;
  logic [PAYLOAD_BITS-1:0] hold_payload [HOLD];
  logic                    hold_clk;
  logic                    frame_first;
  logic                    frame_last;
  logic [15:0]             payload_part;
  logic [15:0]             sum_part;
  logic [15:0]             init_part;
  logic [15:0]             crc_next;
  logic [15:0]             crc_sum;
  logic                    poison_sum;
  logic                    poison_frame;
  logic [15:0]             frame_crc;
  logic [1:0]              out_position;
  logic [SHARE_BITS-1:0]   share;

  // ==========================================================================
  // CRC of the frame
  // ==========================================================================

  assign frame_first  = in_position[1:0] == 2'd0;
  assign frame_last   = in_position[1:0] == 2'd3;
  assign poison_frame = (!frame_first && poison_sum) || in_poison;

  // The CRC is linear, so the payload's share is computed apart from the
  // running sum's, and the frame start only selects between two sums.
  raim_crc_step u_payload_step (
    .crc_in  (16'h0000),
    .payload (in_payload),
    .crc_out (payload_part)
  );

  raim_crc_step u_sum_step (
    .crc_in  (crc_sum),
    .payload ('0),
    .crc_out (sum_part)
  );

  raim_crc_step u_init_step (
    .crc_in  (CRC_INIT),
    .payload ('0),
    .crc_out (init_part)
  );

  assign crc_next = payload_part ^ (frame_first ? init_part : sum_part);

  // A poisoned frame goes out with the complement of its CRC
  always_ff @(posedge clk) begin
    if (in_valid) begin
      crc_sum    <= crc_next;
      poison_sum <= poison_frame;
    end
    if (in_valid && frame_last) begin
      frame_crc <= payload_part ^ sum_part ^ {16{poison_frame}};
    end
  end

  // ==========================================================================
  // Frame hold
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= '0;
    end else begin
      hold_valid <= {hold_valid[HOLD-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    hold_position <= {hold_position[HOLD-2:0], in_position};
  end

  raim_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (in_valid || |hold_valid),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_payload[0] <= in_payload;
    for (int stage = 1; stage < HOLD; stage++) begin
      hold_payload[stage] <= hold_payload[stage - 1];
    end
  end

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  assign out_position = hold_position[HOLD-1][1:0];
  assign share        = frame_crc[15 - SHARE_BITS * out_position -: SHARE_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_start <= 1'b0;
    end else begin
      tx_valid <= hold_valid[HOLD-1];
      tx_start <= hold_valid[HOLD-1] && hold_position[HOLD-1] == 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    tx_beat <= {share, hold_payload[HOLD-1]};
  end

endmodule
