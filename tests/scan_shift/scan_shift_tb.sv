// ============================================================================
// scan_shift_tb.sv : patterns shifted through every scan chain
// ============================================================================

module scan_shift_tb #(
  parameter bit TOP_LEVEL = 1'b0
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = TOP_LEVEL ? 40 : 8;

  // Pattern bits beyond the longest chain, so that every flop of every
  // chain holds pattern bits at the same time
  localparam int PATTERN_EXTRA = 64;

  string chain_list = "";
  int    chain_length [CHAINS];
  int    errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // --------------------------------------------------------------------------
  // Clocks and design
  // --------------------------------------------------------------------------

  logic clk_scan = 1'b0;

  initial begin
    forever #5.000 clk_scan = !clk_scan;
  end

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  if (TOP_LEVEL) begin : g_top
    raim_top dut (
      .clk_core     (1'b0),
      .clk_mem_fast (1'b0),
      .clk_mem_slow (1'b0),
      .clk_scan     (clk_scan),
      .rst_core_n   (1'b1),
      .rst_mem0_n   (1'b1),
      .rst_mem1_n   (1'b1),
      .rst_mem2_n   (1'b1),
      .rst_mem3_n   (1'b1),
      .scan_mode    (1'b1),
      .scan_en      (1'b1),
      .scan_in      (scan_in),
      .scan_out     (scan_out)
    );
  end else begin : g_port
    raim_port dut (
      .clk_core     (1'b0),
      .clk_mem_fast (1'b0),
      .clk_mem_slow (1'b0),
      .clk_scan     (clk_scan),
      .rst_core_n   (1'b1),
      .rst_mem_n    (1'b1),
      .scan_mode    (1'b1),
      .scan_en      (1'b1),
      .scan_in      (scan_in),
      .scan_out     (scan_out)
    );
  end

  // --------------------------------------------------------------------------
  // Chain list
  // --------------------------------------------------------------------------

  // One line per chain: index and flop count
  task automatic read_chain_list();
    int    handle;
    string line;
    int    index;
    int    flops;
    bit    listed [CHAINS];

    if (!$value$plusargs("chains=%s", chain_list)) begin
      fail("no chain list given (+chains=FILE)");
      return;
    end
    handle = $fopen(chain_list, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", chain_list));
      return;
    end
    while ($fgets(line, handle)) begin
      if ($sscanf(line, "%d %d", index, flops) != 2 || index < 0 || index >= CHAINS || flops <= 0) begin
        fail($sformatf("unparsed line in %s: %s", chain_list, line));
        continue;
      end
      if (listed[index]) fail($sformatf("chain %0d listed twice", index));
      listed[index] = 1'b1;
      chain_length[index] = flops;
    end
    $fclose(handle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain]) fail($sformatf("chain %0d missing from %s", chain, chain_list));
    end
  endtask

  // --------------------------------------------------------------------------
  // Stream
  // --------------------------------------------------------------------------

  // Bit m of chain c enters at the rising edge after falling edge m. Zeros
  // first put every flop into a known state, then each chain gets its own
  // pseudo-random pattern, then zeros push the pattern out.
  logic [CHAINS-1:0] stream [$];
  int                longest;
  int                flops_total;

  function automatic bit next_bit(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[31];
  endfunction

  // Multiples of an odd constant differ for every chain, so no two chains
  // start from the same state.
  task automatic build_stream();
    int unsigned       state [CHAINS];
    int unsigned       seed;
    logic [CHAINS-1:0] word;
    int                pattern_bits;

    seed = $urandom;
    longest = 0;
    flops_total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (chain_length[chain] > longest) ? chain_length[chain] : longest;
      flops_total += chain_length[chain];
      state[chain] = (32'(chain) + 1) * 32'h9E37_79B9 ^ seed;
      if (state[chain] == 0) state[chain] = 32'h2545_F491;
    end
    pattern_bits = longest + PATTERN_EXTRA;

    for (int m = 0; m < longest; m++) stream.push_back('0);
    for (int m = 0; m < pattern_bits; m++) begin
      for (int chain = 0; chain < CHAINS; chain++) word[chain] = next_bit(state[chain]);
      stream.push_back(word);
    end
    for (int m = 0; m < longest; m++) stream.push_back('0);
  endtask

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------

  // Each flop has only QN, so a chain of odd length returns the complement.
  int   mismatches [CHAINS];
  int   unknowns [CHAINS];
  int   compared [CHAINS];
  int   first_cycle [CHAINS];
  bit   first_seen [CHAINS];
  bit   first_expected [CHAINS];
  logic first_value [CHAINS];

  task automatic shift();
    bit   expected;
    logic value;

    for (int m = 0; m < stream.size(); m++) begin
      @(negedge clk_scan);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (m < chain_length[chain]) continue;
        expected = stream[m - chain_length[chain]][chain] ^ chain_length[chain][0];
        value = scan_out[chain];
        compared[chain]++;
        if (value === expected) continue;
        if ($isunknown(value)) unknowns[chain]++;
        else mismatches[chain]++;
        if (!first_seen[chain]) begin
          first_seen[chain] = 1'b1;
          first_cycle[chain] = m;
          first_expected[chain] = expected;
          first_value[chain] = value;
        end
      end
      scan_in = stream[m];
    end
  endtask

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  initial begin
    int wrong;

    read_chain_list();
    if (errors == 0) begin
      build_stream();
      $display("NOTE %0d chains, %0d flops, longest %0d, %0d shift cycles", CHAINS, flops_total, longest, stream.size());
      shift();
    end

    wrong = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!first_seen[chain]) continue;
      wrong++;
      $display("ERROR chain %0d (%0d flops): %0d wrong and %0d unknown of %0d bits, first at shift cycle %0d, %b for %b",
               chain, chain_length[chain], mismatches[chain], unknowns[chain], compared[chain], first_cycle[chain],
               first_value[chain], first_expected[chain]);
    end

    if (errors == 0 && wrong == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops", CHAINS, flops_total);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains wrong, %0d bench errors", wrong, CHAINS, errors);
      $error("scan shift check failed");
    end
    $finish;
  end

endmodule
