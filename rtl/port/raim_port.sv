// ============================================================================
// raim_port.sv : one memory port partition
// ============================================================================

module raim_port
  import raim_pkg::*;
#(
  parameter int ALIGN_DEPTH = 4
) (
  // Clocks and resets
  input  logic                      clk_core,
  input  logic                      clk_mem_fast,
  input  logic                      clk_mem_slow,
  input  logic                      clk_scan,
  input  logic                      rst_core_n,
  input  logic                      rst_mem_n,

  // Scan
  input  logic                      scan_mode,
  input  logic                      scan_en,
  input  logic [7:0]                scan_in,
  output logic [7:0]                scan_out,

  // Link receive
  input  logic [LINK_BITS-1:0]      mem_rx_data,
  input  logic [CHANNELS-1:0]       mem_rx_valid,
  input  logic [CHANNELS-1:0]       mem_rx_start,

  // Link transmit
  output logic [LINK_BITS-1:0]      mem_tx_data,
  output logic [CHANNELS-1:0]       mem_tx_valid,
  output logic [CHANNELS-1:0]       mem_tx_start,

  // Link commands and acknowledges
  output logic                      mem_cmd_valid,
  input  logic                      mem_cmd_ready,
  output logic                      mem_cmd_write,
  output logic [PORT_ADDR_BITS-1:0] mem_cmd_addr,
  input  logic                      mem_wack_valid,
  input  logic [CHANNELS-1:0]       mem_wack_ok,
  output logic                      mem_rate,

  // Requests from the top
  input  logic                      req_valid,
  output logic                      req_ready,
  input  logic                      req_write,
  input  logic [PORT_ADDR_BITS-1:0] req_addr,
  input  logic [REQ_TAG_BITS-1:0]   req_tag,
  input  logic                      wr_valid,
  output logic                      wr_ready,
  input  logic [DATA_BITS-1:0]      wr_data,
  input  logic                      wr_poison,

  // Decoded read data
  output logic                      rd_valid,
  output logic [REQ_TAG_BITS-1:0]   rd_tag,
  output logic [3:0]                rd_beat,
  output logic [DATA_BITS-1:0]      rd_data,
  output logic [1:0]                rd_status,

  // Line verdicts
  output logic                      line_valid,
  output logic [REQ_TAG_BITS-1:0]   line_tag,
  output logic [1:0]                line_status,

  // Write acknowledges
  output logic                      wack_valid,
  output logic [REQ_TAG_BITS-1:0]   wack_tag,
  output logic                      wack_ok,

  // Configuration
  input  logic                      cfg_mark_write,
  input  logic [2:0]                cfg_mark,
  input  logic                      cfg_hold_mark,
  input  logic                      rate_set,
  input  logic                      rate_value,

  // Status
  output logic [2:0]                mark,
  output logic                      crc_event,
  output logic                      rate_now,
  output logic                      link_up,
  output logic                      link_idle,
  output logic                      flush_busy
);

  localparam int COMMAND_DEPTH = 4;
  localparam int BEAT_DEPTH    = 16;
  localparam int WACK_DEPTH    = 8;
  localparam int READ_TAGS     = 16;
  localparam int WRITE_TAGS    = 16;
  localparam int WORD_BITS     = CHANNELS * PAYLOAD_BITS;
  localparam int COMMAND_BITS  = PORT_ADDR_BITS + 1;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk;
  logic clk_port;
  logic select_slow;
  logic select_hold;
  logic port_select;
  logic both_rst_n;
  logic core_rst_sync_n;
  logic core_cross_rst_n;
  logic core_link_rst_n;
  logic port_rst_n;
  logic port_cross_rst_n;

  raim_core_clock_mux u_core_clock_mux (
    .clk_core  (clk_core),
    .clk_scan  (clk_scan),
    .scan_mode (scan_mode),
    .clk_out   (clk)
  );

  // Once both resets have been low for a while, as at power-up, the select
  // is held at the fast clock, so the port clock runs before the select
  // register has been reset. The rate control lowers the select first
  // whenever it can move.
  assign port_select = select_slow && !select_hold;

  // The hold rests on the rate control's select having fallen first. A rise
  // of a chain that no reset has cleared since power-up is left out.
  select_held_low : assert property (@(posedge clk) disable iff (scan_mode)
    $rose(select_hold) && $past(core_rst_sync_n || core_link_rst_n, SELECT_HOLD_CYCLES + 1) |-> select_slow !== 1'b1);

  raim_port_clock_mux u_port_clock_mux (
    .clk_mem_fast (clk_mem_fast),
    .clk_mem_slow (clk_mem_slow),
    .clk_scan     (clk_scan),
    .scan_mode    (scan_mode),
    .select_slow  (port_select),
    .clk_port     (clk_port)
  );

  // Both sides of every crossing reset on either reset
  assign both_rst_n = rst_core_n && rst_mem_n;

  raim_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_sync_n)
  );

  raim_reset_sync u_core_cross_reset (
    .clk       (clk),
    .rst_in_n  (both_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_cross_rst_n)
  );

  raim_reset_sync u_port_reset (
    .clk       (clk_port),
    .rst_in_n  (rst_mem_n),
    .scan_mode (scan_mode),
    .rst_out_n (port_rst_n)
  );

  raim_reset_sync u_port_cross_reset (
    .clk       (clk_port),
    .rst_in_n  (both_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (port_cross_rst_n)
  );

  raim_reset_sync u_core_link_reset (
    .clk       (clk),
    .rst_in_n  (rst_mem_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_link_rst_n)
  );

  raim_scan_ends #(
    .CHAINS (8)
  ) u_scan_ends (
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .chain_in  (),
    .chain_out ('0),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Link state
  // ==========================================================================

  logic read_sent;
  logic write_sent;
  logic stale_sent;
  logic answer_start;
  logic flushing_line;
  logic link_wack_valid;
  logic [CHANNELS-1:0] link_wack_ok;
  logic drop_all;
  logic drop_new_line;
  logic reads_idle;
  logic wack_forward;
  logic link_up_port;
  logic accept_ok_port;
  logic flush_busy_port;
  logic accept_ok;

  raim_link_state u_link_state (
    .clk           (clk_port),
    .rst_n         (port_rst_n),
    .cross_rst_n   (port_cross_rst_n),
    .read_sent     (read_sent),
    .write_sent    (write_sent),
    .stale_sent    (stale_sent),
    .answer_start  (answer_start),
    .flushing_line (flushing_line),
    .wack_arrived  (link_wack_valid),
    .drop_all      (drop_all),
    .drop_new_line (drop_new_line),
    .reads_idle    (reads_idle),
    .wack_forward  (wack_forward),
    .link_up       (link_up_port),
    .accept_ok     (accept_ok_port),
    .flush_busy    (flush_busy_port)
  );

  raim_sync #(
    .WIDTH (3)
  ) u_state_sync (
    .clk   (clk),
    .rst_n (core_cross_rst_n),
    .d     ({link_up_port, accept_ok_port, flush_busy_port}),
    .q     ({link_up, accept_ok, flush_busy})
  );

  // ==========================================================================
  // Receive
  // ==========================================================================

  logic [CHANNELS-1:0]                 beat_seen;
  logic [CHANNELS-1:0]                 beat_valid;
  logic [CHANNELS-1:0]                 beat_leading;
  logic [CHANNELS-1:0][ANSWER_BITS-1:0] beat_answer;
  logic [CHANNELS-1:0]                 beat_step;
  logic [CHANNELS-1:0][CHANNELS-1:0]   beat_joins;
  logic [CHANNELS-1:0][3:0]            beat_position;
  logic [CHANNELS-1:0][BEAT_BITS-1:0]  beat_data;
  logic [CHANNELS-1:0]                 checked_valid;
  logic [CHANNELS-1:0]                 checked_start;
  logic [CHANNELS-1:0]                 checked_leading;
  logic [CHANNELS-1:0][ANSWER_BITS-1:0] checked_answer;
  logic [CHANNELS-1:0]                 checked_step;
  logic [CHANNELS-1:0]                 checked_fail;
  logic [CHANNELS-1:0][PAYLOAD_BITS-1:0] checked_payload;

  raim_link_receive #(
    .SKEW_WINDOW (ALIGN_DEPTH - 4)
  ) u_link_receive (
    .clk            (clk_port),
    .rst_n          (port_rst_n),
    .mem_rx_data    (mem_rx_data),
    .mem_rx_valid   (mem_rx_valid),
    .mem_rx_start   (mem_rx_start),
    .mem_wack_valid (mem_wack_valid),
    .mem_wack_ok    (mem_wack_ok),
    .drop_all       (drop_all),
    .drop_new_line  (drop_new_line),
    .reads_idle     (reads_idle),
    .beat_seen      (beat_seen),
    .beat_valid     (beat_valid),
    .beat_leading   (beat_leading),
    .beat_answer    (beat_answer),
    .beat_step      (beat_step),
    .beat_joins     (beat_joins),
    .beat_position  (beat_position),
    .beat_data      (beat_data),
    .answer_start   (answer_start),
    .flushing_line  (flushing_line),
    .wack_valid     (link_wack_valid),
    .wack_ok        (link_wack_ok)
  );

  // ==========================================================================
  // CRC check and alignment, per channel
  // ==========================================================================

  logic [2:0]                            mark_now;
  logic [CHANNELS-1:0]                   head_avail;
  logic [CHANNELS-1:0]                   head_near_full;
  logic [CHANNELS-1:0]                   head_backlog;
  logic [CHANNELS-1:0]                   head_start;
  logic [CHANNELS-1:0]                   head_leading;
  logic [CHANNELS-1:0][ANSWER_BITS-1:0]  head_answer;
  logic [CHANNELS-1:0][CHANNELS-1:0]    checked_joins;
  logic [CHANNELS-1:0][CHANNELS-1:0]    head_joins;
  logic [CHANNELS-1:0]                   head_step;
  logic [CHANNELS-1:0]                   head_fail;
  logic [CHANNELS-1:0][PAYLOAD_BITS-1:0] head_payload;
  logic [CHANNELS-1:0]                   head_take;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    raim_crc_check u_crc_check (
      .clk           (clk_port),
      .rst_n         (port_rst_n),
      .test_enable   (scan_en),
      .in_beat_valid (beat_seen[channel]),
      .in_valid      (beat_valid[channel]),
      .in_position   (beat_position[channel]),
      .in_leading    (beat_leading[channel]),
      .in_answer     (beat_answer[channel]),
      .in_step       (beat_step[channel]),
      .in_beat       (beat_data[channel]),
      .out_valid     (checked_valid[channel]),
      .out_start     (checked_start[channel]),
      .out_leading   (checked_leading[channel]),
      .out_answer    (checked_answer[channel]),
      .out_step      (checked_step[channel]),
      .out_fail      (checked_fail[channel]),
      .out_payload   (checked_payload[channel])
    );

    // Join masks exist only with a skew window, and they wait one cycle beside
    // the CRC check.
    if (ALIGN_DEPTH > 4) begin : g_joins
      logic [CHANNELS-1:0] joins_held;

      always_ff @(posedge clk_port) begin
        if (!port_rst_n) begin
          joins_held <= '0;
        end else begin
          joins_held <= beat_joins[channel];
        end
      end

      assign checked_joins[channel] = joins_held;
    end else begin : g_no_joins
      assign checked_joins[channel] = '0;
    end

    raim_align_buffer #(
      .DEPTH      (ALIGN_DEPTH),
      .KEEP_JOINS (ALIGN_DEPTH > 4)
    ) u_align_buffer (
      .clk_port      (clk_port),
      .port_rst_n    (port_cross_rst_n),
      .test_enable   (scan_en),
      .write         (checked_valid[channel]),
      .write_start   (checked_start[channel]),
      .write_leading (checked_leading[channel]),
      .write_answer  (checked_answer[channel]),
      .write_step    (checked_step[channel]),
      .write_joins   (checked_joins[channel]),
      .write_fail    (checked_fail[channel]),
      .write_payload (checked_payload[channel]),
      .clk           (clk),
      .rst_n         (core_cross_rst_n),
      .take          (head_take[channel]),
      .avail         (head_avail[channel]),
      .near_full     (head_near_full[channel]),
      .backlog       (head_backlog[channel]),
      .head_start    (head_start[channel]),
      .head_leading  (head_leading[channel]),
      .head_answer   (head_answer[channel]),
      .head_step     (head_step[channel]),
      .head_joins    (head_joins[channel]),
      .head_fail     (head_fail[channel]),
      .head_payload  (head_payload[channel])
    );
  end

  // ==========================================================================
  // Pop and decode
  // ==========================================================================

  logic                  pop_valid;
  logic [WORD_BITS-1:0]  pop_word;
  logic [2:0]            pop_mark;
  logic [3:0]            pop_beat;
  logic [CHANNELS-1:0]   pop_fail;
  logic                  pop_missing;
  logic                  pop_late;
  logic                  pop_trial;
  logic [CHANNELS-1:0]   event_fail;
  logic [CHANNELS-1:0]   event_late;
  logic                  decoded_valid;
  logic [DATA_BITS-1:0]  decoded_data;
  logic [1:0]            decoded_status;
  logic [3:0]            decoded_beat;

  raim_pop_control u_pop_control (
    .clk          (clk),
    .rst_n        (core_cross_rst_n),
    .test_enable  (scan_en),
    .mark         (mark_now),
    .avail        (head_avail),
    .near_full    (head_near_full),
    .backlog      (head_backlog),
    .head_start   (head_start),
    .head_leading (head_leading),
    .head_answer  (head_answer),
    .head_step    (head_step),
    .head_joins   (head_joins),
    .head_fail    (head_fail),
    .head_payload (head_payload),
    .take         (head_take),
    .pop_valid    (pop_valid),
    .pop_word     (pop_word),
    .pop_mark     (pop_mark),
    .pop_beat     (pop_beat),
    .pop_fail     (pop_fail),
    .pop_missing  (pop_missing),
    .pop_late     (pop_late),
    .pop_trial    (pop_trial),
    .event_fail   (event_fail),
    .event_late   (event_late)
  );

  raim_decoder #(
    .SIDE_BITS (4)
  ) u_decoder (
    .clk         (clk),
    .rst_n       (core_cross_rst_n),
    .test_enable (scan_en),
    .in_valid    (pop_valid),
    .in_word     (pop_word),
    .in_mark     (pop_mark),
    .in_side     (pop_beat),
    .out_valid   (decoded_valid),
    .out_data    (decoded_data),
    .out_status  (decoded_status),
    .out_side    (decoded_beat)
  );

  // ==========================================================================
  // Read answers
  // ==========================================================================

  logic [REQ_TAG_BITS-1:0]      tag_pushed;
  logic [REQ_TAG_BITS-1:0]      read_head_tag;
  logic                         read_tag_pop;
  logic                         read_tag_push;
  logic [$clog2(READ_TAGS):0]   read_tags;
  logic                         read_fail_request;
  logic [2:0]                   read_fail_channel;

  raim_tag_queue #(
    .DEPTH (READ_TAGS)
  ) u_read_tags (
    .clk      (clk),
    .rst_n    (core_cross_rst_n),
    .push     (read_tag_push),
    .push_tag (tag_pushed),
    .pop      (read_tag_pop),
    .head_tag (read_head_tag),
    .count    (read_tags)
  );

  raim_line_verdict u_line_verdict (
    .clk            (clk),
    .rst_n          (core_cross_rst_n),
    .test_enable    (scan_en),
    .pop_valid      (pop_valid),
    .pop_mark       (pop_mark),
    .pop_beat       (pop_beat),
    .pop_fail       (pop_fail),
    .pop_missing    (pop_missing),
    .pop_late       (pop_late),
    .pop_trial      (pop_trial),
    .decoded_valid  (decoded_valid),
    .decoded_data   (decoded_data),
    .decoded_status (decoded_status),
    .decoded_beat   (decoded_beat),
    .head_tag       (read_head_tag),
    .tag_pop        (read_tag_pop),
    .rd_valid       (rd_valid),
    .rd_tag         (rd_tag),
    .rd_beat        (rd_beat),
    .rd_data        (rd_data),
    .rd_status      (rd_status),
    .line_valid     (line_valid),
    .line_tag       (line_tag),
    .line_status    (line_status),
    .fail_request   (read_fail_request),
    .fail_channel   (read_fail_channel)
  );

  // Read latency
  // The read path has a fixed latency that the top relies on. A reset
  // flushes the beats of pops made before it, so a pop is followed forward
  // only while the reset stays high. The forward terms are written out for
  // a delay of seven cycles.
  localparam int READ_DELAY = raim_code_pkg::DECODER_LATENCY + 1;

  read_latency : assert property (@(posedge clk) disable iff (!core_cross_rst_n)
    rd_valid |-> $past(pop_valid, READ_DELAY));

  read_latency_pop : assert property (@(posedge clk) disable iff (!core_cross_rst_n)
    $past(pop_valid, 7) && $past(core_cross_rst_n, 7) && $past(core_cross_rst_n, 6) && $past(core_cross_rst_n, 5)
    && $past(core_cross_rst_n, 4) && $past(core_cross_rst_n, 3) && $past(core_cross_rst_n, 2) && $past(core_cross_rst_n, 1)
    |-> rd_valid);

  initial read_latency_terms : assert (READ_DELAY == 7)
    else $error("read_latency_pop is written for a delay of 7 cycles, not %0d", READ_DELAY);

  // ==========================================================================
  // Write acknowledges
  // ==========================================================================

  logic                         ack_avail;
  logic [CHANNELS-1:0]          ack_channel_ok;
  logic                         ack_take;
  logic [REQ_TAG_BITS-1:0]      write_head_tag;
  logic                         write_tag_pop;
  logic                         write_tag_push;
  logic [$clog2(WRITE_TAGS):0]  write_tags;
  logic                         wack_fail_request;
  logic [2:0]                   wack_fail_channel;

  raim_cross_fifo #(
    .WIDTH (CHANNELS),
    .DEPTH (WACK_DEPTH)
  ) u_wack_crossing (
    .clk_write   (clk_port),
    .write_rst_n (port_cross_rst_n),
    .test_enable (scan_en),
    .write       (wack_forward),
    .write_data  (link_wack_ok),
    .write_fill  (),
    .clk_read    (clk),
    .read_rst_n  (core_cross_rst_n),
    .take        (ack_take),
    .avail       (ack_avail),
    .read_data   (ack_channel_ok)
  );

  raim_tag_queue #(
    .DEPTH (WRITE_TAGS)
  ) u_write_tags (
    .clk      (clk),
    .rst_n    (core_cross_rst_n),
    .push     (write_tag_push),
    .push_tag (tag_pushed),
    .pop      (write_tag_pop),
    .head_tag (write_head_tag),
    .count    (write_tags)
  );

  raim_write_ack u_write_ack (
    .clk          (clk),
    .rst_n        (core_cross_rst_n),
    .mark         (mark_now),
    .avail        (ack_avail),
    .channel_ok   (ack_channel_ok),
    .take         (ack_take),
    .head_tag     (write_head_tag),
    .tag_pop      (write_tag_pop),
    .wack_valid   (wack_valid),
    .wack_tag     (wack_tag),
    .wack_ok      (wack_ok),
    .fail_request (wack_fail_request),
    .fail_channel (wack_fail_channel)
  );

  // ==========================================================================
  // Mark
  // ==========================================================================

  raim_mark u_mark (
    .clk            (clk),
    .rst_n          (core_rst_sync_n),
    .cfg_mark_write (cfg_mark_write),
    .cfg_mark       (cfg_mark),
    .cfg_hold_mark  (cfg_hold_mark),
    .fail_request   (read_fail_request),
    .fail_channel   (read_fail_channel),
    .event_fail     (event_fail),
    .event_late     (event_late),
    .wack_request   (wack_fail_request),
    .wack_channel   (wack_fail_channel),
    .mark           (mark_now),
    .crc_event      (crc_event)
  );

  assign mark = mark_now;

  // ==========================================================================
  // Transmit, core side
  // ==========================================================================

  logic                                encode_valid;
  logic [DATA_BITS-1:0]                encode_data;
  logic                                encode_last;
  logic                                encode_poison;
  logic                                encoded_valid;
  logic [WORD_BITS-1:0]                encoded_word;
  logic                                encoded_last;
  logic                                encoded_poison;
  logic [WORD_BITS-1:0]                sent_word;
  logic                                command_write;
  logic [COMMAND_BITS-1:0]             command_in;
  logic [$clog2(COMMAND_DEPTH):0]      command_fill;
  logic [$clog2(BEAT_DEPTH):0]         beat_fill;

  raim_transmit_control #(
    .COMMAND_DEPTH (COMMAND_DEPTH),
    .BEAT_DEPTH    (BEAT_DEPTH),
    .READ_TAGS     (READ_TAGS),
    .WRITE_TAGS    (WRITE_TAGS)
  ) u_transmit_control (
    .clk            (clk),
    .rst_n          (core_cross_rst_n),
    .test_enable    (scan_en),
    .accept_ok      (accept_ok),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_tag        (req_tag),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_data        (wr_data),
    .wr_poison      (wr_poison),
    .encode_valid   (encode_valid),
    .encode_data    (encode_data),
    .encode_last    (encode_last),
    .encode_poison  (encode_poison),
    .encoded_valid  (encoded_valid),
    .encoded_last   (encoded_last),
    .command_fill   (command_fill),
    .beat_fill      (beat_fill),
    .command_write  (command_write),
    .command_data   (command_in),
    .read_tags      (read_tags),
    .write_tags     (write_tags),
    .read_tag_push  (read_tag_push),
    .write_tag_push (write_tag_push),
    .tag_pushed     (tag_pushed),
    .link_idle      (link_idle)
  );

  raim_encoder #(
    .SIDE_BITS (2)
  ) u_encoder (
    .clk         (clk),
    .rst_n       (core_cross_rst_n),
    .test_enable (scan_en),
    .in_valid    (encode_valid),
    .in_data     (encode_data),
    .in_side     ({encode_poison, encode_last}),
    .out_valid   (encoded_valid),
    .out_word    (encoded_word),
    .out_side    ({encoded_poison, encoded_last})
  );

  // A poisoned line leaves with check symbols 0, 1 and 2 inverted, one on
  // each of channels 0 to 2, ahead of the frame CRCs. Under any mark at
  // least two of them stay outside the erasure, beyond the decoder's one
  // error, so every codeword reads back uncorrectable.
  localparam logic [WORD_BITS-1:0] POISON_FLIPS = {{2{PAYLOAD_BITS'(0)}}, {3{8'hFF, 32'h0}}};

  assign sent_word = encoded_poison ? (encoded_word ^ POISON_FLIPS) : encoded_word;

  // ==========================================================================
  // Transmit crossings
  // ==========================================================================

  logic                      command_avail;
  logic [COMMAND_BITS-1:0]   command_out;
  logic                      command_take;
  logic                      beat_avail;
  logic [WORD_BITS-1:0]      beat_out;
  logic                      beat_take;

  raim_cross_fifo #(
    .WIDTH (COMMAND_BITS),
    .DEPTH (COMMAND_DEPTH)
  ) u_command_crossing (
    .clk_write   (clk),
    .write_rst_n (core_cross_rst_n),
    .test_enable (scan_en),
    .write       (command_write),
    .write_data  (command_in),
    .write_fill  (command_fill),
    .clk_read    (clk_port),
    .read_rst_n  (port_cross_rst_n),
    .take        (command_take),
    .avail       (command_avail),
    .read_data   (command_out)
  );

  raim_cross_fifo #(
    .WIDTH (WORD_BITS),
    .DEPTH (BEAT_DEPTH)
  ) u_beat_crossing (
    .clk_write   (clk),
    .write_rst_n (core_cross_rst_n),
    .test_enable (scan_en),
    .write       (encoded_valid),
    .write_data  (sent_word),
    .write_fill  (beat_fill),
    .clk_read    (clk_port),
    .read_rst_n  (port_cross_rst_n),
    .take        (beat_take),
    .avail       (beat_avail),
    .read_data   (beat_out)
  );

  // ==========================================================================
  // Transmit, link side
  // ==========================================================================

  logic                  send_valid;
  logic [3:0]            send_position;
  logic [WORD_BITS-1:0]  send_payload;
  logic                  send_poison;

  raim_link_transmit u_link_transmit (
    .clk           (clk_port),
    .rst_n         (port_rst_n),
    .cross_rst_n   (port_cross_rst_n),
    .link_up       (link_up_port),
    .command_avail (command_avail),
    .command_data  (command_out),
    .command_take  (command_take),
    .beat_avail    (beat_avail),
    .beat_data     (beat_out),
    .beat_take     (beat_take),
    .mem_cmd_valid (mem_cmd_valid),
    .mem_cmd_ready (mem_cmd_ready),
    .mem_cmd_write (mem_cmd_write),
    .mem_cmd_addr  (mem_cmd_addr),
    .read_sent     (read_sent),
    .write_sent    (write_sent),
    .stale_sent    (stale_sent),
    .send_valid    (send_valid),
    .send_position (send_position),
    .send_payload  (send_payload),
    .send_poison   (send_poison)
  );

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_transmit
    raim_crc_gen u_crc_gen (
      .clk         (clk_port),
      .rst_n       (port_rst_n),
      .test_enable (scan_en),
      .in_valid    (send_valid),
      .in_position (send_position),
      .in_payload  (send_payload[PAYLOAD_BITS*channel +: PAYLOAD_BITS]),
      .in_poison   (send_poison),
      .tx_valid    (mem_tx_valid[channel]),
      .tx_start    (mem_tx_start[channel]),
      .tx_beat     (mem_tx_data[BEAT_BITS*channel +: BEAT_BITS])
    );
  end

  // ==========================================================================
  // Rate
  // ==========================================================================

  raim_rate_control u_rate_control (
    .clk              (clk),
    .core_rst_n       (core_cross_rst_n),
    .both_rst_n       (core_rst_sync_n || core_link_rst_n),
    .rate_set         (rate_set),
    .rate_value       (rate_value),
    .rate_now         (rate_now),
    .clk_port         (clk_port),
    .port_rst_n       (port_rst_n),
    .port_cross_rst_n (port_cross_rst_n),
    .mem_rate         (mem_rate),
    .select_slow      (select_slow),
    .select_hold      (select_hold)
  );

endmodule
