// ============================================================================
// decoder_tb.sv : unit testbench of the decoder and encoder
// ============================================================================

module decoder_tb;

  import raim_pkg::CW_CLEAN;
  import raim_pkg::CW_CORRECTED;
  import raim_pkg::CW_UNCORR;

  localparam int DECODER_LATENCY = raim_code_pkg::DECODER_LATENCY;
  localparam int ENCODER_LATENCY = raim_code_pkg::ENCODER_LATENCY;
  localparam int SIDE_BITS       = 12;
  localparam int NO_MARK         = 7;

  typedef logic [24:0][7:0] code_t;
  typedef logic [8:0][7:0]  syndrome_t;
  typedef logic [15:0][7:0] data_t;

  // ==========================================================================
  // Reference code model
  // ==========================================================================

  // Calls go through a class, so that the simulator builds each function
  // once instead of inlining it into every caller.
  class rs;

    // ------------------------------------------------------------------------
    // Field and code
    // ------------------------------------------------------------------------

    // Typed in from the Cardwell-RAIM interface specification, section 5.3
    localparam int FIELD_POLY = 'h11D;
    localparam int ROOTS      = 9;

    static int exp_table [0:509];
    static int log_table [0:255];
    static int generator [0:9];

    static function logic [7:0] gmul(input logic [7:0] a, input logic [7:0] b);
      if (a == 0 || b == 0) begin
        return 8'h00;
      end
      return 8'(exp_table[log_table[a] + log_table[b]]);
    endfunction

    static function logic [7:0] ginv(input logic [7:0] a);
      return 8'(exp_table[255 - log_table[a]]);
    endfunction

    static function logic [7:0] gpow(input int exponent);
      return 8'(exp_table[exponent % 255]);
    endfunction

    static function void build_field();
      int value;
      value = 1;
      for (int i = 0; i < 255; i++) begin
        exp_table[i] = value;
        log_table[value] = i;
        value = value << 1;
        if (value >= 256) begin
          value = value ^ FIELD_POLY;
        end
      end
      for (int i = 255; i < 510; i++) begin
        exp_table[i] = exp_table[i - 255];
      end

      // g(x) = (x + 1)(x + a) ... (x + a^8), low coefficient first
      generator = '{default: 0};
      generator[0] = 1;
      for (int r = 0; r < ROOTS; r++) begin
        for (int k = r + 1; k > 0; k--) begin
          generator[k] = generator[k - 1] ^ gmul(8'(generator[k]), gpow(r));
        end
        generator[0] = gmul(8'(generator[0]), gpow(r));
      end
    endfunction

    // Systematic encoding by long division of x^9 d(x) by g(x)
    static function code_t encode(input data_t data);
      code_t      code;
      logic [7:0] remainder [0:24];
      logic [7:0] factor;
      for (int j = 0; j < 25; j++) begin
        remainder[j] = (j >= 9) ? data[j - 9] : 8'h00;
      end
      for (int j = 24; j >= 9; j--) begin
        factor = remainder[j];
        for (int k = 0; k <= 9; k++) begin
          remainder[j - 9 + k] = remainder[j - 9 + k] ^ gmul(factor, 8'(generator[k]));
        end
      end
      for (int j = 0; j < 25; j++) begin
        code[j] = (j >= 9) ? data[j - 9] : remainder[j];
      end
      return code;
    endfunction

    static function syndrome_t syndromes(input code_t code);
      syndrome_t result;
      for (int i = 0; i < ROOTS; i++) begin
        result[i] = 8'h00;
        for (int j = 0; j < 25; j++) begin
          result[i] = result[i] ^ gmul(code[j], gpow(i * j));
        end
      end
      return result;
    endfunction

    // ------------------------------------------------------------------------
    // Striping
    // ------------------------------------------------------------------------

    static function int channel_of(input int position);
      if (position < 4) begin
        return position;
      end
      if (position < 9) begin
        return 4;
      end
      return (position - 9) / 4;
    endfunction

    static function int bit_of(input int position);
      if (position < 4) begin
        return 40 * position + 32;
      end
      if (position < 9) begin
        return 160 + 8 * (position - 4);
      end
      return 40 * ((position - 9) / 4) + 8 * ((position - 9) % 4);
    endfunction

    static function logic [199:0] stripe(input code_t code);
      logic [199:0] word;
      for (int j = 0; j < 25; j++) begin
        word[bit_of(j) +: 8] = code[j];
      end
      return word;
    endfunction

    // ------------------------------------------------------------------------
    // Reference decoder
    // ------------------------------------------------------------------------

    // Solves the first rows of the syndrome equations for errors at the given
    // positions by Gaussian elimination. Returns 0 when they are inconsistent.
    static function bit solve_errors(input syndrome_t syn, input int rows, input int positions [0:5], input int count, output code_t error);
      logic [7:0] matrix [0:8][0:6];
      logic [7:0] row_buffer [0:6];
      logic [7:0] pivot_inverse;
      logic [7:0] factor;
      int         row;
      int         pivot;
      error = '0;
      for (int i = 0; i < rows; i++) begin
        for (int u = 0; u < count; u++) begin
          matrix[i][u] = gpow(i * positions[u]);
        end
        matrix[i][count] = syn[i];
      end
      row = 0;
      for (int column = 0; column < count; column++) begin
        pivot = -1;
        for (int r = row; r < rows; r++) begin
          if (pivot < 0 && matrix[r][column] != 0) begin
            pivot = r;
          end
        end
        if (pivot < 0) begin
          $error("reference: singular system");
          return 0;
        end
        for (int c = 0; c <= count; c++) begin
          row_buffer[c] = matrix[pivot][c];
          matrix[pivot][c] = matrix[row][c];
          matrix[row][c] = row_buffer[c];
        end
        pivot_inverse = ginv(matrix[row][column]);
        for (int c = 0; c <= count; c++) begin
          matrix[row][c] = gmul(matrix[row][c], pivot_inverse);
        end
        for (int r = 0; r < rows; r++) begin
          if (r != row && matrix[r][column] != 0) begin
            factor = matrix[r][column];
            for (int c = 0; c <= count; c++) begin
              matrix[r][c] = matrix[r][c] ^ gmul(factor, matrix[row][c]);
            end
          end
        end
        row++;
      end
      for (int r = row; r < rows; r++) begin
        if (matrix[r][count] != 0) begin
          return 0;
        end
      end
      for (int u = 0; u < count; u++) begin
        error[positions[u]] = matrix[u][count];
      end
      return 1;
    endfunction

    // Marked channel as erasures plus at most one error anywhere else
    static function void reference_decode(input code_t received, input int mark, output data_t data, output logic [1:0] status);
      syndrome_t syn;
      code_t     error;
      code_t     corrected;
      int        positions [0:5];
      int        count;
      bit        found;
      syn = syndromes(received);
      count = 0;
      if (mark < 5) begin
        for (int j = 0; j < 25; j++) begin
          if (channel_of(j) == mark) begin
            positions[count] = j;
            count++;
          end
        end
      end
      found = (count == 0) ? (syn == '0) : solve_errors(syn, ROOTS, positions, count, error);
      if (count == 0) begin
        error = '0;
      end
      for (int p = 0; p < 25 && !found; p++) begin
        if (mark >= 5 || channel_of(p) != mark) begin
          positions[count] = p;
          found = solve_errors(syn, ROOTS, positions, count + 1, error);
        end
      end
      corrected = received ^ error;
      data = corrected[24:9];
      if (!found) begin
        status = CW_UNCORR;
      end else if (error == '0) begin
        status = CW_CLEAN;
      end else begin
        status = CW_CORRECTED;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Error patterns
    // ------------------------------------------------------------------------

    static function data_t random_data();
      data_t data;
      for (int d = 0; d < 16; d++) begin
        data[d] = 8'($urandom);
      end
      return data;
    endfunction

    // Random nonzero errors at distinct positions outside the marked channel
    static function code_t add_errors(input code_t code, input int mark, input int errors);
      logic [24:0] used;
      int          position;
      used = '0;
      while ($countones(used) < errors) begin
        position = $urandom_range(24, 0);
        if (!used[position] && (mark >= 5 || channel_of(position) != mark)) begin
          code[position] = code[position] ^ 8'($urandom_range(255, 1));
          used[position] = 1'b1;
        end
      end
      return code;
    endfunction

    // Five errors whose syndromes S0 .. S3 vanish, so that only S4 .. S8
    // show them: four values solve the first four equations for the fifth.
    static function code_t add_hidden_errors(input code_t code);
      logic [24:0] used;
      int          positions [0:5];
      int          count;
      syndrome_t   target;
      code_t       error;
      logic [7:0]  last;
      used = '0;
      count = 0;
      while (count < 5) begin
        positions[count] = $urandom_range(24, 0);
        if (!used[positions[count]]) begin
          used[positions[count]] = 1'b1;
          count++;
        end
      end
      last = 8'($urandom_range(255, 1));
      for (int i = 0; i < ROOTS; i++) begin
        target[i] = gmul(last, gpow(i * positions[4]));
      end
      if (!solve_errors(target, 4, positions, 4, error)) begin
        $error("hidden pattern has no solution");
      end
      error[positions[4]] = last;
      return code ^ error;
    endfunction

    // Errors outside the marked channel, and away from one other position,
    // whose first Forney syndromes T5 .. T(4+count) equal the target. An error
    // Y at X adds Y X^k times the product of (X + Xe) over the erased locators
    // Xe to T(5+k).
    static function code_t add_forney_errors(input code_t code, input int mark, input int avoid, input int count, input syndrome_t target);
      logic [24:0] used;
      int          positions [0:5];
      int          placed;
      code_t       weighted;
      logic [7:0]  weight;
      used = '0;
      placed = 0;
      while (placed < count) begin
        positions[placed] = $urandom_range(24, 0);
        if (!used[positions[placed]] && channel_of(positions[placed]) != mark && positions[placed] != avoid) begin
          used[positions[placed]] = 1'b1;
          placed++;
        end
      end
      if (!solve_errors(target, count, positions, count, weighted)) begin
        $error("Forney pattern has no solution");
      end
      for (int u = 0; u < count; u++) begin
        weight = 8'h01;
        for (int j = 0; j < 25; j++) begin
          if (channel_of(j) == mark) begin
            weight = gmul(weight, gpow(positions[u]) ^ gpow(j));
          end
        end
        code[positions[u]] = code[positions[u]] ^ gmul(weighted[positions[u]], ginv(weight));
      end
      return code;
    endfunction

    // Garbage in about half the symbols of a marked channel
    static function code_t erase(input code_t code, input int mark);
      for (int j = 0; j < 25; j++) begin
        if (mark < 5 && channel_of(j) == mark && $urandom_range(1, 0) == 1) begin
          code[j] = 8'($urandom);
        end
      end
      return code;
    endfunction

  endclass

  // ==========================================================================
  // Devices under test
  // ==========================================================================

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 test_enable = 1'b0;

  logic                 dec_in_valid = 1'b0;
  logic [199:0]         dec_in_word = '0;
  logic [2:0]           dec_in_mark = 3'd7;
  logic [SIDE_BITS-1:0] dec_in_side = '0;
  logic                 dec_out_valid;
  logic [127:0]         dec_out_data;
  logic [1:0]           dec_out_status;
  logic [SIDE_BITS-1:0] dec_out_side;

  logic                 enc_in_valid = 1'b0;
  logic [127:0]         enc_in_data = '0;
  logic [SIDE_BITS-1:0] enc_in_side = '0;
  logic                 enc_out_valid;
  logic [199:0]         enc_out_word;
  logic [SIDE_BITS-1:0] enc_out_side;

  raim_decoder #(
    .SIDE_BITS (SIDE_BITS)
  ) u_decoder (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (dec_in_valid),
    .in_word     (dec_in_word),
    .in_mark     (dec_in_mark),
    .in_side     (dec_in_side),
    .out_valid   (dec_out_valid),
    .out_data    (dec_out_data),
    .out_status  (dec_out_status),
    .out_side    (dec_out_side)
  );

  raim_encoder #(
    .SIDE_BITS (SIDE_BITS)
  ) u_encoder (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (enc_in_valid),
    .in_data     (enc_in_data),
    .in_side     (enc_in_side),
    .out_valid   (enc_out_valid),
    .out_word    (enc_out_word),
    .out_side    (enc_out_side)
  );

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Scoreboards
  // ==========================================================================

  typedef enum int {
    KIND_CLEAN,
    KIND_SINGLE,
    KIND_TWO,
    KIND_THREE,
    KIND_MARK_TWO,
    KIND_MARK_THREE,
    KIND_MARK_FOUR,
    KIND_RANDOM,
    KIND_HIDDEN_FIVE,
    KIND_HIDDEN_SIX,
    KIND_FORNEY_THREE,
    KIND_AIMED_AT_MARK,
    KIND_FIRST_ZERO,
    KINDS
  } kind_t;

  localparam string KIND_NAME [KINDS] = '{
    "clean word, every mark state",
    "single error sweep, every mark state",
    "two errors, no mark",
    "three errors, no mark",
    "mark plus two errors",
    "mark plus three errors",
    "mark plus four errors",
    "random word",
    "five errors hidden from S0 .. S3",
    "six errors, five hidden from S0 .. S3",
    "mark plus three errors passing T5 .. T7",
    "mark plus four errors aimed at the mark",
    "mark plus four errors with T5 zero"
  };

  // What the stimulus knows of a pattern, checked against the reference
  typedef enum int {
    CORRECTABLE,
    REJECTED,
    UNKNOWN
  } outcome_t;

  typedef struct packed {
    longint               due;
    logic [127:0]         data;
    logic [1:0]           status;
    logic [SIDE_BITS-1:0] side;
    kind_t                kind;
  } decoder_expect_t;

  typedef struct packed {
    longint               due;
    logic [199:0]         word;
    logic [SIDE_BITS-1:0] side;
  } encoder_expect_t;

  decoder_expect_t decoder_queue [$];
  encoder_expect_t encoder_queue [$];
  longint          cycle = 0;
  int              failures = 0;
  int              checked [KINDS];
  int              by_status [KINDS][3];
  int              encoded = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 10) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle++;
  end

  // Outputs are sampled at the falling edge, inputs change there too
  always @(negedge clk) begin
    if (rst_n) begin
      if (decoder_queue.size() > 0 && decoder_queue[0].due == cycle) begin
        if (!dec_out_valid) begin
          fail("decoder out_valid missing");
        end else begin
          if (dec_out_side !== decoder_queue[0].side) begin
            fail($sformatf("decoder side %h, expected %h", dec_out_side, decoder_queue[0].side));
          end
          if (dec_out_status !== decoder_queue[0].status) begin
            fail($sformatf("decoder status %0d, expected %0d (%s)", dec_out_status, decoder_queue[0].status, KIND_NAME[decoder_queue[0].kind]));
          end else if (decoder_queue[0].status != CW_UNCORR && dec_out_data !== decoder_queue[0].data) begin
            fail($sformatf("decoder data %h, expected %h (%s)", dec_out_data, decoder_queue[0].data, KIND_NAME[decoder_queue[0].kind]));
          end
          checked[decoder_queue[0].kind]++;
          by_status[decoder_queue[0].kind][decoder_queue[0].status]++;
        end
        void'(decoder_queue.pop_front());
      end else if (dec_out_valid !== 1'b0) begin
        fail("decoder out_valid without a codeword");
      end
      if (encoder_queue.size() > 0 && encoder_queue[0].due == cycle) begin
        if (!enc_out_valid) begin
          fail("encoder out_valid missing");
        end else if (enc_out_word !== encoder_queue[0].word || enc_out_side !== encoder_queue[0].side) begin
          fail($sformatf("encoder word %h, expected %h", enc_out_word, encoder_queue[0].word));
        end
        encoded++;
        void'(encoder_queue.pop_front());
      end else if (enc_out_valid !== 1'b0) begin
        fail("encoder out_valid without data");
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic idle_decoder();
    @(negedge clk);
    dec_in_valid = 1'b0;
    dec_in_word = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endtask

  // Sends one received codeword. The expected result comes from the
  // reference decoder, which must also agree with what the stimulus knows.
  task automatic send(input code_t sent, input code_t received, input int mark, input kind_t kind, input outcome_t outcome);
    data_t                data;
    logic [1:0]           status;
    logic [SIDE_BITS-1:0] side;
    rs::reference_decode(received, mark, data, status);
    if (outcome == REJECTED && status != CW_UNCORR) begin
      fail($sformatf("reference decoded a pattern it must reject (%s)", KIND_NAME[kind]));
    end
    if (outcome == CORRECTABLE && (status == CW_UNCORR || data != sent[24:9])) begin
      fail($sformatf("reference failed a correctable pattern (%s)", KIND_NAME[kind]));
    end
    while ($urandom_range(9, 0) < 2) begin
      idle_decoder();
    end
    @(negedge clk);
    side = SIDE_BITS'($urandom);
    dec_in_valid = 1'b1;
    dec_in_word = rs::stripe(received);
    dec_in_mark = 3'(mark);
    dec_in_side = side;
    decoder_queue.push_back('{due: cycle + DECODER_LATENCY, data: data, status: status, side: side, kind: kind});
  endtask

  task automatic send_encoder(input int count);
    data_t                data;
    logic [SIDE_BITS-1:0] side;
    for (int n = 0; n < count; n++) begin
      @(negedge clk);
      enc_in_valid = ($urandom_range(4, 0) != 0);
      data = rs::random_data();
      side = SIDE_BITS'($urandom);
      enc_in_data = data;
      enc_in_side = side;
      if (enc_in_valid) begin
        encoder_queue.push_back('{due: cycle + ENCODER_LATENCY, word: rs::stripe(rs::encode(data)), side: side});
      end
    end
    @(negedge clk);
    enc_in_valid = 1'b0;
  endtask

  // Reset in mid-traffic drops every word in flight, and a word sent in the
  // first cycle after the reset must come out normally.
  task automatic reset_in_traffic();
    code_t sent;
    @(negedge clk);
    rst_n = 1'b0;
    dec_in_valid = 1'b0;
    enc_in_valid = 1'b0;
    decoder_queue.delete();
    encoder_queue.delete();
    repeat (2) begin
      @(negedge clk);
      if (dec_out_valid !== 1'b0 || enc_out_valid !== 1'b0) begin
        fail("out_valid during reset");
      end
    end
    rst_n = 1'b1;
    sent = rs::encode(rs::random_data());
    dec_in_valid = 1'b1;
    dec_in_word = rs::stripe(sent);
    dec_in_mark = 3'(NO_MARK);
    dec_in_side = '1;
    decoder_queue.push_back('{due: cycle + DECODER_LATENCY, data: sent[24:9], status: CW_CLEAN, side: '1, kind: KIND_CLEAN});
  endtask

  int marks [6] = '{0, 1, 2, 3, 4, NO_MARK};

  initial begin
    code_t sent;
    code_t received;
    int    mark;
    int    seed;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    rs::build_field();
    if (DECODER_LATENCY > 8) begin
      fail("decoder latency above 8 cycles");
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Clean words with every mark state, erased symbols left intact or not
    for (int n = 0; n < 1800; n++) begin
      mark = marks[n % 6];
      sent = rs::encode(rs::random_data());
      received = (n % 12 < 6) ? sent : rs::erase(sent, mark);
      send(sent, received, mark, KIND_CLEAN, CORRECTABLE);
    end

    // Every single-symbol error position with every mark state
    for (int repeat_count = 0; repeat_count < 8; repeat_count++) begin
      for (int s = 0; s < 6; s++) begin
        for (int position = 0; position < 25; position++) begin
          mark = marks[s];
          sent = rs::encode(rs::random_data());
          received = rs::erase(sent, mark);
          received[position] = received[position] ^ 8'($urandom_range(255, 1));
          send(sent, received, mark, KIND_SINGLE, CORRECTABLE);
        end
      end
    end

    // Encoder while the decoder idles
    idle_decoder();
    send_encoder(2500);

    // Uncorrectable patterns, which must never come back clean or corrected
    for (int n = 0; n < 2000; n++) begin
      sent = rs::encode(rs::random_data());
      send(sent, rs::add_errors(sent, NO_MARK, 2), NO_MARK, KIND_TWO, REJECTED);
    end
    reset_in_traffic();
    for (int n = 0; n < 2000; n++) begin
      sent = rs::encode(rs::random_data());
      send(sent, rs::add_errors(sent, NO_MARK, 3), NO_MARK, KIND_THREE, REJECTED);
    end
    for (int n = 0; n < 2500; n++) begin
      mark = marks[n % 5];
      sent = rs::encode(rs::random_data());
      send(sent, rs::add_errors(rs::erase(sent, mark), mark, 2), mark, KIND_MARK_TWO, REJECTED);
    end
    for (int n = 0; n < 1500; n++) begin
      mark = marks[n % 5];
      sent = rs::encode(rs::random_data());
      send(sent, rs::add_errors(rs::erase(sent, mark), mark, 3), mark, KIND_MARK_THREE, REJECTED);
    end

    // Patterns that only the last five syndromes reveal
    for (int n = 0; n < 1000; n++) begin
      sent = rs::encode(rs::random_data());
      received = rs::add_hidden_errors(sent);
      send(sent, received, NO_MARK, KIND_HIDDEN_FIVE, REJECTED);
      send(sent, rs::add_errors(received, NO_MARK, 1), NO_MARK, KIND_HIDDEN_SIX, REJECTED);
    end

    // Patterns shaped against the Forney syndromes of the mark
    for (int n = 0; n < 1500; n++) begin
      syndrome_t target;
      int        position;
      logic [7:0] value;
      mark = marks[n % 5];
      sent = rs::encode(rs::random_data());
      value = 8'($urandom_range(255, 1));
      case (n % 3)
        0: begin
          do begin
            position = $urandom_range(24, 0);
          end while (rs::channel_of(position) == mark);
          for (int k = 0; k < 9; k++) begin
            target[k] = rs::gmul(value, rs::gpow(k * position));
          end
          received = rs::add_forney_errors(rs::erase(sent, mark), mark, position, 3, target);
          send(sent, received, mark, KIND_FORNEY_THREE, REJECTED);
        end
        1: begin
          do begin
            position = $urandom_range(24, 0);
          end while (rs::channel_of(position) != mark);
          for (int k = 0; k < 9; k++) begin
            target[k] = rs::gmul(value, rs::gpow(k * position));
          end
          received = rs::add_forney_errors(rs::erase(sent, mark), mark, position, 4, target);
          send(sent, received, mark, KIND_AIMED_AT_MARK, UNKNOWN);
        end
        default: begin
          target = '0;
          target[1] = value;
          received = rs::add_forney_errors(rs::erase(sent, mark), mark, -1, 4, target);
          send(sent, received, mark, KIND_FIRST_ZERO, UNKNOWN);
        end
      endcase
    end

    // Beyond the guarantee the reference decides
    for (int n = 0; n < 1000; n++) begin
      mark = marks[n % 5];
      sent = rs::encode(rs::random_data());
      received = rs::add_errors(rs::erase(sent, mark), mark, 4);
      send(sent, received, mark, KIND_MARK_FOUR, UNKNOWN);
    end
    test_enable = 1'b1;
    for (int n = 0; n < 1000; n++) begin
      mark = marks[n % 6];
      for (int j = 0; j < 25; j++) begin
        received[j] = 8'($urandom);
      end
      send(received, received, mark, KIND_RANDOM, UNKNOWN);
    end
    test_enable = 1'b0;

    // Encoder after a reset, then drain
    reset_in_traffic();
    idle_decoder();
    send_encoder(2500);
    repeat (DECODER_LATENCY + ENCODER_LATENCY + 4) idle_decoder();

    $display("decoder words checked, then by status clean, corrected and uncorrectable:");
    for (int k = 0; k < KINDS; k++) begin
      $display("  %6d  %6d %6d %6d  %s", checked[k], by_status[k][0], by_status[k][1], by_status[k][2], KIND_NAME[k]);
    end
    $display("encoder words checked: %0d", encoded);
    if (decoder_queue.size() != 0 || encoder_queue.size() != 0) begin
      fail("words still expected at the end");
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", failures);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
