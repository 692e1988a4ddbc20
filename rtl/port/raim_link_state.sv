// ============================================================================
// raim_link_state.sv : quiet time, answer counts and flush after resets
// ============================================================================

module raim_link_state
  import raim_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic cross_rst_n,

  // Commands taken by the far end
  input  logic read_sent,
  input  logic write_sent,
  input  logic stale_sent,

  // Answers from the far end
  input  logic answer_start,
  input  logic flushing_line,
  input  logic wack_arrived,

  // Decisions
  output logic drop_all,
  output logic drop_new_line,
  output logic reads_idle,
  output logic wack_forward,

  // State for the core side
  output logic link_up,
  output logic accept_ok,
  output logic flush_busy
);

  localparam int QUIET_BITS = $clog2(LINK_QUIET_CYCLES) + 1;
  localparam int READ_BITS  = 5;
  localparam int WRITE_BITS = 6;

  // ==========================================================================
  // Quiet time after a link reset
  // ==========================================================================

  logic [QUIET_BITS-1:0] quiet_count;
  logic                  quiet_done;

  assign quiet_done = quiet_count == QUIET_BITS'(LINK_QUIET_CYCLES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_count <= '0;
    end else if (!quiet_done) begin
      quiet_count <= quiet_count + 1'b1;
    end
  end

  // ==========================================================================
  // Commands sent and not answered
  // ==========================================================================

  logic                  core_in_reset;
  logic                  read_counted;
  logic                  write_counted;
  logic                  stale_counted;
  logic [READ_BITS-1:0]  reads_open;
  logic [READ_BITS-1:0]  reads_open_next;
  logic [WRITE_BITS-1:0] writes_open;
  logic [WRITE_BITS-1:0] writes_open_next;
  logic                  read_answered;
  logic                  write_answered;

  // Commands count one cycle after the far end takes them, which keeps the
  // ready pin out of the counters' logic.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_counted  <= 1'b0;
      write_counted <= 1'b0;
      stale_counted <= 1'b0;
    end else begin
      read_counted  <= read_sent;
      write_counted <= write_sent;
      stale_counted <= stale_sent;
    end
  end

  assign core_in_reset  = !cross_rst_n;
  assign read_answered  = answer_start && reads_open != '0;
  assign write_answered = wack_arrived && writes_open != '0;

  always_comb begin
    reads_open_next = reads_open;
    if (read_counted) begin
      reads_open_next = reads_open_next + 1'b1;
    end
    if (read_answered) begin
      reads_open_next = reads_open_next - 1'b1;
    end

    writes_open_next = writes_open;
    if (write_counted) begin
      writes_open_next = writes_open_next + 1'b1;
    end
    if (write_answered) begin
      writes_open_next = writes_open_next - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_open  <= '0;
      writes_open <= '0;
      reads_idle  <= 1'b1;
    end else begin
      reads_open  <= reads_open_next;
      writes_open <= writes_open_next;
      reads_idle  <= reads_open_next == '0;
    end
  end

  // ==========================================================================
  // Answers to drop after a core reset
  // ==========================================================================

  // While the core is in reset every open command is to be flushed. A command
  // that was waiting at the pins during the reset is taken later, so it adds
  // itself when it goes out.
  logic [READ_BITS-1:0]  reads_flushed;
  logic [READ_BITS-1:0]  reads_flushed_next;
  logic [WRITE_BITS-1:0] writes_flushed;
  logic [WRITE_BITS-1:0] writes_flushed_next;

  always_comb begin
    reads_flushed_next = reads_flushed;
    if (read_counted && stale_counted) begin
      reads_flushed_next = reads_flushed_next + 1'b1;
    end
    if (answer_start && reads_flushed != '0) begin
      reads_flushed_next = reads_flushed_next - 1'b1;
    end

    writes_flushed_next = writes_flushed;
    if (write_counted && stale_counted) begin
      writes_flushed_next = writes_flushed_next + 1'b1;
    end
    if (wack_arrived && writes_flushed != '0) begin
      writes_flushed_next = writes_flushed_next - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_flushed  <= '0;
      writes_flushed <= '0;
    end else if (core_in_reset) begin
      reads_flushed  <= reads_open_next;
      writes_flushed <= writes_open_next;
    end else begin
      reads_flushed  <= reads_flushed_next;
      writes_flushed <= writes_flushed_next;
    end
  end

  // ==========================================================================
  // Decisions
  // ==========================================================================

  assign drop_all      = !quiet_done || core_in_reset;
  assign drop_new_line = reads_flushed != '0 || reads_open == '0;
  assign wack_forward  = wack_arrived && !drop_all && writes_flushed == '0 && writes_open != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up    <= 1'b0;
      accept_ok  <= 1'b0;
      flush_busy <= 1'b0;
    end else begin
      link_up    <= quiet_done;
      flush_busy <= reads_flushed != '0 || writes_flushed != '0 || flushing_line;
      accept_ok  <= quiet_done && !core_in_reset && reads_flushed == '0 && writes_flushed == '0 && !flushing_line;
    end
  end

endmodule
