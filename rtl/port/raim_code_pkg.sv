// ============================================================================
// raim_code_pkg.sv : Reed-Solomon field constants and tables
// ============================================================================

package raim_code_pkg;

  import raim_pkg::*;

  // --------------------------------------------------------------------------
  // Latencies
  // --------------------------------------------------------------------------

  localparam int DECODER_LATENCY = 5;
  localparam int ENCODER_LATENCY = 1;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int WORD_BITS        = CHANNELS * PAYLOAD_BITS;
  localparam int CHANNEL_SYMBOLS  = PAYLOAD_BITS / SYMBOL_BITS;
  localparam int DATA_PER_CHANNEL = CHANNEL_SYMBOLS - 1;
  localparam int DATA_CHANNELS    = DATA_SYMBOLS / DATA_PER_CHANNEL;
  localparam int MARK_STATES      = CHANNELS + 1;
  localparam int STATE_NONE       = CHANNELS;
  localparam int ERASURE_TERMS    = CHANNEL_SYMBOLS + 1;
  localparam int FORNEY_SYMBOLS   = CHECK_SYMBOLS - CHANNEL_SYMBOLS;
  localparam int REST_SYMBOLS     = CHECK_SYMBOLS - 2;

  typedef logic [SYMBOL_BITS-1:0] symbol_t;

  // --------------------------------------------------------------------------
  // Field arithmetic
  // --------------------------------------------------------------------------

  function automatic symbol_t gf_mul(input symbol_t a, input symbol_t b);
    symbol_t product;
    symbol_t shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < SYMBOL_BITS; i++) begin
      if (b[i]) begin
        product = product ^ shifted;
      end
      shifted = {shifted[SYMBOL_BITS-2:0], 1'b0} ^ (shifted[SYMBOL_BITS-1] ? GF_POLY[SYMBOL_BITS-1:0] : '0);
    end
    return product;
  endfunction

  // Square and multiply, so that the tables below elaborate quickly
  function automatic symbol_t gf_power(input symbol_t base, input int exponent);
    symbol_t result;
    symbol_t square;
    result = 8'h01;
    square = base;
    for (int e = exponent; e > 0; e = e / 2) begin
      if (e % 2 == 1) begin
        result = gf_mul(result, square);
      end
      square = gf_mul(square, square);
    end
    return result;
  endfunction

  function automatic symbol_t gf_pow(input int exponent);
    return gf_power(8'h02, exponent % 255);
  endfunction

  function automatic symbol_t gf_inv(input symbol_t a);
    return gf_power(a, 254);
  endfunction

  // --------------------------------------------------------------------------
  // Symbol positions
  // --------------------------------------------------------------------------

  // Position j carries the coefficient of x^j: check symbols 0 .. 8, then
  // data symbols 0 .. 15 at 9 .. 24.

  function automatic int symbol_channel(input int position);
    if (position < DATA_CHANNELS) begin
      return position;
    end
    if (position < CHECK_SYMBOLS) begin
      return CHANNELS - 1;
    end
    return (position - CHECK_SYMBOLS) / DATA_PER_CHANNEL;
  endfunction

  function automatic int symbol_offset(input int position);
    int data;
    if (position < DATA_CHANNELS) begin
      return position * PAYLOAD_BITS + DATA_PER_CHANNEL * SYMBOL_BITS;
    end
    if (position < CHECK_SYMBOLS) begin
      return (CHANNELS - 1) * PAYLOAD_BITS + (position - DATA_CHANNELS) * SYMBOL_BITS;
    end
    data = position - CHECK_SYMBOLS;
    return (data / DATA_PER_CHANNEL) * PAYLOAD_BITS + (data % DATA_PER_CHANNEL) * SYMBOL_BITS;
  endfunction

  // Position of slot 0 .. 4 of a channel, slot 4 being bits [39:32]
  function automatic int channel_position(input int channel, input int slot);
    if (channel == CHANNELS - 1) begin
      return DATA_CHANNELS + slot;
    end
    if (slot == CHANNEL_SYMBOLS - 1) begin
      return channel;
    end
    return CHECK_SYMBOLS + channel * DATA_PER_CHANNEL + slot;
  endfunction

  // --------------------------------------------------------------------------
  // Locator powers
  // --------------------------------------------------------------------------

  // X_j^i = alpha^(i j): the weight of position j in syndrome i
  typedef symbol_t [CHECK_SYMBOLS-1:0][CODE_SYMBOLS-1:0] locator_power_t;

  function automatic locator_power_t locator_power_table();
    locator_power_t table_value;
    for (int i = 0; i < CHECK_SYMBOLS; i++) begin
      for (int j = 0; j < CODE_SYMBOLS; j++) begin
        table_value[i][j] = gf_pow(i * j);
      end
    end
    return table_value;
  endfunction

  localparam locator_power_t LOCATOR_POWER = locator_power_table();

  // --------------------------------------------------------------------------
  // Erasure locators
  // --------------------------------------------------------------------------

  // Product of (1 + X x) over the five positions of a channel
  typedef symbol_t [CHANNELS-1:0][ERASURE_TERMS-1:0] locator_t;

  function automatic locator_t erasure_locator_table();
    locator_t table_value;
    symbol_t  locator;
    for (int m = 0; m < CHANNELS; m++) begin
      table_value[m] = '0;
      table_value[m][0] = 8'h01;
      for (int k = 0; k < CHANNEL_SYMBOLS; k++) begin
        locator = gf_pow(channel_position(m, k));
        for (int l = k + 1; l > 0; l--) begin
          table_value[m][l] = table_value[m][l] ^ gf_mul(table_value[m][l-1], locator);
        end
      end
    end
    return table_value;
  endfunction

  localparam locator_t ERASURE_LOCATOR = erasure_locator_table();

  // --------------------------------------------------------------------------
  // Error scale
  // --------------------------------------------------------------------------

  // With channel m erased, the first Forney syndrome of an error Y at X is
  // Y times the product of (X + Xk) over the channel, and the scale is its
  // inverse. Without a mark the scale is X^4, which lines the products up
  // with syndromes S4 .. S8.
  typedef symbol_t [MARK_STATES-1:0][CODE_SYMBOLS-1:0] scale_t;

  function automatic scale_t error_scale_table();
    scale_t  table_value;
    symbol_t product;
    for (int s = 0; s < MARK_STATES; s++) begin
      for (int p = 0; p < CODE_SYMBOLS; p++) begin
        if (s == STATE_NONE) begin
          table_value[s][p] = gf_pow(p * FORNEY_SYMBOLS);
        end else if (symbol_channel(p) == s) begin
          table_value[s][p] = '0;
        end else begin
          product = 8'h01;
          for (int k = 0; k < CHANNEL_SYMBOLS; k++) begin
            product = gf_mul(product, gf_pow(p) ^ gf_pow(channel_position(s, k)));
          end
          table_value[s][p] = gf_inv(product);
        end
      end
    end
    return table_value;
  endfunction

  localparam scale_t ERROR_SCALE = error_scale_table();

  // --------------------------------------------------------------------------
  // Erasure solver
  // --------------------------------------------------------------------------

  // Erasure value of data symbol d, with its channel marked, from the erasure
  // syndromes D0 .. D4: the coefficients of the Lagrange polynomial of its locator.
  typedef symbol_t [DATA_SYMBOLS-1:0][CHANNEL_SYMBOLS-1:0] solver_t;

  function automatic solver_t erasure_solver_table();
    solver_t                         table_value;
    symbol_t [CHANNEL_SYMBOLS-1:0]   lagrange;
    symbol_t                         node;
    symbol_t                         other;
    symbol_t                         denominator;
    int                              channel;
    int                              degree;
    for (int d = 0; d < DATA_SYMBOLS; d++) begin
      channel = d / DATA_PER_CHANNEL;
      node = gf_pow(CHECK_SYMBOLS + d);
      lagrange = '0;
      lagrange[0] = 8'h01;
      denominator = 8'h01;
      degree = 0;
      for (int k = 0; k < CHANNEL_SYMBOLS; k++) begin
        other = gf_pow(channel_position(channel, k));
        if (other != node) begin
          degree++;
          for (int l = degree; l > 0; l--) begin
            lagrange[l] = lagrange[l-1] ^ gf_mul(lagrange[l], other);
          end
          lagrange[0] = gf_mul(lagrange[0], other);
          denominator = gf_mul(denominator, node ^ other);
        end
      end
      for (int i = 0; i < CHANNEL_SYMBOLS; i++) begin
        table_value[d][i] = gf_mul(lagrange[i], gf_inv(denominator));
      end
    end
    return table_value;
  endfunction

  localparam solver_t ERASURE_SOLVER = erasure_solver_table();

  // --------------------------------------------------------------------------
  // Encoder remainders
  // --------------------------------------------------------------------------

  // Coefficients of x^n mod g(x) for n = 9 .. 24, from the generator of raim_pkg
  typedef symbol_t [DATA_SYMBOLS-1:0][CHECK_SYMBOLS-1:0] remainder_t;

  function automatic remainder_t encoder_remainder_table();
    remainder_t                    table_value;
    symbol_t [CHECK_SYMBOLS-1:0]   remainder;
    symbol_t                       feedback;
    remainder = '0;
    remainder[0] = 8'h01;
    for (int n = 0; n < CODE_SYMBOLS; n++) begin
      if (n >= CHECK_SYMBOLS) begin
        table_value[n - CHECK_SYMBOLS] = remainder;
      end
      feedback = remainder[CHECK_SYMBOLS-1];
      for (int k = CHECK_SYMBOLS - 1; k > 0; k--) begin
        remainder[k] = remainder[k-1] ^ gf_mul(feedback, GEN_COEF[k]);
      end
      remainder[0] = gf_mul(feedback, GEN_COEF[0]);
    end
    return table_value;
  endfunction

  localparam remainder_t ENCODER_REMAINDER = encoder_remainder_table();

endpackage
