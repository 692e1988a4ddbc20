// ============================================================================
// raim_cross_fifo.sv : two-clock FIFO with Gray pointers
// ============================================================================

module raim_cross_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  // Write side
  input  logic                          clk_write,
  input  logic                          write_rst_n,
  input  logic                          test_enable,
  input  logic                          write,
  input  logic [WIDTH-1:0]              write_data,
  output logic [$clog2(DEPTH):0]        write_fill,

  // Read side
  input  logic                          clk_read,
  input  logic                          read_rst_n,
  input  logic                          take,
  output logic                          avail,
  output logic [WIDTH-1:0]              read_data
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int PTR_BITS  = ADDR_BITS + 1;

  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] from_gray(input logic [PTR_BITS-1:0] gray);
    logic [PTR_BITS-1:0] value;
    value = gray;
    for (int bit_index = PTR_BITS - 2; bit_index >= 0; bit_index--) begin
      value[bit_index] = value[bit_index + 1] ^ gray[bit_index];
    end
    from_gray = value;
  endfunction

  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] write_gray;
  logic [PTR_BITS-1:0] read_gray_seen;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS-1:0] read_gray;
  logic [PTR_BITS-1:0] write_gray_seen;
  logic [DEPTH-1:0]    entry_clk;
  logic [WIDTH-1:0]    entry [DEPTH];

  // ==========================================================================
  // Write side
  // ==========================================================================

  always_ff @(posedge clk_write) begin
    if (!write_rst_n) begin
      write_ptr  <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_ptr  <= write_ptr + 1'b1;
      write_gray <= to_gray(write_ptr + 1'b1);
    end
  end

  raim_sync #(
    .WIDTH (PTR_BITS)
  ) u_read_sync (
    .clk   (clk_write),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  assign write_fill = write_ptr - from_gray(read_gray_seen);

  // Entries
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    raim_clock_gate u_entry_gate (
      .clk         (clk_write),
      .enable      (write && write_ptr[ADDR_BITS-1:0] == ADDR_BITS'(slot)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[slot])
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk[slot]) begin
      value <= write_data;
    end

    assign entry[slot] = value;
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  raim_sync #(
    .WIDTH (PTR_BITS)
  ) u_write_sync (
    .clk   (clk_read),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  always_ff @(posedge clk_read) begin
    if (!read_rst_n) begin
      read_ptr  <= '0;
      read_gray <= '0;
    end else if (take) begin
      read_ptr  <= read_ptr + 1'b1;
      read_gray <= to_gray(read_ptr + 1'b1);
    end
  end

  assign avail     = write_gray_seen != read_gray;
  assign read_data = entry[read_ptr[ADDR_BITS-1:0]];

  write_needs_room : assert property (@(posedge clk_write) disable iff (!write_rst_n) write |-> write_fill < (ADDR_BITS + 1)'(DEPTH));
  take_needs_entry : assert property (@(posedge clk_read) disable iff (!read_rst_n) take |-> avail);

endmodule
