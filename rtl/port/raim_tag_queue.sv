// ============================================================================
// raim_tag_queue.sv : in-order queue of request tags
// ============================================================================

module raim_tag_queue
  import raim_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        push,
  input  logic [REQ_TAG_BITS-1:0]     push_tag,
  input  logic                        pop,
  output logic [REQ_TAG_BITS-1:0]     head_tag,
  output logic [$clog2(DEPTH):0]      count
);

  localparam int ADDR_BITS = $clog2(DEPTH);

  logic [REQ_TAG_BITS-1:0] entry [DEPTH];
  logic [ADDR_BITS-1:0]    write_addr;
  logic [ADDR_BITS-1:0]    read_addr;
  logic                    pop_taken;

  // An answer with no request behind it leaves the queue as it is
  assign pop_taken = pop && count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_addr <= '0;
      read_addr  <= '0;
      count      <= '0;
    end else begin
      if (push) begin
        write_addr <= write_addr + 1'b1;
      end
      if (pop_taken) begin
        read_addr <= read_addr + 1'b1;
      end
      count <= count + ($clog2(DEPTH) + 1)'(push) - ($clog2(DEPTH) + 1)'(pop_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_addr] <= push_tag;
    end
  end

  assign head_tag = entry[read_addr];

endmodule
