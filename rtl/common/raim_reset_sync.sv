// ============================================================================
// raim_reset_sync.sv : reset synchronizer with scan bypass
// ============================================================================

module raim_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;
  logic scan_mode_n;

  // Asynchronous assertion: no ASAP7 scan flop has an asynchronous reset,
  // so these two flops stay off the scan chains and scan_mode bypasses them.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The bypass is built from named cells, because synthesis otherwise merges
  // the raw reset into the output term and lets it reach the logic directly.
  INVx1_ASAP7_75t_R u_scan_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_reset_out (
    .A1 (rst_in_n),
    .A2 (scan_mode),
    .B1 (stage2),
    .B2 (scan_mode_n),
    .Y  (rst_out_n)
  );

endmodule
