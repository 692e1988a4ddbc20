// ============================================================================
// raim_crc_step.sv : CRC-16 over one 40-bit payload
// ============================================================================

module raim_crc_step
  import raim_pkg::*;
(
  input  logic [15:0]             crc_in,
  input  logic [PAYLOAD_BITS-1:0] payload,
  output logic [15:0]             crc_out
);

  localparam int INPUT_BITS = 16 + PAYLOAD_BITS;

  typedef logic [15:0][INPUT_BITS-1:0] matrix_t;

  // Serial CRC, most significant payload bit first
  function automatic logic [15:0] serial(input logic [INPUT_BITS-1:0] state_and_payload);
    logic [15:0] value;
    value = state_and_payload[INPUT_BITS-1:PAYLOAD_BITS];
    for (int bit_index = PAYLOAD_BITS - 1; bit_index >= 0; bit_index--) begin
      if (value[15] ^ state_and_payload[bit_index]) begin
        value = {value[14:0], 1'b0} ^ CRC_POLY;
      end else begin
        value = {value[14:0], 1'b0};
      end
    end
    return value;
  endfunction

  // Each output bit is the parity of the input bits that reach it
  function automatic matrix_t crc_matrix();
    matrix_t     matrix;
    logic [15:0] column;
    for (int input_bit = 0; input_bit < INPUT_BITS; input_bit++) begin
      column = serial(INPUT_BITS'(1) << input_bit);
      for (int output_bit = 0; output_bit < 16; output_bit++) begin
        matrix[output_bit][input_bit] = column[output_bit];
      end
    end
    return matrix;
  endfunction

  localparam matrix_t MATRIX = crc_matrix();

  always_comb begin
    for (int output_bit = 0; output_bit < 16; output_bit++) begin
      crc_out[output_bit] = ^(MATRIX[output_bit] & {crc_in, payload});
    end
  end

endmodule
