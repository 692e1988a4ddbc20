// ============================================================================
// raim_ref_pkg.sv : reference model of code, link and ordering
// ============================================================================

package raim_ref_pkg;

  // --------------------------------------------------------------------------
  // Formats
  // --------------------------------------------------------------------------

  localparam int CHANNELS      = 5;
  localparam int PAYLOAD_BITS  = 40;
  localparam int BEAT_BITS     = 44;
  localparam int LINE_BEATS    = 16;
  localparam int FRAME_BEATS   = 4;
  localparam int DATA_SYMBOLS  = 16;
  localparam int CHECK_SYMBOLS = 9;
  localparam int CODE_SYMBOLS  = 25;
  localparam int DATA_BITS     = 128;
  localparam int NO_MARK       = 7;

  localparam logic [8:0]  PRIMITIVE = 9'h11D;
  localparam logic [15:0] CRC_POLY  = 16'h1021;
  localparam logic [15:0] CRC_INIT  = 16'hFFFF;

  localparam logic [1:0] STATUS_GOOD      = 2'd0;
  localparam logic [1:0] STATUS_CORRECTED = 2'd1;
  localparam logic [1:0] STATUS_UNCORR    = 2'd2;

  // Status sets: bit 0 good, bit 1 corrected, bit 2 uncorrectable
  localparam logic [2:0] ALLOW_GOOD      = 3'b001;
  localparam logic [2:0] ALLOW_CORRECTED = 3'b010;
  localparam logic [2:0] ALLOW_UNCORR    = 3'b100;
  localparam logic [2:0] ALLOW_ANY       = 3'b111;

  typedef logic [7:0]                                          symbol_t;
  typedef symbol_t                                             codeword_t [CODE_SYMBOLS];
  typedef logic [DATA_BITS-1:0]                                beat_t;
  typedef logic [LINE_BEATS-1:0][DATA_BITS-1:0]                line_t;
  typedef logic [LINE_BEATS-1:0][15:0]                         enables_t;
  typedef logic [PAYLOAD_BITS-1:0]                             payload_t;
  typedef logic [CHANNELS-1:0][LINE_BEATS-1:0][PAYLOAD_BITS-1:0] link_line_t;

  typedef struct {
    int      beat;
    int      position;
    symbol_t flip;
  } symbol_error_t;

  typedef struct {
    logic [1:0] status;
    beat_t      data;
    int         outside;
    bit         erasure_changed;
  } decode_t;

  typedef class raim_attempt;
  typedef class raim_line;

  // Code, CRC and read outcome as static methods, so that every caller
  // shares one copy of them.
  class raim_code;

    // --------------------------------------------------------------------------
    // GF(2^8)
    // --------------------------------------------------------------------------

    static symbol_t exp_table [512];
    static int      log_table [256];
    static symbol_t generator [CHECK_SYMBOLS + 1];
    static bit      tables_ready = 1'b0;

    static function void build_tables();
      logic [8:0] value;
      symbol_t    next [CHECK_SYMBOLS + 1];

      if (tables_ready) return;
      value = 9'd1;
      for (int i = 0; i < 255; i++) begin
        exp_table[i]       = value[7:0];
        exp_table[i + 255] = value[7:0];
        log_table[value[7:0]] = i;
        value = value << 1;
        if (value[8]) value = value ^ PRIMITIVE;
      end
      exp_table[510] = exp_table[0];
      exp_table[511] = exp_table[1];
      log_table[0]   = -1;
      tables_ready   = 1'b1;

      // g(x) = (x + 1)(x + a) ... (x + a^8)
      for (int k = 0; k <= CHECK_SYMBOLS; k++) generator[k] = 8'h00;
      generator[0] = 8'h01;
      for (int root = 0; root < CHECK_SYMBOLS; root++) begin
        for (int k = 0; k <= CHECK_SYMBOLS; k++) next[k] = 8'h00;
        for (int k = 0; k < CHECK_SYMBOLS; k++) begin
          next[k + 1] = next[k + 1] ^ generator[k];
          next[k]     = next[k] ^ gf_mul(generator[k], exp_table[root]);
        end
        for (int k = 0; k <= CHECK_SYMBOLS; k++) generator[k] = next[k];
      end
    endfunction

    static function symbol_t gf_mul(symbol_t a, symbol_t b);
      if (a == 0 || b == 0) return 8'h00;
      return exp_table[log_table[a] + log_table[b]];
    endfunction

    static function symbol_t gf_inv(symbol_t a);
      return exp_table[255 - log_table[a]];
    endfunction

    static function symbol_t alpha_power(int exponent);
      return exp_table[exponent % 255];
    endfunction

    // --------------------------------------------------------------------------
    // Striping
    // --------------------------------------------------------------------------

    // Codeword position of slot s (bits [8s+7:8s]) of channel c
    static function int position_of(int channel, int slot);
      if (channel == 4) return 4 + slot;
      if (slot == 4) return channel;
      return CHECK_SYMBOLS + 4 * channel + slot;
    endfunction

    static function int channel_of(int position);
      if (position >= CHECK_SYMBOLS) return (position - CHECK_SYMBOLS) / 4;
      if (position < 4) return position;
      return 4;
    endfunction

    static function void payloads_of(input codeword_t word, output payload_t payload [CHANNELS]);
      for (int c = 0; c < CHANNELS; c++) begin
        for (int s = 0; s < 5; s++) payload[c][8*s +: 8] = word[position_of(c, s)];
      end
    endfunction

    static function void codeword_of(input payload_t payload [CHANNELS], output codeword_t word);
      for (int c = 0; c < CHANNELS; c++) begin
        for (int s = 0; s < 5; s++) word[position_of(c, s)] = payload[c][8*s +: 8];
      end
    endfunction

    // --------------------------------------------------------------------------
    // Reed-Solomon encoder
    // --------------------------------------------------------------------------

    static function void encode(input beat_t data, output codeword_t word);
      symbol_t remainder [CHECK_SYMBOLS];
      symbol_t feedback;

      build_tables();
      for (int k = 0; k < CHECK_SYMBOLS; k++) remainder[k] = 8'h00;
      for (int d = DATA_SYMBOLS - 1; d >= 0; d--) begin
        feedback = data[8*d +: 8] ^ remainder[CHECK_SYMBOLS-1];
        for (int k = CHECK_SYMBOLS - 1; k > 0; k--) begin
          remainder[k] = remainder[k-1] ^ gf_mul(feedback, generator[k]);
        end
        remainder[0] = gf_mul(feedback, generator[0]);
      end
      for (int k = 0; k < CHECK_SYMBOLS; k++) word[k] = remainder[k];
      for (int d = 0; d < DATA_SYMBOLS; d++) word[CHECK_SYMBOLS + d] = data[8*d +: 8];
    endfunction

    static function beat_t data_of(codeword_t word);
      beat_t data;
      for (int d = 0; d < DATA_SYMBOLS; d++) data[8*d +: 8] = word[CHECK_SYMBOLS + d];
      return data;
    endfunction

    static function void syndromes_of(input codeword_t word, output symbol_t syndrome [CHECK_SYMBOLS]);
      build_tables();
      for (int i = 0; i < CHECK_SYMBOLS; i++) begin
        syndrome[i] = 8'h00;
        for (int k = 0; k < CODE_SYMBOLS; k++) begin
          syndrome[i] = syndrome[i] ^ gf_mul(word[k], alpha_power(i * k));
        end
      end
    endfunction

    // --------------------------------------------------------------------------
    // Reed-Solomon decoder
    // --------------------------------------------------------------------------

    // Solves for error values at the given positions and reports whether all
    // nine syndromes agree with them.
    static function bit solve_errors(input symbol_t syndrome [CHECK_SYMBOLS], input int positions [$],
                                        output symbol_t values [$]);
      symbol_t matrix [CHECK_SYMBOLS][7];
      int      unknowns;
      int      row;
      int      pivot;
      symbol_t scale;
      symbol_t factor;
      symbol_t swap;

      unknowns = positions.size();
      values = {};
      for (int i = 0; i < CHECK_SYMBOLS; i++) begin
        for (int u = 0; u < unknowns; u++) matrix[i][u] = alpha_power(i * positions[u]);
        matrix[i][unknowns] = syndrome[i];
      end

      // Gaussian elimination
      row = 0;
      for (int u = 0; u < unknowns; u++) begin
        pivot = -1;
        for (int i = row; i < CHECK_SYMBOLS; i++) begin
          if (pivot < 0 && matrix[i][u] != 0) pivot = i;
        end
        if (pivot < 0) return 1'b0;
        for (int v = 0; v <= unknowns; v++) begin
          swap = matrix[row][v];
          matrix[row][v] = matrix[pivot][v];
          matrix[pivot][v] = swap;
        end
        scale = gf_inv(matrix[row][u]);
        for (int v = 0; v <= unknowns; v++) matrix[row][v] = gf_mul(matrix[row][v], scale);
        for (int i = 0; i < CHECK_SYMBOLS; i++) begin
          if (i != row && matrix[i][u] != 0) begin
            factor = matrix[i][u];
            for (int v = 0; v <= unknowns; v++) matrix[i][v] = matrix[i][v] ^ gf_mul(factor, matrix[row][v]);
          end
        end
        row++;
      end

      // Consistency of the remaining equations
      for (int i = row; i < CHECK_SYMBOLS; i++) begin
        if (matrix[i][unknowns] != 0) return 1'b0;
      end
      for (int u = 0; u < unknowns; u++) values.push_back(matrix[u][unknowns]);
      return 1'b1;
    endfunction

    // Corrects the five symbols of the marked channel plus one more symbol;
    // anything else is uncorrectable.
    static function decode_t decode(codeword_t received, int mark);
      decode_t   result;
      symbol_t   syndrome [CHECK_SYMBOLS];
      int        erased [$];
      int        trial [$];
      symbol_t   values [$];
      codeword_t fixed;
      bit        zero;
      bit        found;

      build_tables();
      result.status = STATUS_UNCORR;
      result.data = data_of(received);
      result.outside = 0;
      result.erasure_changed = 1'b0;

      syndromes_of(received, syndrome);
      zero = 1'b1;
      for (int i = 0; i < CHECK_SYMBOLS; i++) begin
        if (syndrome[i] != 0) zero = 1'b0;
      end
      if (zero) begin
        result.status = STATUS_GOOD;
        return result;
      end

      erased = {};
      if (mark >= 0 && mark < CHANNELS) begin
        for (int s = 0; s < 5; s++) erased.push_back(position_of(mark, s));
      end

      // Erasures alone, then erasures plus each other position
      found = 1'b0;
      if (erased.size() > 0 && solve_errors(syndrome, erased, values)) begin
        found = 1'b1;
        trial = erased;
      end
      for (int j = 0; j < CODE_SYMBOLS && !found; j++) begin
        if (!(j inside {erased})) begin
          trial = erased;
          trial.push_back(j);
          if (solve_errors(syndrome, trial, values) && values[values.size()-1] != 0) begin
            found = 1'b1;
            result.outside = 1;
          end
        end
      end
      if (!found) return result;

      fixed = received;
      for (int u = 0; u < trial.size(); u++) begin
        fixed[trial[u]] = fixed[trial[u]] ^ values[u];
        if (u < erased.size() && values[u] != 0) result.erasure_changed = 1'b1;
      end
      result.status = STATUS_CORRECTED;
      result.data = data_of(fixed);
      return result;
    endfunction

    // --------------------------------------------------------------------------
    // Frame CRC
    // --------------------------------------------------------------------------

    static function logic [15:0] frame_crc(payload_t beat0, payload_t beat1, payload_t beat2, payload_t beat3);
      logic [15:0]    crc;
      logic [159:0]   bits;
      logic           feedback;

      bits = {beat0, beat1, beat2, beat3};
      crc = CRC_INIT;
      for (int i = 159; i >= 0; i--) begin
        feedback = crc[15] ^ bits[i];
        crc = {crc[14:0], 1'b0};
        if (feedback) crc = crc ^ CRC_POLY;
      end
      return crc;
    endfunction

    static function logic [3:0] crc_share(logic [15:0] crc, int beat_in_frame);
      return crc[15 - 4*beat_in_frame -: 4];
    endfunction

    // Adds the CRC shares to one channel's 16 payloads
    static function void link_beats(input logic [LINE_BEATS-1:0][PAYLOAD_BITS-1:0] payload,
                                       output logic [BEAT_BITS-1:0] beat [LINE_BEATS]);
      logic [15:0] crc;
      for (int f = 0; f < LINE_BEATS / FRAME_BEATS; f++) begin
        crc = frame_crc(payload[4*f], payload[4*f+1], payload[4*f+2], payload[4*f+3]);
        for (int k = 0; k < FRAME_BEATS; k++) begin
          beat[4*f+k] = {crc_share(crc, k), payload[4*f+k]};
        end
      end
    endfunction

    // Checks one received frame of four beats
    static function bit frame_passes(logic [BEAT_BITS-1:0] beat0, logic [BEAT_BITS-1:0] beat1,
                                        logic [BEAT_BITS-1:0] beat2, logic [BEAT_BITS-1:0] beat3);
      logic [15:0] crc;
      crc = frame_crc(beat0[39:0], beat1[39:0], beat2[39:0], beat3[39:0]);
      return {beat0[43:40], beat1[43:40], beat2[43:40], beat3[43:40]} == crc;
    endfunction

    // --------------------------------------------------------------------------
    // Lines
    // --------------------------------------------------------------------------

    static function link_line_t encode_line(line_t data);
      link_line_t link;
      codeword_t  word;
      payload_t   payload [CHANNELS];
      for (int k = 0; k < LINE_BEATS; k++) begin
        encode(data[k], word);
        payloads_of(word, payload);
        for (int c = 0; c < CHANNELS; c++) link[c][k] = payload[c];
      end
      return link;
    endfunction

    static function void codeword_at(input link_line_t link, input int beat, output codeword_t word);
      payload_t payload [CHANNELS];
      for (int c = 0; c < CHANNELS; c++) payload[c] = link[c][beat];
      codeword_of(payload, word);
    endfunction

    // Decodes a stored line; status is the worst of its codewords
    static function logic [1:0] decode_line(input link_line_t link, input int mark, output line_t data);
      codeword_t  word;
      decode_t    result;
      logic [1:0] status;
      status = STATUS_GOOD;
      for (int k = 0; k < LINE_BEATS; k++) begin
        codeword_at(link, k, word);
        result = decode(word, mark);
        data[k] = result.data;
        if (result.status == STATUS_UNCORR) status = STATUS_UNCORR;
        else if (result.status == STATUS_CORRECTED && status == STATUS_GOOD) status = STATUS_CORRECTED;
      end
      return status;
    endfunction

    // Line content of a host line address that was never written
    static function line_t initial_line(int host_address);
      line_t       line;
      logic [31:0] state;
      state = 32'h9E37_79B9 ^ (host_address * 32'h85EB_CA6B);
      for (int w = 0; w < LINE_BEATS * 4; w++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        line[w / 4][32*(w % 4) +: 32] = state;
      end
      return line;
    endfunction

    static function line_t merge_line(line_t old, line_t data, enables_t enables);
      line_t merged;
      merged = old;
      for (int k = 0; k < LINE_BEATS; k++) begin
        for (int b = 0; b < 16; b++) begin
          if (enables[k][b]) merged[k][8*b +: 8] = data[k][8*b +: 8];
        end
      end
      return merged;
    endfunction

    // --------------------------------------------------------------------------
    // Read outcome
    // --------------------------------------------------------------------------

    // Status set of one codeword under one mark. An erased channel may be
    // reported good or corrected; a symbol fixed outside it is corrected.
    static function logic [2:0] codeword_outcome(input codeword_t received, input beat_t expected,
                                                    input int mark, output bit wrong_data);
      decode_t result;
      wrong_data = 1'b0;
      result = decode(received, mark);
      if (result.status == STATUS_UNCORR) return ALLOW_UNCORR;
      if (result.data != expected) wrong_data = 1'b1;
      if (result.outside != 0) return ALLOW_CORRECTED;
      if (mark < CHANNELS) return ALLOW_GOOD | ALLOW_CORRECTED;
      return (result.status == STATUS_GOOD) ? ALLOW_GOOD : ALLOW_CORRECTED;
    endfunction

    // Status set of the final answer to a read under one mark
    static function logic [2:0] answer_outcome(raim_line line, raim_attempt attempt, logic [CHANNELS-1:0] absent,
                                                  int mark, bit stored_errors, output bit wrong_data);
      codeword_t  word;
      logic [2:0] allowed;
      logic [2:0] cw;
      bit         touched;
      bit         wrong;

      wrong_data = 1'b0;
      allowed = ALLOW_GOOD;
      if (mark < CHANNELS) allowed = ALLOW_GOOD | ALLOW_CORRECTED;
      for (int k = 0; k < LINE_BEATS; k++) begin
        encode(line.value[k], word);
        touched = (mark < CHANNELS) && absent[mark];
        if (stored_errors) begin
          foreach (line.stored[i]) begin
            if (line.stored[i].beat == k) begin
              word[line.stored[i].position] = word[line.stored[i].position] ^ line.stored[i].flip;
              touched = 1'b1;
            end
          end
        end
        if (attempt != null) begin
          foreach (attempt.errors[i]) begin
            if (attempt.errors[i].beat == k) begin
              word[attempt.errors[i].position] = word[attempt.errors[i].position] ^ attempt.errors[i].flip;
              touched = 1'b1;
            end
          end
        end
        if (touched) begin
          if (mark < CHANNELS && absent[mark]) begin
            for (int s = 0; s < 5; s++) word[position_of(mark, s)] = 8'h00;
          end
          cw = codeword_outcome(word, line.value[k], mark, wrong);
          if (wrong) wrong_data = 1'b1;
          if (cw == ALLOW_UNCORR) return ALLOW_UNCORR;
          if (cw == ALLOW_CORRECTED) allowed = ALLOW_CORRECTED;
        end
      end
      return allowed;
    endfunction

    // Status set of a read, following its retries under every mark that may
    // be in use. marks has bit c for channel c and bit 5 for no mark;
    // new_marks returns the channels that the block may mark on the way.
    static function logic [2:0] predict_read(input raim_line line, input raim_attempt attempts [$],
                                                input logic [CHANNELS-1:0] dead, input logic [CHANNELS-1:0] late,
                                                input logic [5:0] marks, input int retry_limit, input bit hold_mark,
                                                output logic [CHANNELS-1:0] new_marks, output bit wrong_data);
      logic [2:0]          allowed;
      logic [2:0]          outcome;
      logic [CHANNELS-1:0] failing;
      logic [CHANNELS-1:0] unmarked;
      raim_attempt         attempt;
      int                  mark;
      int                  tries;
      bit                  valid;
      bit                  done;
      bit                  wrong;

      allowed = 3'b000;
      new_marks = '0;
      wrong_data = 1'b0;
      if (line.unknown) return ALLOW_ANY;
      if (line.poison) return ALLOW_UNCORR;

      for (int start = 0; start <= CHANNELS; start++) begin
        if (marks[start]) begin
          // pick is the channel marked at the first failure when none is set
          for (int pick = 0; pick <= CHANNELS; pick++) begin
            mark = (start == CHANNELS) ? NO_MARK : start;
            tries = 0;
            valid = 1'b1;
            done = 1'b0;
            outcome = 3'b000;
            while (!done) begin
              attempt = (tries < attempts.size()) ? attempts[tries] : null;
              failing = dead | late;
              if (attempt != null) failing = failing | attempt.crc_fail;
              unmarked = failing;
              if (mark < CHANNELS) unmarked[mark] = 1'b0;
              if (unmarked != 0) begin
                if (mark == NO_MARK && !hold_mark) begin
                  if (pick == CHANNELS || !unmarked[pick]) begin
                    valid = 1'b0;
                    done = 1'b1;
                  end else begin
                    mark = pick;
                    new_marks[pick] = 1'b1;
                  end
                end
                if (!done && tries >= retry_limit) begin
                  outcome = ALLOW_UNCORR;
                  done = 1'b1;
                end
                tries++;
              end else begin
                outcome = answer_outcome(line, attempt, dead | late, mark, !line.scrub_may_fix, wrong);
                if (wrong) wrong_data = 1'b1;
                if (line.scrub_may_fix) begin
                  outcome = outcome | answer_outcome(line, attempt, dead | late, mark, 1'b1, wrong);
                  if (wrong) wrong_data = 1'b1;
                end
                done = 1'b1;
              end
            end
            if (valid && (pick == CHANNELS || mark == pick)) allowed = allowed | outcome;
          end
        end
      end
      return allowed;
    endfunction

  endclass

  // --------------------------------------------------------------------------
  // Far-end answers
  // --------------------------------------------------------------------------

  // Faults of one read answer: frames that fail CRC, and symbol errors that
  // the far end sends under a good CRC.
  class raim_attempt;
    logic [CHANNELS-1:0] crc_fail;
    int                  crc_frame;
    symbol_error_t       errors [$];

    function new(logic [CHANNELS-1:0] crc_fail = '0, int crc_frame = 0);
      this.crc_fail = crc_fail;
      this.crc_frame = crc_frame;
      this.errors = {};
    endfunction

    function void add_error(int beat, int position, symbol_t flip);
      symbol_error_t error;
      error.beat = beat;
      error.position = position;
      error.flip = flip;
      errors.push_back(error);
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Host lines and ordering
  // --------------------------------------------------------------------------

  // One host line as the ordering rules define it: the latest write accepted
  // before a read is what the read returns.
  class raim_line;
    line_t         value;
    bit            poison;
    bit            unknown;
    bit            scrub_may_fix;
    symbol_error_t stored [$];
    line_t         history [$];

    function new(line_t value);
      this.value = value;
      this.poison = 1'b0;
      this.unknown = 1'b0;
      this.scrub_may_fix = 1'b0;
      this.stored = {};
      this.history = {value};
    endfunction

    function raim_line copy();
      raim_line twin;
      twin = new(value);
      twin.poison = poison;
      twin.unknown = unknown;
      twin.scrub_may_fix = scrub_may_fix;
      twin.stored = stored;
      return twin;
    endfunction
  endclass

  class raim_line_store;
    raim_line lines [int];

    function raim_line get(int host_address);
      if (!lines.exists(host_address)) lines[host_address] = new(raim_code::initial_line(host_address));
      return lines[host_address];
    endfunction

    function void remember(raim_line line);
      line.history.push_back(line.value);
      if (line.history.size() > 32) void'(line.history.pop_front());
    endfunction

    function void full_write(int host_address, line_t data);
      raim_line line;
      line = get(host_address);
      line.value = data;
      line.poison = 1'b0;
      line.unknown = 1'b0;
      line.scrub_may_fix = 1'b0;
      line.stored = {};
      remember(line);
    endfunction

    // A partial write over an uncorrectable line leaves it poisoned
    function void partial_write(int host_address, line_t data, enables_t enables, bit old_uncorrectable);
      raim_line line;
      line = get(host_address);
      if (line.unknown) begin
        line.value = raim_code::merge_line(line.value, data, enables);
      end else if (old_uncorrectable || line.poison) begin
        line.poison = 1'b1;
      end else begin
        line.value = raim_code::merge_line(line.value, data, enables);
      end
      line.scrub_may_fix = 1'b0;
      line.stored = {};
      remember(line);
    endfunction

    function bit in_history(int host_address, line_t value);
      raim_line line;
      line = get(host_address);
      foreach (line.history[i]) begin
        if (line.history[i] == value) return 1'b1;
      end
      return 1'b0;
    endfunction
  endclass

endpackage
