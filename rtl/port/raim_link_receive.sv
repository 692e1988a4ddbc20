// ============================================================================
// raim_link_receive.sv : receive pins, line framing and answer tracking
// ============================================================================

module raim_link_receive
  import raim_pkg::*;
#(
  parameter int SKEW_WINDOW = 0
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // Link pins
  input  logic [LINK_BITS-1:0]         mem_rx_data,
  input  logic [CHANNELS-1:0]          mem_rx_valid,
  input  logic [CHANNELS-1:0]          mem_rx_start,
  input  logic                         mem_wack_valid,
  input  logic [CHANNELS-1:0]          mem_wack_ok,

  // Drop decisions from the link state
  input  logic                         drop_all,
  input  logic                         drop_new_line,
  input  logic                         reads_idle,

  // Beats at the pins and beats of lines kept, to the CRC checks
  output logic [CHANNELS-1:0]          beat_seen,
  output logic [CHANNELS-1:0]          beat_valid,
  output logic [CHANNELS-1:0]          beat_leading,
  output logic [CHANNELS-1:0][ANSWER_BITS-1:0] beat_answer,
  output logic [CHANNELS-1:0]          beat_step,
  output logic [CHANNELS-1:0][CHANNELS-1:0] beat_joins,
  output logic [CHANNELS-1:0][3:0]     beat_position,
  output logic [CHANNELS-1:0][BEAT_BITS-1:0] beat_data,

  // Answers
  output logic                         answer_start,
  output logic                         flushing_line,
  output logic                         wack_valid,
  output logic [CHANNELS-1:0]          wack_ok
);

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  logic [LINK_BITS-1:0] rx_data;
  logic [CHANNELS-1:0]  rx_valid;
  logic [CHANNELS-1:0]  rx_start;

  always_ff @(posedge clk) begin
    rx_data <= mem_rx_data;
    wack_ok <= mem_wack_ok;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid   <= '0;
      rx_start   <= '0;
      wack_valid <= 1'b0;
    end else begin
      rx_valid   <= mem_rx_valid;
      rx_start   <= mem_rx_start;
      wack_valid <= mem_wack_valid;
    end
  end

  // ==========================================================================
  // Answers
  // ==========================================================================

  // Each channel keeps its lag, the number of answers whose line it has not
  // started yet. A line start on a channel that owes nothing begins a new
  // answer, and a start on a channel that owes answers belongs to the oldest
  // of them. A dead, misframed or late channel therefore never opens an
  // answer of its own, even when it is more than a line behind. A lag holds
  // up to 15, above the 12 answers that can begin within the response limit.
  // A start on a channel that owes nothing, while no read is open, answers no
  // read. It begins no answer, so no other channel comes to owe one, and its
  // line is dropped.
  localparam int LAG_BITS    = 4;
  localparam int IDLE_BITS   = $clog2(LINK_RESPONSE_MAX + 1);
  localparam int WINDOW_BITS = $clog2(SKEW_WINDOW + 2);

  logic [CHANNELS-1:0]               line_start;
  logic [CHANNELS-1:0]               owing;
  logic [CHANNELS-1:0]               leading;
  logic [CHANNELS-1:0]               stray_start;
  logic [CHANNELS-1:0]               start_dropped;
  logic [CHANNELS-1:0][LAG_BITS-1:0] lag;
  logic [CHANNELS-1:0][LAG_BITS-1:0] lag_next;
  logic [CHANNELS-1:0][LAG_BITS-1:0] lag_kept;
  logic [CHANNELS-1:0]               paid;
  logic [CHANNELS-1:0]               counted;
  logic [CHANNELS-1:0]               owes_answer;
  logic [CHANNELS-1:0]               owes_answer_next;
  logic [CHANNELS-1:0]               owes_dropped;
  logic [CHANNELS-1:0]               owes_dropped_next;
  logic [IDLE_BITS-1:0]              idle_cycles;
  logic                              lags_stale;
  logic [ANSWER_BITS-1:0]            answers_begun;
  logic [CHANNELS-1:0][IDLE_BITS-1:0] silent_cycles;
  logic [CHANNELS-1:0]               lost;
  logic [CHANNELS-1:0]               stray;
  logic [CHANNELS-1:0]               straying;
  logic [CHANNELS-1:0]               skipped;
  logic [CHANNELS-1:0]               owes_newest;
  logic [CHANNELS-1:0]               with_newest;
  logic [CHANNELS-1:0]               in_step;
  logic [WINDOW_BITS-1:0]            newest_age;
  logic                              newest_near;
  logic [CHANNELS-1:0]               late_seen;
  logic [CHANNELS-1:0]               late_found;
  logic [CHANNELS-1:0]               on_time;
  logic [CHANNELS-1:0]               late_start;
  logic [CHANNELS-1:0]               taken_back;
  logic [CHANNELS-1:0]               joined_early;

  assign answer_start = |leading;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_answer
    assign line_start[channel]    = rx_valid[channel] && rx_start[channel];
    assign owing[channel]         = owes_answer[channel] && !lags_stale && !lost[channel];
    assign leading[channel]       = line_start[channel] && !owing[channel] && !lost[channel] && !reads_idle;
    assign stray_start[channel]   = line_start[channel] && !owing[channel] && !lost[channel] && reads_idle;
    assign start_dropped[channel] = owing[channel] ? owes_dropped[channel] : drop_new_line;
  end

  // A channel that owes a dropped answer drops every line it owes, which at
  // worst drops a line that was kept on the others. The channel then counts
  // as late and the line is retried. A run of beats outside a line is a line
  // whose start was lost, so it pays a lag like a start.
  assign skipped = stray & ~straying;

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      lag_kept[channel] = owing[channel] ? lag[channel] : '0;
      counted[channel]  = answer_start && !leading[channel] && !lost[channel];
      paid[channel]     = (line_start[channel] && owing[channel]) || (skipped[channel] && (owing[channel] || counted[channel]));

      case ({paid[channel], counted[channel]})
        2'b10: begin
          lag_next[channel] = lag_kept[channel] - 1'b1;
        end
        2'b01: begin
          lag_next[channel] = lag_kept[channel] == '1 ? lag_kept[channel] : lag_kept[channel] + 1'b1;
        end
        default: begin
          lag_next[channel] = lag_kept[channel];
        end
      endcase

      if (taken_back[channel] || joined_early[channel]) begin
        lag_next[channel] = '0;
      end

      owes_answer_next[channel]  = lag_next[channel] != '0;
      owes_dropped_next[channel] = owes_answer_next[channel]
                                && (drop_all || (counted[channel] && drop_new_line) || (owing[channel] && owes_dropped[channel]));
    end
  end

  // Whether a lag is zero is kept in its own register, which keeps the line
  // start decision to a few gates after the pin registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lag          <= '0;
      owes_answer  <= '0;
      owes_dropped <= '0;
    end else begin
      lag          <= lag_next;
      owes_dropped <= owes_dropped_next;
      owes_answer  <= owes_answer_next;
    end
  end

  // Starts in step
  // A start within the skew window of the newest answer's leading start, on
  // a channel that owes older answers besides the newest, comes from a
  // channel that skipped those answers or from one that is late by as many
  // lines. A late channel shows itself by a start that comes outside the
  // window of every answer, or while no read is open, and such a channel is
  // held as late until it starts a line on time again. A start in step on a channel not held late
  // is numbered as the newest answer and takes the channel back, so that
  // it owes nothing older, and the pop keeps it on probation. On a channel
  // held late it belongs to the oldest answer owed and is dropped at the pop.
  assign newest_near = newest_age <= WINDOW_BITS'(SKEW_WINDOW);

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_in_step
    assign with_newest[channel] = counted[channel] || (owes_newest[channel] && newest_near);
    assign in_step[channel]     = line_start[channel] && owing[channel] && with_newest[channel]
                               && lag[channel] > (counted[channel] ? LAG_BITS'(0) : LAG_BITS'(1));
    assign taken_back[channel]  = in_step[channel] && !late_seen[channel];
    assign on_time[channel]     = line_start[channel] && (leading[channel] || (owing[channel] && with_newest[channel] && !in_step[channel]));
    assign late_start[channel]  = line_start[channel] && owing[channel] && !with_newest[channel];
  end

  assign beat_step = in_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owes_newest <= '0;
      newest_age  <= '1;
      late_seen   <= '0;
    end else begin
      owes_newest <= answer_start ? counted & ~paid & ~joined_early : owes_newest & ~paid;
      late_seen   <= (late_seen | late_found) & ~on_time;
      if (answer_start) begin
        newest_age <= WINDOW_BITS'(1);
      end else if (newest_near) begin
        newest_age <= newest_age + 1'b1;
      end
    end
  end

  // Starts ahead of an answer
  // With a skew window, a start outside the window of the newest answer may
  // lead the next answer's leading start by up to the window. It is numbered
  // as the oldest answer owed, and if the next answer begins within the
  // window on a channel not held late, that answer's starts carry the
  // channel in their join mask, so that the pop aligns it there. Otherwise
  // the channel is held late once the window has passed.
  if (SKEW_WINDOW > 0) begin : g_ahead
    logic [CHANNELS-1:0][WINDOW_BITS-1:0] ahead_left;
    logic [CHANNELS-1:0]                  ahead;
    logic [CHANNELS-1:0]                  joins_kept;
    logic [CHANNELS-1:0]                  joins_now;

    for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
      assign ahead[channel]        = ahead_left[channel] != '0;
      assign joined_early[channel] = answer_start && ahead[channel];
      assign late_found[channel]   = (late_start[channel] && late_seen[channel]) || stray_start[channel]
                                  || (ahead_left[channel] == WINDOW_BITS'(1) && !answer_start);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          ahead_left[channel] <= '0;
        end else if (late_start[channel] && !late_seen[channel]) begin
          ahead_left[channel] <= WINDOW_BITS'(SKEW_WINDOW);
        end else if (answer_start) begin
          ahead_left[channel] <= '0;
        end else if (ahead[channel]) begin
          ahead_left[channel] <= ahead_left[channel] - 1'b1;
        end
      end
    end

    assign joins_now = answer_start ? joined_early : joins_kept;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        joins_kept <= '0;
      end else if (answer_start) begin
        joins_kept <= joined_early;
      end
    end

    for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_joins
      assign beat_joins[channel] = (leading[channel] || with_newest[channel]) ? joins_now : '0;
    end
  end else begin : g_no_ahead
    assign joined_early = '0;
    assign late_found   = late_start | stray_start;
    assign beat_joins   = '0;
  end

  // Lost channels
  // A channel that owes answers and starts no line for the response limit
  // has skipped them, so its debts are dropped and it owes nothing new. Its
  // next start joins the newest answer and opens none.
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_lost
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        silent_cycles[channel] <= '0;
        lost[channel]          <= 1'b0;
      end else begin
        if (!owing[channel] || line_start[channel] || skipped[channel]) begin
          silent_cycles[channel] <= '0;
        end else begin
          silent_cycles[channel] <= silent_cycles[channel] + 1'b1;
        end
        if (lost[channel]) begin
          lost[channel] <= !line_start[channel] && !lags_stale;
        end else begin
          lost[channel] <= owing[channel] && !line_start[channel] && silent_cycles[channel] == IDLE_BITS'(LINK_RESPONSE_MAX);
        end
      end
    end
  end

  // Answer numbers
  // A leading start opens the answer after the last one begun, and a start
  // that pays a lag belongs to the oldest answer that its channel owes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answers_begun <= '0;
    end else if (answer_start) begin
      answers_begun <= answers_begun + 1'b1;
    end
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_number
    assign beat_answer[channel] = taken_back[channel] ? answers_begun + ANSWER_BITS'(answer_start)
                                : answers_begun + ANSWER_BITS'(!lost[channel] || answer_start) - ANSWER_BITS'(lag_kept[channel]);
  end

  // Every channel delivers its line within the far end's response limit, so
  // a lag is stale once no line has started for that long. A dead channel
  // stays at the largest lag until then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_cycles <= '0;
      lags_stale  <= 1'b0;
    end else if (|line_start) begin
      idle_cycles <= '0;
      lags_stale  <= 1'b0;
    end else if (!lags_stale) begin
      idle_cycles <= idle_cycles + 1'b1;
      lags_stale  <= idle_cycles == IDLE_BITS'(LINK_RESPONSE_MAX - 1);
    end
  end

  // ==========================================================================
  // Line framing per channel
  // ==========================================================================

  logic [CHANNELS-1:0]      in_line;
  logic [CHANNELS-1:0][3:0] position;
  logic [CHANNELS-1:0]      dropping;
  logic [CHANNELS-1:0]      line_beat;
  logic [CHANNELS-1:0]      beat_dropped;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    assign line_beat[channel]     = rx_valid[channel] && (rx_start[channel] || in_line[channel]);
    assign stray[channel]         = rx_valid[channel] && !rx_start[channel] && !in_line[channel];
    assign beat_dropped[channel]  = drop_all || (rx_start[channel] ? start_dropped[channel] : dropping[channel]);
    assign beat_valid[channel]    = line_beat[channel] && !beat_dropped[channel];
    assign beat_leading[channel]  = leading[channel];
    assign beat_seen[channel]     = rx_valid[channel];
    assign beat_position[channel] = rx_start[channel] ? 4'd0 : position[channel];
    assign beat_data[channel]     = rx_data[BEAT_BITS*channel +: BEAT_BITS];

    // A start in mid-line begins a new line. Beats outside a line are dropped.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_line[channel]  <= 1'b0;
        position[channel] <= '0;
        dropping[channel] <= 1'b0;
      end else if (line_beat[channel]) begin
        in_line[channel]  <= beat_position[channel] != 4'(LINE_BEATS - 1);
        position[channel] <= beat_position[channel] + 1'b1;
        dropping[channel] <= beat_dropped[channel];
      end else if (drop_all) begin
        dropping[channel] <= 1'b1;
      end
    end

    // Runs of beats outside a line
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        straying[channel] <= 1'b0;
      end else if (rx_valid[channel]) begin
        straying[channel] <= stray[channel];
      end
    end
  end

  assign flushing_line = |(in_line & dropping) || |(owing & owes_dropped);

endmodule
