// ============================================================================
// raim_core_clock_mux.sv : core clock or scan clock
// ============================================================================

module raim_core_clock_mux (
  input  logic clk_core,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  logic scan_mode_n;
  logic core_select_n;
  logic scan_select_n;

  // NAND2 pairs of one size keep the duty cycle of either clock
  INVx1_ASAP7_75t_R u_scan_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  NAND2x2_ASAP7_75t_R u_core_select (
    .A (clk_core),
    .B (scan_mode_n),
    .Y (core_select_n)
  );

  NAND2x2_ASAP7_75t_R u_scan_select (
    .A (clk_scan),
    .B (scan_mode),
    .Y (scan_select_n)
  );

  NAND2x2_ASAP7_75t_R u_clock_out (
    .A (core_select_n),
    .B (scan_select_n),
    .Y (clk_out)
  );

endmodule
