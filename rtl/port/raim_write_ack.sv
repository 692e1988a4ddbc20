// ============================================================================
// raim_write_ack.sv : write acknowledges toward the top
// ============================================================================

module raim_write_ack
  import raim_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [2:0]                mark,

  // Acknowledge crossing
  input  logic                      avail,
  input  logic [CHANNELS-1:0]       channel_ok,
  output logic                      take,

  // Write tags
  input  logic [REQ_TAG_BITS-1:0]   head_tag,
  output logic                      tag_pop,

  // Partition outputs
  output logic                      wack_valid,
  output logic [REQ_TAG_BITS-1:0]   wack_tag,
  output logic                      wack_ok,

  // Failure of an unmarked channel
  output logic                      fail_request,
  output logic [2:0]                fail_channel
);

  logic [CHANNELS-1:0] failing;
  logic [2:0]          first_failing;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    assign failing[channel] = !channel_ok[channel] && mark != 3'(channel);
  end

  always_comb begin
    first_failing = MARK_NONE;
    for (int channel = CHANNELS - 1; channel >= 0; channel--) begin
      if (failing[channel]) begin
        first_failing = 3'(channel);
      end
    end
  end

  assign take    = avail;
  assign tag_pop = avail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wack_valid   <= 1'b0;
      fail_request <= 1'b0;
    end else begin
      wack_valid   <= avail;
      fail_request <= avail && |failing;
    end
  end

  always_ff @(posedge clk) begin
    if (avail) begin
      wack_tag     <= head_tag;
      wack_ok      <= !(|failing);
      fail_channel <= first_failing;
    end
  end

endmodule
