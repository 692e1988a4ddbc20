// ============================================================================
// raim_read_return.sv : read-return buffer and host drain of one port
// ============================================================================

module raim_read_return
  import raim_pkg::*;
  import raim_top_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Decoded data from the partition
  input  logic                    rd_valid,
  input  logic [REQ_TAG_BITS-1:0] rd_tag,
  input  logic [BEAT_INDEX-1:0]   rd_beat,
  input  logic [DATA_BITS-1:0]    rd_data,

  // Drain requests from the ordering unit
  input  logic                    drain_start,
  input  logic [SLOT_BITS-1:0]    drain_slot,
  input  logic [TAG_BITS-1:0]     drain_tag,
  input  logic [1:0]              drain_status,
  output logic                    drain_ready,
  output logic                    drain_done,
  output logic [SLOT_BITS-1:0]    drain_done_slot,

  // Old-line reads of the write-merge unit
  input  logic                    lock_request,
  output logic                    lock_grant,
  input  logic                    merge_read,
  input  logic [6:0]              merge_read_addr,
  output logic [DATA_BITS-1:0]    read_data,

  // Host read-return channel
  output logic                    host_valid,
  output logic [DATA_BITS-1:0]    host_data,
  output logic [TAG_BITS-1:0]     host_tag,
  output logic                    host_first,
  output logic                    host_last,
  output logic [1:0]              host_status
);

  // --------------------------------------------------------------------------
  // Write port
  // --------------------------------------------------------------------------

  // Write stage: address and data register
  localparam int WRITE_STAGES = 1;
  localparam int POP_TO_WRITE = raim_code_pkg::DECODER_LATENCY + 1 + WRITE_STAGES + 1;

  logic                 sram_write;
  logic [6:0]           sram_write_addr;
  logic [DATA_BITS-1:0] sram_write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_write <= 1'b0;
    end else begin
      sram_write <= rd_valid && rd_tag[REQ_TAG_BITS-1];
    end
  end

  always_ff @(posedge clk) begin
    sram_write_addr <= {rd_tag[SLOT_BITS-1:0], rd_beat};
  end

  logic write_clk;

  raim_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (rd_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    sram_write_data <= rd_data;
  end

  // --------------------------------------------------------------------------
  // Read port
  // --------------------------------------------------------------------------

  logic                  drain_active;
  logic [SLOT_BITS-1:0]  active_slot;
  logic [BEAT_INDEX-1:0] active_beat;
  logic [TAG_BITS-1:0]   active_tag;
  logic [1:0]            active_status;

  logic                  sram_read;
  logic [6:0]            sram_read_addr;

  assign sram_read      = drain_active || (lock_grant && merge_read);
  assign sram_read_addr = drain_active ? {active_slot, active_beat} : merge_read_addr;

  raim_rr_sram u_sram (
    .clk        (clk),
    .write      (sram_write),
    .write_addr (sram_write_addr),
    .write_data (sram_write_data),
    .read       (sram_read),
    .read_addr  (sram_read_addr),
    .read_data  (read_data)
  );

  // Read port owner: a drain runs 16 cycles without a break, so the merge
  // unit takes the port only between drains, and no drain starts while it asks.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_grant <= 1'b0;
    end else begin
      lock_grant <= lock_request && !drain_active;
    end
  end

  assign drain_ready = !drain_active && !lock_request && !lock_grant;

  // Drain sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      active_beat  <= '0;
    end else if (drain_start && drain_ready) begin
      drain_active <= 1'b1;
      active_beat  <= '0;
    end else if (drain_active) begin
      active_beat  <= active_beat + 1'b1;
      if (active_beat == BEAT_INDEX'(LINE_BEATS - 1)) begin
        drain_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_start && drain_ready) begin
      active_slot   <= drain_slot;
      active_tag    <= drain_tag;
      active_status <= drain_status;
    end
  end

  assign drain_done      = drain_active && (active_beat == BEAT_INDEX'(LINE_BEATS - 1));
  assign drain_done_slot = active_slot;

  // --------------------------------------------------------------------------
  // Host outputs
  // --------------------------------------------------------------------------

  // Read stage
  logic stage_valid;
  logic stage_first;
  logic stage_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_first <= 1'b0;
      stage_last  <= 1'b0;
    end else begin
      stage_valid <= drain_active;
      stage_first <= drain_active && (active_beat == '0);
      stage_last  <= drain_done;
    end
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_valid <= 1'b0;
      host_first <= 1'b0;
      host_last  <= 1'b0;
    end else begin
      host_valid <= stage_valid;
      host_first <= stage_first;
      host_last  <= stage_last;
    end
  end

  // The drain registers change only at the next start, which is at least one
  // cycle after the last read, so beat 0 still finds its own tag here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_tag    <= '0;
      host_status <= '0;
    end else if (stage_first) begin
      host_tag    <= active_tag;
      host_status <= active_status;
    end
  end

  logic data_clk;

  raim_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    host_data <= read_data;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // A beat is on the write pins one cycle after rd_valid and stored at the
  // next edge, DECODER_LATENCY + 3 edges after its pop, and the return slot
  // timing of the cache allows at most 14.
  write_latency: assert property (@(posedge clk) disable iff (!rst_n)
    rd_valid && rd_tag[REQ_TAG_BITS-1] |=>
      (POP_TO_WRITE <= 14) && sram_write && (sram_write_addr == $past({rd_tag[SLOT_BITS-1:0], rd_beat})));

  drain_exclusive: assert property (@(posedge clk) disable iff (!rst_n)
    !(drain_active && lock_grant));

endmodule
