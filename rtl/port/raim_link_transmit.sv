// ============================================================================
// raim_link_transmit.sv : link commands and write line sequencing
// ============================================================================

module raim_link_transmit
  import raim_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  cross_rst_n,
  input  logic                                  link_up,

  // Command crossing
  input  logic                                  command_avail,
  input  logic [PORT_ADDR_BITS:0]               command_data,
  output logic                                  command_take,

  // Beat crossing
  input  logic                                  beat_avail,
  input  logic [CHANNELS*PAYLOAD_BITS-1:0]      beat_data,
  output logic                                  beat_take,

  // Link command pins
  output logic                                  mem_cmd_valid,
  input  logic                                  mem_cmd_ready,
  output logic                                  mem_cmd_write,
  output logic [PORT_ADDR_BITS-1:0]             mem_cmd_addr,

  // Commands taken, for the answer counts
  output logic                                  read_sent,
  output logic                                  write_sent,
  output logic                                  stale_sent,

  // Write line beats, to CRC generation
  output logic                                  send_valid,
  output logic [3:0]                            send_position,
  output logic [CHANNELS*PAYLOAD_BITS-1:0]      send_payload,
  output logic                                  send_poison
);

  logic       command_sent;
  logic       command_stale;
  logic       sending;
  logic [3:0] send_count;
  logic       line_cut;
  logic       cut_now;
  logic       slot_free;
  logic       next_is_write;
  logic       write_busy;

  // ==========================================================================
  // Command register
  // ==========================================================================

  // A write is loaded only when no other write is at the pins or in the
  // sender, so its line can start as soon as the far end takes it.
  assign command_sent  = mem_cmd_valid && mem_cmd_ready;
  assign slot_free     = !mem_cmd_valid || command_sent;
  assign next_is_write = command_data[PORT_ADDR_BITS];
  assign write_busy    = sending || (mem_cmd_valid && mem_cmd_write);
  assign command_take  = slot_free && command_avail && link_up && cross_rst_n && !(next_is_write && write_busy);

  // A command that waits at the pins through a core reset still goes out,
  // and its answer is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_cmd_valid <= 1'b0;
      command_stale <= 1'b0;
    end else begin
      if (command_take) begin
        mem_cmd_valid <= 1'b1;
      end else if (command_sent) begin
        mem_cmd_valid <= 1'b0;
      end
      command_stale <= (command_stale || !cross_rst_n) && !command_take;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_cmd_write <= 1'b0;
      mem_cmd_addr  <= '0;
    end else if (command_take) begin
      mem_cmd_write <= next_is_write;
      mem_cmd_addr  <= command_data[PORT_ADDR_BITS-1:0];
    end
  end

  assign read_sent  = command_sent && !mem_cmd_write;
  assign write_sent = command_sent && mem_cmd_write;
  assign stale_sent = command_stale;

  // ==========================================================================
  // Write line
  // ==========================================================================

  // Sixteen beats follow a write command that has been taken. If the core
  // side resets in mid-line, the rest of the line is zeros with failing
  // CRCs, so the far end rejects it.
  assign cut_now       = line_cut || !cross_rst_n || !beat_avail;
  assign beat_take     = sending && !cut_now;
  assign send_valid    = sending;
  assign send_position = send_count;
  assign send_payload  = cut_now ? '0 : beat_data;
  assign send_poison   = cut_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending    <= 1'b0;
      send_count <= '0;
      line_cut   <= 1'b0;
    end else if (write_sent) begin
      sending    <= 1'b1;
      send_count <= '0;
      line_cut   <= command_stale;
    end else if (sending) begin
      sending    <= send_count != 4'(LINE_BEATS - 1);
      send_count <= send_count + 1'b1;
      line_cut   <= cut_now;
    end
  end

  beats_ready_in_line : assert property (@(posedge clk) disable iff (!rst_n || !cross_rst_n) sending && !line_cut |-> beat_avail);

endmodule
