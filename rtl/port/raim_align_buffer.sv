// ============================================================================
// raim_align_buffer.sv : skew buffer of one channel into the core clock
// ============================================================================

module raim_align_buffer
  import raim_pkg::*;
#(
  parameter int DEPTH      = 6,
  parameter bit KEEP_JOINS = 1'b0
) (
  // Write side, port clock
  input  logic                    clk_port,
  input  logic                    port_rst_n,
  input  logic                    test_enable,
  input  logic                    write,
  input  logic                    write_start,
  input  logic                    write_leading,
  input  logic [ANSWER_BITS-1:0]  write_answer,
  input  logic                    write_step,
  input  logic [CHANNELS-1:0]     write_joins,
  input  logic                    write_fail,
  input  logic [PAYLOAD_BITS-1:0] write_payload,

  // Read side, core clock
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    take,
  output logic                    avail,
  output logic                    near_full,
  output logic                    backlog,
  output logic                    head_start,
  output logic                    head_leading,
  output logic [ANSWER_BITS-1:0]  head_answer,
  output logic                    head_step,
  output logic [CHANNELS-1:0]     head_joins,
  output logic                    head_fail,
  output logic [PAYLOAD_BITS-1:0] head_payload
);

  // The pointers run through 2 x DEPTH states. Their Gray code is the middle
  // of a reflected code, XORed with the code of the first state so that the
  // reset state is all zeros on both sides of the synchronizer.
  localparam int STATES     = 2 * DEPTH;
  localparam int PTR_BITS   = $clog2(STATES);
  localparam int OFFSET     = ((1 << PTR_BITS) - STATES) / 2;
  localparam int ENTRY_BITS = PAYLOAD_BITS + ANSWER_BITS + 4;
  localparam int NEAR_FULL  = DEPTH - 2;

  localparam logic [PTR_BITS-1:0] FIRST_CODE = PTR_BITS'(OFFSET);
  localparam logic [PTR_BITS-1:0] LAST_CODE  = PTR_BITS'(OFFSET + STATES - 1);
  localparam logic [PTR_BITS-1:0] GRAY_BASE  = FIRST_CODE ^ (FIRST_CODE >> 1);

  function automatic logic [PTR_BITS-1:0] next_code(input logic [PTR_BITS-1:0] code);
    next_code = code == LAST_CODE ? FIRST_CODE : code + 1'b1;
  endfunction

  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] code);
    to_gray = code ^ (code >> 1) ^ GRAY_BASE;
  endfunction

  function automatic logic [PTR_BITS-1:0] code_after(input int steps);
    code_after = FIRST_CODE;
    for (int step = 0; step < steps; step++) begin
      code_after = next_code(code_after);
    end
  endfunction

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic [PTR_BITS-1:0]   write_code;
  logic [PTR_BITS-1:0]   write_gray;
  logic [DEPTH-1:0]      write_slot;
  logic [DEPTH-1:0]      entry_clk;
  logic [ENTRY_BITS-1:0] entry [DEPTH];

  always_ff @(posedge clk_port) begin
    if (!port_rst_n) begin
      write_code <= FIRST_CODE;
      write_gray <= '0;
      write_slot <= DEPTH'(1);
    end else if (write) begin
      write_code <= next_code(write_code);
      write_gray <= to_gray(next_code(write_code));
      write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
    end
  end

  // Entries
  // The writer never waits. Overflow is judged on the read side.
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic [ENTRY_BITS-1:0] value;

    raim_clock_gate u_entry_gate (
      .clk         (clk_port),
      .enable      (write && write_slot[slot]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[slot])
    );

    always_ff @(posedge entry_clk[slot]) begin
      value <= {write_answer, write_step, write_fail, write_leading, write_start, write_payload};
    end

    assign entry[slot] = value;
  end

  // Join masks, kept only where the partition has a skew window
  logic [CHANNELS-1:0] joins [DEPTH];

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_joins
    if (KEEP_JOINS) begin : g_kept
      logic [CHANNELS-1:0] value;

      always_ff @(posedge entry_clk[slot]) begin
        value <= write_joins;
      end

      assign joins[slot] = value;
    end else begin : g_none
      assign joins[slot] = '0;
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  // The read pointer is kept as the Gray codes of the next NEAR_FULL + 1
  // states, so that the fill tests are compares against registers and the
  // pop decision stays short.
  logic [PTR_BITS-1:0] seen_gray;
  logic [PTR_BITS-1:0] window [NEAR_FULL + 1];
  logic [PTR_BITS-1:0] window_end;
  logic [DEPTH-1:0]    read_slot;
  logic                inside_window;

  raim_sync #(
    .WIDTH (PTR_BITS)
  ) u_write_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (seen_gray)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int step = 0; step <= NEAR_FULL; step++) begin
        window[step] <= to_gray(code_after(step));
      end
      window_end <= code_after(NEAR_FULL);
      read_slot  <= DEPTH'(1);
    end else if (take) begin
      for (int step = 0; step < NEAR_FULL; step++) begin
        window[step] <= window[step + 1];
      end
      window[NEAR_FULL] <= to_gray(next_code(window_end));
      window_end        <= next_code(window_end);
      read_slot         <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
    end
  end

  // Fill as seen from the core clock
  always_comb begin
    inside_window = 1'b0;
    for (int step = 0; step < NEAR_FULL; step++) begin
      inside_window = inside_window || seen_gray == window[step];
    end
  end

  assign avail     = seen_gray != window[0];
  assign near_full = !inside_window;
  assign backlog   = avail && seen_gray != window[1];

  // Head entry
  always_comb begin
    {head_answer, head_step, head_fail, head_leading, head_start, head_payload} = '0;
    head_joins = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (read_slot[slot]) begin
        {head_answer, head_step, head_fail, head_leading, head_start, head_payload} = {head_answer, head_step, head_fail, head_leading, head_start, head_payload} | entry[slot];
        head_joins = head_joins | joins[slot];
      end
    end
  end

  take_needs_entry : assert property (@(posedge clk) disable iff (!rst_n) take |-> avail);

endmodule
