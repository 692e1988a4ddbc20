// ============================================================================
// raim_clock_mux_checks.sv : port clock mux switching assertions
// ============================================================================

module raim_clock_mux_checks (
  input logic clk_mem_fast,
  input logic clk_mem_slow,
  input logic select_slow,
  input logic fast_stage_n,
  input logic fast_enable,
  input logic slow_stage_n,
  input logic slow_enable
);

  // --------------------------------------------------------------------------
  // Start of checking
  // --------------------------------------------------------------------------

  // The enable flops have no reset, so checking starts once the mux has
  // stayed on the selected source for a few edges of both clocks.
  localparam int SETTLE_EDGES = 3;

  logic settled;
  logic armed;
  int   fast_edges = 0;
  int   slow_edges = 0;

  assign settled = select_slow ? (slow_enable && !fast_enable) : (fast_enable && !slow_enable);
  assign armed   = fast_edges == SETTLE_EDGES && slow_edges == SETTLE_EDGES;

  always @(negedge clk_mem_fast) begin
    if (fast_edges < SETTLE_EDGES) fast_edges <= (settled === 1'b1) ? fast_edges + 1 : 0;
  end

  always @(negedge clk_mem_slow) begin
    if (slow_edges < SETTLE_EDGES) slow_edges <= (settled === 1'b1) ? slow_edges + 1 : 0;
  end

  // --------------------------------------------------------------------------
  // Select held through a switch
  // --------------------------------------------------------------------------

  logic select_before = 1'bx;

  always @(select_slow or posedge armed) begin
    if (armed && select_before !== 1'bx && select_slow !== select_before) begin
      switch_finished : assert (select_before ? (slow_enable && !fast_enable) : (fast_enable && !slow_enable))
        else $error("select_slow moved to %b before the switch to the %s clock had finished", select_slow,
                    select_before ? "slow" : "fast");
    end
    select_before = select_slow;
  end

  // --------------------------------------------------------------------------
  // Second stage drives the gate
  // --------------------------------------------------------------------------

  fast_second_stage : assert property (@(negedge clk_mem_fast) disable iff (!armed) fast_enable == !$past(fast_stage_n))
    else $error("fast enable does not follow its first stage by one cycle");

  slow_second_stage : assert property (@(negedge clk_mem_slow) disable iff (!armed) slow_enable == !$past(slow_stage_n))
    else $error("slow enable does not follow its first stage by one cycle");

  // --------------------------------------------------------------------------
  // One source at a time
  // --------------------------------------------------------------------------

  // Each enable moves only at a falling edge of its own clock, so sampling
  // at the falling edges of both clocks sees every state of the pair.
  one_source_fast : assert property (@(negedge clk_mem_fast) disable iff (!armed) !(fast_enable && slow_enable))
    else $error("both clock enables high");

  one_source_slow : assert property (@(negedge clk_mem_slow) disable iff (!armed) !(fast_enable && slow_enable))
    else $error("both clock enables high");

endmodule

// The enables are taken at the clock gates, so that a gate fed from the
// first stage fails the stage checks.
bind raim_port_clock_mux raim_clock_mux_checks u_clock_mux_checks (
  .clk_mem_fast (clk_mem_fast),
  .clk_mem_slow (clk_mem_slow),
  .select_slow  (select_slow),
  .fast_stage_n (fast_stage_n),
  .fast_enable  (u_fast_gate.B),
  .slow_stage_n (slow_stage_n),
  .slow_enable  (u_slow_gate.B)
);
