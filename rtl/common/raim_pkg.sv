// ============================================================================
// raim_pkg.sv : widths, code constants and encodings
// ============================================================================

package raim_pkg;

  // Link format
  localparam int CHANNELS      = 5;
  localparam int PAYLOAD_BITS  = 40;
  localparam int SHARE_BITS    = 4;
  localparam int BEAT_BITS     = PAYLOAD_BITS + SHARE_BITS;
  localparam int FRAME_BEATS   = 4;
  localparam int LINE_BEATS    = 16;
  localparam int LINK_BITS     = CHANNELS * BEAT_BITS;

  // Reed-Solomon code over GF(2^8)
  localparam int SYMBOL_BITS   = 8;
  localparam int DATA_SYMBOLS  = 16;
  localparam int CHECK_SYMBOLS = 9;
  localparam int CODE_SYMBOLS  = DATA_SYMBOLS + CHECK_SYMBOLS;
  localparam int DATA_BITS     = DATA_SYMBOLS * SYMBOL_BITS;
  localparam logic [8:0] GF_POLY = 9'h11D;

  // Generator g(x) = (x + a^0)(x + a^1) ... (x + a^8), coefficients g0 .. g8 (g9 = 1)
  localparam logic [7:0] GEN_COEF [CHECK_SYMBOLS] = '{
    8'h25, 8'hC5, 8'hE8, 8'hA4, 8'hEB, 8'hF5, 8'h9E, 8'hCF, 8'hE2
  };

  // CRC-16 over the 160 payload bits of a frame
  localparam logic [15:0] CRC_POLY = 16'h1021;
  localparam logic [15:0] CRC_INIT = 16'hFFFF;

  // Addresses
  localparam int PORTS          = 4;
  localparam int HOST_ADDR_BITS = 28;
  localparam int PORT_ADDR_BITS = HOST_ADDR_BITS - 2;
  localparam int TAG_BITS       = 8;
  localparam int REQ_TAG_BITS   = 5;

  // Channel mark: 0 .. 4 a channel, 7 no mark
  localparam logic [2:0] MARK_NONE = 3'd7;

  // Codeword status
  localparam logic [1:0] CW_CLEAN     = 2'd0;
  localparam logic [1:0] CW_CORRECTED = 2'd1;
  localparam logic [1:0] CW_UNCORR    = 2'd2;

  // Line verdict from a partition
  localparam logic [1:0] LINE_GOOD      = 2'd0;
  localparam logic [1:0] LINE_CORRECTED = 2'd1;
  localparam logic [1:0] LINE_UNCORR    = 2'd2;
  localparam logic [1:0] LINE_RETRY     = 2'd3;

  // Host read-return status
  localparam logic [1:0] RD_GOOD      = 2'd0;
  localparam logic [1:0] RD_CORRECTED = 2'd1;
  localparam logic [1:0] RD_UNCORR    = 2'd2;

  // Link timing of the far end, in port-clock cycles
  localparam int LINK_RESPONSE_MAX = 192;
  localparam int LINK_QUIET_CYCLES = 256;

  // Answer number of a line start, counted modulo 16 on the link side. A
  // channel's lag stays below 16, so a start is never an even 16 answers
  // away from the line it is compared with.
  localparam int ANSWER_BITS = 4;

  // Core cycles of both resets after which the rate select is held at the
  // fast clock
  localparam int SELECT_HOLD_CYCLES = 16;

endpackage
