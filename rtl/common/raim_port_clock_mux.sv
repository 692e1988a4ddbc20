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
  logic fast_gated_n;
  logic slow_gated_n;
  logic rate_clock;
  logic rate_select_n;
  logic scan_select_n;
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

  // Gates, join and scan bypass
  // Every stage is a NAND2 of one size, in pairs that pass each edge once
  // through the pull-down and once through the pull-up of the same cell,
  // so the path keeps the source's duty cycle. The clock always enters pin A.
  NAND2x2_ASAP7_75t_R u_fast_gate (
    .A (clk_mem_fast),
    .B (fast_enable),
    .Y (fast_gated_n)
  );

  NAND2x2_ASAP7_75t_R u_slow_gate (
    .A (clk_mem_slow),
    .B (slow_enable),
    .Y (slow_gated_n)
  );

  NAND2x2_ASAP7_75t_R u_rate_or (
    .A (fast_gated_n),
    .B (slow_gated_n),
    .Y (rate_clock)
  );

  INVx1_ASAP7_75t_R u_scan_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  NAND2x2_ASAP7_75t_R u_rate_select (
    .A (rate_clock),
    .B (scan_mode_n),
    .Y (rate_select_n)
  );

  NAND2x2_ASAP7_75t_R u_scan_select (
    .A (clk_scan),
    .B (scan_mode),
    .Y (scan_select_n)
  );

  NAND2x2_ASAP7_75t_R u_clock_out (
    .A (rate_select_n),
    .B (scan_select_n),
    .Y (clk_port)
  );

endmodule
