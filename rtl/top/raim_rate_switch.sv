// ============================================================================
// raim_rate_switch.sv : rate change sequencer of one port
// ============================================================================

module raim_rate_switch (
  input  logic clk,
  input  logic rst_n,

  // Requested rate and the rate in use
  input  logic rate_written,
  input  logic rate_request,
  input  logic rate_now,

  // Port state
  input  logic link_idle,
  input  logic request_pending,

  // Controls
  output logic issue_hold,
  output logic cfg_hold_mark,
  output logic rate_set,
  output logic rate_value,
  output logic busy
);

  typedef enum logic [2:0] {
    RATE_IDLE,
    RATE_DRAIN,
    RATE_HOLD,
    RATE_SET,
    RATE_WAIT
  } rate_state_t;

  rate_state_t state;
  logic [1:0]  quiet_cycles;

  // link_idle comes from partition registers and can lag a request that was
  // just taken, so it must hold for four cycles with nothing waiting.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= RATE_IDLE;
      quiet_cycles <= '0;
      rate_value   <= 1'b0;
    end else begin
      case (state)
        RATE_IDLE: begin
          quiet_cycles <= '0;
          if (rate_written && (rate_request != rate_now)) begin
            state      <= RATE_DRAIN;
            rate_value <= rate_request;
          end
        end
        RATE_DRAIN: begin
          if (request_pending || !link_idle) begin
            quiet_cycles <= '0;
          end else if (quiet_cycles == 2'd3) begin
            state <= RATE_HOLD;
          end else begin
            quiet_cycles <= quiet_cycles + 1'b1;
          end
        end
        RATE_HOLD: begin
          state <= RATE_SET;
        end
        RATE_SET: begin
          state <= RATE_WAIT;
        end
        RATE_WAIT: begin
          if (rate_now == rate_value) begin
            state <= RATE_IDLE;
          end
        end
        default: begin
          state <= RATE_IDLE;
        end
      endcase
    end
  end

  assign issue_hold    = (state != RATE_IDLE);
  assign cfg_hold_mark = (state == RATE_HOLD) || (state == RATE_SET) || (state == RATE_WAIT);
  assign rate_set      = (state == RATE_SET);
  assign busy          = (state != RATE_IDLE);

endmodule
