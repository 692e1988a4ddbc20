// ============================================================================
// raim_top_unit_pkg.sv : far-end settings shared by the top unit bench
// ============================================================================

package raim_top_unit_pkg;

  typedef bit [27:0]   line_key_t;
  typedef bit [2047:0] line_data_t;

  // Far-end memory, by host line address, and the lines stored from a
  // poisoned write, which the partition reads back uncorrectable
  line_data_t memory [line_key_t];
  bit         memory_poison [line_key_t];

  // Error injection, by host line address
  int         read_fail   [line_key_t];
  bit         read_uncorr [line_key_t];
  bit         read_corr   [line_key_t];
  int         write_fail  [line_key_t];

  // Far-end timing in core cycles
  int         latency_min   = 20;
  int         latency_max   = 60;
  int         flush_cycles  = 12;
  int         quiet_cycles  = 40;
  int         ready_percent = 80;

  // Observations
  int         writes_seen   [line_key_t];
  int         rate_sets     [4];
  int         replays_checked;
  int         errors;

  // Contents of a line never written
  function automatic line_data_t initial_line(line_key_t key);
    line_data_t line;
    for (int i = 0; i < 64; i++) begin
      line[32*i +: 32] = {key[15:0], 16'(i)} ^ 32'h5A5A_0000 ^ {4'h0, key};
    end
    return line;
  endfunction

  function automatic line_data_t read_memory(line_key_t key);
    if (memory.exists(key)) begin
      return memory[key];
    end
    return initial_line(key);
  endfunction

  function automatic void clear_settings();
    memory.delete();
    memory_poison.delete();
    read_fail.delete();
    read_uncorr.delete();
    read_corr.delete();
    write_fail.delete();
    writes_seen.delete();
  endfunction

endpackage
