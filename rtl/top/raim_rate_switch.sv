// ============================================================================
// raim_rate_switch.sv : rate change sequencer of one port
// ============================================================================

module raim_rate_switch (
  input  logic clk,
  input  logic rst_n,

  // Rate request from the register block, and the rate in use
  input  logic cfg_rate_write,
  input  logic cfg_rate,
  input  logic rate_now,

  // Port state
  input  logic link_up,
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

  // A request arrives as a strobe with its value and is kept until the port
  // runs at that rate. A core reset clears it, and never starts a switch.
  logic request_write;
  logic request_rate;
  logic target_valid;
  logic target;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_write <= 1'b0;
    end else begin
      request_write <= cfg_rate_write;
    end
  end

  always_ff @(posedge clk) begin
    request_rate <= cfg_rate;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_valid <= 1'b0;
      target       <= 1'b0;
    end else if (request_write) begin
      target_valid <= 1'b1;
      target       <= request_rate;
    end else if (state == RATE_WAIT && !link_up) begin
      target_valid <= 1'b0;
    end else if (state == RATE_IDLE && target_valid && target == rate_now) begin
      target_valid <= 1'b0;
    end
  end

  // link_idle comes from partition registers and can lag a request that was
  // just taken, so it must hold for four cycles with nothing waiting.
  // A link reset resets the rate request on both sides of its crossing and
  // returns the port to the fast rate, so a fall of link_up in RATE_WAIT ends
  // the switch there. The drain waits for link_up, so that only such a reset
  // can lower it after RATE_DRAIN.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= RATE_IDLE;
      quiet_cycles <= '0;
      rate_value   <= 1'b0;
    end else begin
      case (state)
        RATE_IDLE: begin
          quiet_cycles <= '0;
          if (target_valid && (target != rate_now) && !request_write) begin
            state      <= RATE_DRAIN;
            rate_value <= target;
          end
        end
        RATE_DRAIN: begin
          if (request_pending || !link_idle || !link_up) begin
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
          if (rate_now == rate_value || !link_up) begin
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
