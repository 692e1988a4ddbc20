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

  INVx1_ASAP7_75t_R u_scan_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_clock_out (
    .A1 (clk_core),
    .A2 (scan_mode_n),
    .B1 (clk_scan),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
