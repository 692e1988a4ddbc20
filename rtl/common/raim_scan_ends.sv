// ============================================================================
// raim_scan_ends.sv : chain ends held low outside scan mode
// ============================================================================

module raim_scan_ends #(
  parameter int CHAINS = 8
) (
  input  logic              scan_mode,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] chain_in,
  input  logic [CHAINS-1:0] chain_out,
  output logic [CHAINS-1:0] scan_out
);

  // The chains are stitched after placement, from chain_in to chain_out.
  // Both ends stay constant while scan_mode is low, so that no functional
  // path runs between a scan pin and a flop.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain

    (* dont_touch = "true" *)
    AND2x2_ASAP7_75t_R u_in_gate (
      .A (scan_in[chain]),
      .B (scan_mode),
      .Y (chain_in[chain])
    );

    (* dont_touch = "true" *)
    AND2x2_ASAP7_75t_R u_out_gate (
      .A (chain_out[chain]),
      .B (scan_mode),
      .Y (scan_out[chain])
    );

  end

endmodule
