// ============================================================================
// raim_rr_sram.sv : read-return buffer, 128 words of 128 bits
// ============================================================================

module raim_rr_sram
  import raim_pkg::*;
(
  input  logic                 clk,

  input  logic                 write,
  input  logic [6:0]           write_addr,
  input  logic [DATA_BITS-1:0] write_data,

  input  logic                 read,
  input  logic [6:0]           read_addr,
  output logic [DATA_BITS-1:0] read_data
);

  // Two register files side by side, low half in u_low
  fakeregfile_128x64 u_low (
    .wclk      (clk),
    .wen_in    (write),
    .waddr_in  (write_addr),
    .wdata_in  (write_data[63:0]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read),
    .raddr_in  (read_addr),
    .rdata_out (read_data[63:0])
  );

  fakeregfile_128x64 u_high (
    .wclk      (clk),
    .wen_in    (write),
    .waddr_in  (write_addr),
    .wdata_in  (write_data[127:64]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read),
    .raddr_in  (read_addr),
    .rdata_out (read_data[127:64])
  );

endmodule
