// ============================================================================
// raim_port_clock_mux.sv : glitch-free memory clock select, scan bypass
// ============================================================================

module raim_port_clock_mux (
  input  logic clk_mem_fast,
  input  logic clk_mem_slow,
  input  logic clk_scan,
  input  logic scan_mode,
  input  logic select_slow,
  output logic clk_port
);

  logic select_fast;
  logic fast_request;
  logic fast_stage_n;
  logic fast_enable;
  logic slow_request;
  logic slow_stage_n;
  logic slow_enable;
  logic fast_gated;
  logic slow_gated;
  logic rate_clock;
  logic scan_mode_n;

  // Enable requests
  // A source may start only after the other one's enable has fallen.
  INVx1_ASAP7_75t_R u_select_inv (
    .A (select_slow),
    .Y (select_fast)
  );

  NOR2xp33_ASAP7_75t_R u_fast_request (
    .A (select_slow),
    .B (slow_enable),
    .Y (fast_request)
  );

  NOR2xp33_ASAP7_75t_R u_slow_request (
    .A (select_fast),
    .B (fast_enable),
    .Y (slow_request)
  );

  // Fast enable, on the falling edge of its own clock
  DFFLQNx1_ASAP7_75t_R u_fast_sync (
    .CLK (clk_mem_fast),
    .D   (fast_request),
    .QN  (fast_stage_n)
  );

  DFFLQNx1_ASAP7_75t_R u_fast_hold (
    .CLK (clk_mem_fast),
    .D   (fast_stage_n),
    .QN  (fast_enable)
  );

  // Slow enable, on the falling edge of its own clock
  DFFLQNx1_ASAP7_75t_R u_slow_sync (
    .CLK (clk_mem_slow),
    .D   (slow_request),
    .QN  (slow_stage_n)
  );

  DFFLQNx1_ASAP7_75t_R u_slow_hold (
    .CLK (clk_mem_slow),
    .D   (slow_stage_n),
    .QN  (slow_enable)
  );

  // Gates and join
  AND2x2_ASAP7_75t_R u_fast_gate (
    .A (clk_mem_fast),
    .B (fast_enable),
    .Y (fast_gated)
  );

  AND2x2_ASAP7_75t_R u_slow_gate (
    .A (clk_mem_slow),
    .B (slow_enable),
    .Y (slow_gated)
  );

  OR2x2_ASAP7_75t_R u_rate_or (
    .A (fast_gated),
    .B (slow_gated),
    .Y (rate_clock)
  );

  // Scan bypass
  INVx1_ASAP7_75t_R u_scan_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_clock_out (
    .A1 (rate_clock),
    .A2 (scan_mode_n),
    .B1 (clk_scan),
    .B2 (scan_mode),
    .Y  (clk_port)
  );

endmodule
