// ============================================================================
// raim_mark.sv : channel mark and CRC event pulses
// ============================================================================

module raim_mark
  import raim_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Register port
  input  logic                cfg_mark_write,
  input  logic [2:0]          cfg_mark,
  input  logic                cfg_hold_mark,

  // Failures
  input  logic                fail_request,
  input  logic [2:0]          fail_channel,
  input  logic [CHANNELS-1:0] event_fail,
  input  logic [CHANNELS-1:0] event_late,
  input  logic                wack_request,
  input  logic [2:0]          wack_channel,

  output logic [2:0]          mark,
  output logic                crc_event
);

  // ==========================================================================
  // Mark
  // ==========================================================================

  logic [2:0] first_late;

  always_comb begin
    first_late = MARK_NONE;
    for (int channel = CHANNELS - 1; channel >= 0; channel--) begin
      if (event_late[channel]) begin
        first_late = 3'(channel);
      end
    end
  end

  // Codes 5 and 6 name no channel and clear the mark like 7
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark <= MARK_NONE;
    end else if (cfg_mark_write) begin
      mark <= cfg_mark < 3'(CHANNELS) ? cfg_mark : MARK_NONE;
    end else if (mark == MARK_NONE && !cfg_hold_mark) begin
      if (fail_request) begin
        mark <= fail_channel;
      end else if (|event_late) begin
        mark <= first_late;
      end else if (wack_request) begin
        mark <= wack_channel;
      end
    end
  end

  // ==========================================================================
  // CRC events
  // ==========================================================================

  // Several frames can fail in one cycle, so failures queue up and leave
  // as one pulse a cycle. A late channel counts as one failing frame.
  logic [3:0] events_waiting;
  logic [4:0] events_total;

  always_comb begin
    events_total = {1'b0, events_waiting};
    for (int channel = 0; channel < CHANNELS; channel++) begin
      events_total = events_total + 5'(event_fail[channel]) + 5'(event_late[channel]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_waiting <= '0;
      crc_event      <= 1'b0;
    end else begin
      crc_event <= events_total != '0;
      if (events_total > 5'd16) begin
        events_waiting <= 4'd15;
      end else if (events_total != '0) begin
        events_waiting <= 4'(events_total - 1'b1);
      end
    end
  end

endmodule
