// ============================================================================
// raim_crc_check.sv : frame CRC check of one receive channel
// ============================================================================

module raim_crc_check
  import raim_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  // Beat of a line, from the pin registers
  input  logic                    in_beat_valid,
  input  logic                    in_valid,
  input  logic [3:0]              in_position,
  input  logic                    in_leading,
  input  logic [ANSWER_BITS-1:0]  in_answer,
  input  logic                    in_step,
  input  logic [BEAT_BITS-1:0]    in_beat,

  // Beat with its verdict, to the alignment buffer
  output logic                    out_valid,
  output logic                    out_start,
  output logic                    out_leading,
  output logic [ANSWER_BITS-1:0]  out_answer,
  output logic                    out_step,
  output logic                    out_fail,
  output logic [PAYLOAD_BITS-1:0] out_payload
);

  logic                    frame_first;
  logic                    frame_last;
  logic [15:0]             payload_part;
  logic [15:0]             sum_part;
  logic [15:0]             init_part;
  logic [15:0]             crc_next;
  logic [15:0]             crc_sum;
  logic [11:0]             shares;
  logic [15:0]             crc_received;
  logic                    payload_clk;

  assign frame_first  = in_position[1:0] == 2'd0;
  assign frame_last   = in_position[1:0] == 2'd3;
  assign crc_received = {shares, in_beat[BEAT_BITS-1:PAYLOAD_BITS]};

  // The CRC is linear, so the payload's share is computed apart from the
  // running sum's, and the frame start only selects between two sums.
  raim_crc_step u_payload_step (
    .crc_in  (16'h0000),
    .payload (in_beat[PAYLOAD_BITS-1:0]),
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

  // Running sum and received shares
  // These follow every beat on the pins, kept or dropped, so that the drop
  // decision reaches only the valid flag.
  always_ff @(posedge clk) begin
    if (in_beat_valid) begin
      crc_sum <= crc_next;
      shares  <= {shares[7:0], in_beat[BEAT_BITS-1:PAYLOAD_BITS]};
    end
  end

  // Verdict, carried with the fourth beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      out_start   <= 1'b0;
      out_leading <= 1'b0;
      out_answer  <= '0;
      out_step    <= 1'b0;
      out_fail    <= 1'b0;
    end else begin
      out_valid   <= in_valid;
      out_start   <= in_position == 4'd0;
      out_leading <= in_leading;
      out_answer  <= in_answer;
      out_step    <= in_step;
      out_fail    <= frame_last && (payload_part ^ sum_part) != crc_received;
    end
  end

  // Payload
  raim_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (in_beat_valid),
    .test_enable (test_enable),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    out_payload <= in_beat[PAYLOAD_BITS-1:0];
  end

endmodule
