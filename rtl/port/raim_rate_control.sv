// ============================================================================
// raim_rate_control.sv : port rate handshake and clock select
// ============================================================================

module raim_rate_control (
  // Core side
  input  logic clk,
  input  logic core_rst_n,
  input  logic both_rst_n,
  input  logic rate_set,
  input  logic rate_value,
  output logic rate_now,

  // Link side
  input  logic clk_port,
  input  logic port_rst_n,
  input  logic port_cross_rst_n,
  output logic mem_rate,
  output logic select_slow,
  output logic select_hold
);

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic request_toggle;
  logic request_value;
  logic settled;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      request_toggle <= 1'b0;
      request_value  <= 1'b0;
    end else if (rate_set) begin
      request_toggle <= !request_toggle;
      request_value  <= rate_value;
    end
  end

  raim_sync u_now_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (settled),
    .q     (rate_now)
  );

  // Both resets held
  // A switch in progress when both resets fall has finished, and the select
  // has fallen behind it, within 11 ns at either rate. Only after HOLD_CYCLES
  // core cycles of both resets is the select held low, which at power-up gets
  // the port clock running before the select register has been reset. The
  // chain fills with ones from any start state.
  localparam int HOLD_CYCLES = raim_pkg::SELECT_HOLD_CYCLES;

  logic [HOLD_CYCLES-1:0] both_held;

  always_ff @(posedge clk) begin
    if (both_rst_n) begin
      both_held <= '0;
    end else begin
      both_held <= {both_held[HOLD_CYCLES-2:0], 1'b1};
    end
  end

  assign select_hold = both_held[HOLD_CYCLES-1];

  // ==========================================================================
  // Link side
  // ==========================================================================

  // The PHY learns the new rate from mem_rate one cycle before the select
  // moves. The select register keeps its value through a core reset.
  logic       toggle_seen;
  logic       toggle_done;
  logic [1:0] settle;
  logic       select_moving;
  logic       hold_seen;

  raim_sync u_toggle_sync (
    .clk   (clk_port),
    .rst_n (port_cross_rst_n),
    .d     (request_toggle),
    .q     (toggle_seen)
  );

  always_ff @(posedge clk_port) begin
    if (!port_cross_rst_n) begin
      toggle_done <= 1'b0;
    end else begin
      toggle_done <= toggle_seen;
    end
  end

  always_ff @(posedge clk_port) begin
    if (!port_rst_n) begin
      mem_rate <= 1'b0;
    end else if (toggle_seen != toggle_done) begin
      mem_rate <= request_value;
    end
  end

  // The select follows mem_rate, and falls in a link reset, only once the
  // previous switch has settled. The held select resets the register, which
  // by then has fallen already in every case but power-up.
  raim_sync u_hold_sync (
    .clk   (clk_port),
    .rst_n (1'b1),
    .d     (select_hold),
    .q     (hold_seen)
  );

  assign select_moving = settle[1] != select_slow;

  always_ff @(posedge clk_port) begin
    if (hold_seen) begin
      select_slow <= 1'b0;
    end else if (!select_moving) begin
      select_slow <= mem_rate && port_rst_n;
    end
  end

  // The old clock gives at most one more edge after the select moves, so
  // the second stage of settle is clocked by the new source. The stages
  // follow the select in a reset too.
  always_ff @(posedge clk_port) begin
    settle <= {settle[0], select_slow};
  end

  assign settled = settle[1];

endmodule
