// ============================================================================
// kit_cells.sv : simulation models of kit cells used in RTL
// ============================================================================

// Behavioral models for the project's own simulations. The kit's models use
// primitives that Verilator does not take; sign-off brings its own models.

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enable_latch;
  always_latch begin
    if (!CLK) enable_latch = ENA | SE;
  end
  assign GCLK = CLK & enable_latch;
endmodule

module DFFLQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic CLK
);
  always_ff @(negedge CLK) QN <= ~D;
endmodule

module AND2x2_ASAP7_75t_R (
  output logic Y,
  input  logic A,
  input  logic B
);
  assign Y = A & B;
endmodule

module NAND2x2_ASAP7_75t_R (
  output logic Y,
  input  logic A,
  input  logic B
);
  assign Y = ~(A & B);
endmodule

module AO22x1_ASAP7_75t_R (
  output logic Y,
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2
);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module NOR2xp33_ASAP7_75t_R (
  output logic Y,
  input  logic A,
  input  logic B
);
  assign Y = ~(A | B);
endmodule

module INVx1_ASAP7_75t_R (
  output logic Y,
  input  logic A
);
  assign Y = ~A;
endmodule

module BUFx2_ASAP7_75t_R (
  output logic Y,
  input  logic A
);
  assign Y = A;
endmodule
