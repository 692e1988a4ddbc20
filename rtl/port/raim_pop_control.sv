// ============================================================================
// raim_pop_control.sv : joins the five channel beats into codewords
// ============================================================================

module raim_pop_control
  import raim_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    test_enable,
  input  logic [2:0]                              mark,

  // Alignment buffer heads
  input  logic [CHANNELS-1:0]                     avail,
  input  logic [CHANNELS-1:0]                     near_full,
  input  logic [CHANNELS-1:0]                     backlog,
  input  logic [CHANNELS-1:0]                     head_start,
  input  logic [CHANNELS-1:0]                     head_leading,
  input  logic [CHANNELS-1:0][ANSWER_BITS-1:0]    head_answer,
  input  logic [CHANNELS-1:0]                     head_step,
  input  logic [CHANNELS-1:0][CHANNELS-1:0]       head_joins,
  input  logic [CHANNELS-1:0]                     head_fail,
  input  logic [CHANNELS-1:0][PAYLOAD_BITS-1:0]   head_payload,
  output logic [CHANNELS-1:0]                     take,

  // Popped codeword, to the decoder and the line verdict
  output logic                                    pop_valid,
  output logic [CHANNELS*PAYLOAD_BITS-1:0]        pop_word,
  output logic [2:0]                              pop_mark,
  output logic [3:0]                              pop_beat,
  output logic [CHANNELS-1:0]                     pop_fail,
  output logic                                    pop_missing,
  output logic                                    pop_late,
  output logic                                    pop_trial,

  // Failing frames and late channels, for marking and counting
  output logic [CHANNELS-1:0]                     event_fail,
  output logic [CHANNELS-1:0]                     event_late
);

  logic [3:0]          beat;
  logic [CHANNELS-1:0] aligned;
  logic [CHANNELS-1:0] probation;
  logic                late_pending;

  // ==========================================================================
  // Channel classes
  // ==========================================================================

  logic                expect_start;
  logic                mark_valid;
  logic [CHANNELS-1:0] marked;
  logic [CHANNELS-1:0] required;
  logic [CHANNELS-1:0] realign;
  logic [CHANNELS-1:0] ready;
  logic [CHANNELS-1:0] misframed;
  logic [CHANNELS-1:0] missing;
  logic [CHANNELS-1:0] starting;
  logic [CHANNELS-1:0] same_answer;
  logic [CHANNELS-1:0] framers;
  logic [CHANNELS-1:0] announced;
  logic [CHANNELS-1:0] joining;
  logic [CHANNELS-1:0] stale;
  logic [CHANNELS-1:0] awaited;

  assign expect_start = beat == 4'd0;
  assign mark_valid   = mark < 3'(CHANNELS);

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_class
    assign marked[channel]    = mark == 3'(channel);
    assign required[channel]  = aligned[channel] && !marked[channel];
    assign realign[channel]   = !aligned[channel] && !marked[channel];
    assign ready[channel]     = aligned[channel] && avail[channel] && head_start[channel] == expect_start;
    assign misframed[channel] = required[channel] && avail[channel] && head_start[channel] != expect_start;
    assign missing[channel]   = aligned[channel] && !avail[channel];
    assign starting[channel]  = realign[channel] && avail[channel] && head_start[channel] && expect_start;
    assign joining[channel]   = starting[channel] && (same_answer[channel] || announced[channel] || (head_leading[channel] && !(|ready)));
    assign stale[channel]     = starting[channel] && |ready && !same_answer[channel] && !announced[channel] && !head_leading[channel];
    assign awaited[channel]   = realign[channel] && expect_start && !joining[channel] && !(backlog[channel] && !head_start[channel]);
  end

  // A start that led the answer's leading start within the skew window is
  // named in the join mask of that answer's starts.
  assign framers = |ready ? ready : starting & head_leading;

  always_comb begin
    announced = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int other = 0; other < CHANNELS; other++) begin
        if (framers[other] && head_joins[other][channel]) begin
          announced[channel] = 1'b1;
        end
      end
    end
  end

  // Answer of each head against the ready channels
  always_comb begin
    same_answer = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int other = 0; other < CHANNELS; other++) begin
        if (ready[other] && head_answer[other] == head_answer[channel]) begin
          same_answer[channel] = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Pop decision
  // ==========================================================================

  // A missing channel is waited for until a channel that holds the beat
  // nears overflow. Then the missing channels are late, and the beat pops
  // without them. A marked channel that is still aligned is waited for in
  // the same way, so that it stays in step for the moment its mark moves,
  // and it leaves alignment instead of being late. A channel being realigned
  // is waited for at a line start, but is never late. It is not waited for
  // while it drops two or more beats of an earlier line, since its next start
  // comes after them and the wait would only fill the other buffers.
  // A channel being realigned joins a pop only with a start of the answer
  // that the ready channels pop, and frames one alone only with a start that
  // began an answer on the link. A channel more than a line late holds starts
  // of answers whose lines have already popped without it. Such a start is
  // dropped, because it would pair its beats with a later line or pop its
  // own line a second time.
  logic [CHANNELS-1:0] framing;
  logic                pressure;
  logic                fire;
  logic [CHANNELS-1:0] late_now;
  logic [CHANNELS-1:0] deliver;
  logic [CHANNELS-1:0] discard;
  logic [CHANNELS-1:0] slipped;
  logic [CHANNELS-1:0] taken;
  logic [CHANNELS-1:0] trying;

  assign framing  = (ready & ~marked) | joining;
  assign pressure = |(framing & near_full);
  assign fire     = |framing && (!(|missing) || pressure) && (!(|awaited) || pressure);
  assign late_now = misframed | (missing & ~marked & {CHANNELS{pressure}});
  assign deliver  = (ready | joining) & {CHANNELS{fire}};
  assign taken    = deliver & joining & (head_step | announced);
  assign trying   = (probation | taken) & deliver;

  // A marked channel is popped with each codeword if it has a beat. A
  // channel being realigned drops all but a line start, and holds that
  // start for the next line unless it is stale or would overflow.
  assign discard = (marked & avail & near_full)
                 | (realign & avail & (~head_start | near_full))
                 | stale;
  assign take    = deliver | (marked & avail & {CHANNELS{fire}}) | discard;

  // A marked channel falls out of step when a codeword pops without its beat
  // or its head is dropped
  assign slipped = marked & aligned & ((~ready & {CHANNELS{fire}}) | (avail & near_full & ~{CHANNELS{fire}}));

  // ==========================================================================
  // Erasure of the popped codeword
  // ==========================================================================

  // A channel taken back by a start in step, while it owed older answers, may
  // still be a line late, as the pins cannot tell. It stays on probation while
  // it is aligned: erased when no other channel is, and otherwise used, with
  // a line that then fails to decode read again.
  logic [CHANNELS-1:0] absent;
  logic [2:0]          erased;
  logic [2:0]          absent_count;
  logic [CHANNELS-1:0] trial_used;

  assign absent = ~deliver | marked;

  always_comb begin
    erased = MARK_NONE;
    for (int channel = CHANNELS - 1; channel >= 0; channel--) begin
      if (trying[channel]) begin
        erased = 3'(channel);
      end
    end
    for (int channel = CHANNELS - 1; channel >= 0; channel--) begin
      if (absent[channel]) begin
        erased = 3'(channel);
      end
    end
    if (mark_valid) begin
      erased = mark;
    end
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_trial
    assign trial_used[channel] = trying[channel] && erased != 3'(channel);
  end

  always_comb begin
    absent_count = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      absent_count = absent_count + 3'(absent[channel]);
    end
  end

  // ==========================================================================
  // State
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat         <= '0;
      aligned      <= '1;
      probation    <= '0;
      late_pending <= 1'b0;
    end else begin
      if (fire) begin
        beat <= beat + 1'b1;
      end
      aligned      <= (aligned | (deliver & joining)) & ~late_now & ~slipped;
      probation    <= (probation | taken) & ~late_now & ~slipped;
      late_pending <= (late_pending || |late_now) && !fire;
    end
  end

  // ==========================================================================
  // Pop register
  // ==========================================================================

  logic word_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_valid  <= 1'b0;
      event_fail <= '0;
      event_late <= '0;
    end else begin
      pop_valid  <= fire;
      event_fail <= take & head_fail;
      event_late <= late_now;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      pop_mark    <= erased;
      pop_beat    <= beat;
      pop_fail    <= (deliver | (marked & avail)) & head_fail;
      pop_missing <= absent_count > 3'd1;
      pop_late    <= late_pending || |late_now;
      pop_trial   <= |trial_used;
    end
  end

  raim_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (fire),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  // Channels that deliver nothing this beat enter the decoder as zeros
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_word
    always_ff @(posedge word_clk) begin
      pop_word[PAYLOAD_BITS*channel +: PAYLOAD_BITS] <= take[channel] ? head_payload[channel] : '0;
    end
  end

endmodule
