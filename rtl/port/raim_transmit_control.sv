// ============================================================================
// raim_transmit_control.sv : request and write-data intake
// ============================================================================

module raim_transmit_control
  import raim_pkg::*;
#(
  parameter int COMMAND_DEPTH = 4,
  parameter int BEAT_DEPTH    = 16,
  parameter int READ_TAGS     = 8,
  parameter int WRITE_TAGS    = 16
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_enable,
  input  logic                              accept_ok,

  // Requests and write data from the top
  input  logic                              req_valid,
  output logic                              req_ready,
  input  logic                              req_write,
  input  logic [PORT_ADDR_BITS-1:0]         req_addr,
  input  logic [REQ_TAG_BITS-1:0]           req_tag,
  input  logic                              wr_valid,
  output logic                              wr_ready,
  input  logic [DATA_BITS-1:0]              wr_data,
  input  logic                              wr_poison,

  // Encoder
  output logic                              encode_valid,
  output logic [DATA_BITS-1:0]              encode_data,
  output logic                              encode_last,
  output logic                              encode_poison,
  input  logic                              encoded_valid,
  input  logic                              encoded_last,

  // Crossings and tag queues
  input  logic [$clog2(COMMAND_DEPTH):0]    command_fill,
  input  logic [$clog2(BEAT_DEPTH):0]       beat_fill,
  output logic                              command_write,
  output logic [PORT_ADDR_BITS:0]           command_data,
  input  logic [$clog2(READ_TAGS):0]        read_tags,
  input  logic [$clog2(WRITE_TAGS):0]       write_tags,
  output logic                              read_tag_push,
  output logic                              write_tag_push,
  output logic [REQ_TAG_BITS-1:0]           tag_pushed,

  output logic                              link_idle
);

  typedef enum logic [1:0] {
    IDLE,
    DATA,
    DRAIN
  } state_t;

  localparam int FILL_BITS    = $clog2(BEAT_DEPTH) + 1;
  localparam int COMMAND_BITS = $clog2(COMMAND_DEPTH) + 1;
  localparam int READ_BITS    = $clog2(READ_TAGS) + 1;
  localparam int WRITE_BITS   = $clog2(WRITE_TAGS) + 1;

  // ==========================================================================
  // Request register
  // ==========================================================================

  // A request is taken into a register at the pins and acted on in the next
  // cycle, so the top's valid drives only this register and the ready flag.
  logic                       request_taken;
  logic                       held_valid;
  logic                       held_write;
  logic [PORT_ADDR_BITS-1:0]  held_addr;

  assign request_taken = req_valid && req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= request_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (request_taken) begin
      held_write <= req_write;
      held_addr  <= req_addr;
      tag_pushed <= req_tag;
    end
  end

  // ==========================================================================
  // Request sequence
  // ==========================================================================

  // A write command enters the crossing only after its sixteenth encoded
  // beat, so the link side never waits for data within a line.
  state_t                     state;
  logic [3:0]                 beat_count;
  logic [PORT_ADDR_BITS-1:0]  write_addr;
  logic                       beat_taken;
  logic                       last_beat;
  logic                       write_done;
  logic                       write_held;

  assign beat_taken = wr_valid && wr_ready;
  assign last_beat  = beat_count == 4'(LINE_BEATS - 1);
  assign write_done = state == DRAIN && encoded_valid && encoded_last;
  assign write_held = held_valid && held_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      beat_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (write_held) begin
            state <= DATA;
          end
        end
        DATA: begin
          if (beat_taken && last_beat) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (write_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (beat_taken) begin
        beat_count <= beat_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_held) begin
      write_addr <= held_addr;
    end
  end

  // Commands and tags
  assign command_write  = (held_valid && !held_write) || write_done;
  assign command_data   = write_done ? {1'b1, write_addr} : {1'b0, held_addr};
  assign read_tag_push  = held_valid && !held_write;
  assign write_tag_push = write_held;

  // ==========================================================================
  // Write data into the encoder
  // ==========================================================================

  logic                 data_clk;
  logic [FILL_BITS-1:0] beats_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      encode_valid  <= 1'b0;
      encode_last   <= 1'b0;
      beats_pending <= '0;
    end else begin
      encode_valid  <= beat_taken;
      encode_last   <= beat_taken && last_beat;
      beats_pending <= beats_pending + FILL_BITS'(beat_taken) - FILL_BITS'(encoded_valid);
    end
  end

  raim_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (beat_taken),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    encode_data   <= wr_data;
    encode_poison <= wr_poison;
  end

  // ==========================================================================
  // Ready flags
  // ==========================================================================

  // Both flags are registers and count a transfer in the current cycle as
  // taken. A request reaches the crossing and the tag queues two cycles after
  // it is taken, so three can be on their way. wr_ready drops for a cycle
  // after it is offered for the last beat, which keeps wr_valid out of it.
  // Beats inside the encoder count against the crossing's space.
  logic                   beat_room;
  logic                   request_room;
  logic                   idle_next;
  logic [FILL_BITS:0]     beats_committed;

  assign beats_committed = beat_fill + beats_pending + (FILL_BITS + 1)'(wr_ready);
  assign beat_room       = beats_committed < (FILL_BITS + 1)'(BEAT_DEPTH);
  assign request_room    = command_fill + COMMAND_BITS'(3) <= COMMAND_BITS'(COMMAND_DEPTH)
                        && read_tags + READ_BITS'(3) <= READ_BITS'(READ_TAGS)
                        && write_tags + WRITE_BITS'(3) <= WRITE_BITS'(WRITE_TAGS);
  assign idle_next       = (state == IDLE && !write_held) || write_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
      wr_ready  <= 1'b0;
      link_idle <= 1'b0;
    end else begin
      req_ready <= accept_ok && request_room && idle_next && !(request_taken && req_write);
      wr_ready  <= (state == DATA || write_held) && beat_room && !(state == DATA && last_beat && wr_ready);
      link_idle <= read_tags == '0 && write_tags == '0 && !held_valid && !request_taken;
    end
  end

endmodule
