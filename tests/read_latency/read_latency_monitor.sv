// ============================================================================
// read_latency_monitor.sv : pop to read-return write, one port
// ============================================================================

module read_latency_monitor #(
  parameter int PORT = 0
) (
  input  logic       clk_core,
  input  logic       armed,
  input  logic       pop,
  input  logic [3:0] pop_beat,
  input  logic       write,
  input  logic [6:0] write_addr
);

  timeunit 1ns;
  timeprecision 1ps;

  // A pop still waiting after this many cycles has lost its write
  localparam int ORPHAN_CYCLES = 64;

  typedef struct {
    longint     cycle;
    logic [3:0] beat;
  } pop_t;

  // --------------------------------------------------------------------------
  // Results, read by the bench
  // --------------------------------------------------------------------------

  int     errors = 0;
  int     codewords = 0;
  int     orphan_pops = 0;
  int     orphan_writes = 0;
  int     worst = 0;
  int     best = 1_000_000;
  longint worst_at = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) $display("ERROR %0.3f ns: port %0d: %s", $realtime, PORT, message);
  endfunction

  // --------------------------------------------------------------------------
  // Pairing
  // --------------------------------------------------------------------------

  // Values read at the rising edge are those that the edge samples, because
  // every register of the design updates after it.
  pop_t   waiting [$];
  longint cycle = 0;

  always @(posedge clk_core) begin
    pop_t popped;
    int   latency;

    cycle++;
    if (armed) begin
      if ($isunknown({pop, write})) fail($sformatf("pop %b or SRAM write %b unknown", pop, write));

      if (write === 1'b1) begin
        if (waiting.size() == 0) begin
          orphan_writes++;
          fail($sformatf("SRAM write to 0x%02h without a pop", write_addr));
        end else begin
          popped = waiting.pop_front();
          latency = int'(cycle - popped.cycle);
          codewords++;
          if (write_addr[3:0] !== popped.beat) begin
            fail($sformatf("SRAM write of beat %0d paired with the pop of beat %0d at cycle %0d", write_addr[3:0],
                           popped.beat, popped.cycle));
          end
          if (latency > worst) begin
            worst = latency;
            worst_at = cycle;
          end
          if (latency < best) best = latency;
        end
      end

      if (pop === 1'b1) waiting.push_back('{cycle, pop_beat});

      while (waiting.size() > 0 && cycle - waiting[0].cycle > ORPHAN_CYCLES) begin
        popped = waiting.pop_front();
        orphan_pops++;
        fail($sformatf("pop of beat %0d at cycle %0d reached no SRAM write", popped.beat, popped.cycle));
      end
    end
  end

  // Pops left at the end of the run count as lost
  function automatic void close();
    orphan_pops += waiting.size();
    if (waiting.size() > 0) fail($sformatf("%0d pops without an SRAM write at the end", waiting.size()));
    waiting.delete();
  endfunction

  function automatic void report();
    $display("FIGURE port %0d: %0d codewords, %0d lines, pop to SRAM write %0d to %0d cycles", PORT, codewords,
             codewords / 16, (codewords > 0) ? best : 0, worst);
  endfunction

endmodule
