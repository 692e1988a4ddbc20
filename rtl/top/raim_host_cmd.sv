// ============================================================================
// raim_host_cmd.sv : host command pins, port credits and distribution
// ============================================================================

module raim_host_cmd
  import raim_pkg::*;
  import raim_top_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                enable,

  // Host pins
  input  logic                                host_cmd_valid,
  output logic                                host_cmd_ready,
  input  logic                                host_cmd_write,
  input  logic                                host_cmd_partial,
  input  logic [HOST_ADDR_BITS-1:0]           host_cmd_addr,
  input  logic [TAG_BITS-1:0]                 host_cmd_tag,

  // Credits returned by the slices
  input  logic [PORTS-1:0][1:0]               credit_slot,
  input  logic [PORTS-1:0]                    credit_entry,
  input  logic [PORTS-1:0]                    credit_log,
  input  logic                                queue_space,

  // Command to one slice
  output logic [PORTS-1:0]                    cmd_valid,
  output logic                                cmd_write,
  output logic                                cmd_partial,
  output logic [PORT_ADDR_BITS-1:0]           cmd_addr,
  output logic [TAG_BITS-1:0]                 cmd_tag,

  // Write order for the write-data channel
  output logic                                queue_push,
  output logic [1:0]                          queue_port
);

  // --------------------------------------------------------------------------
  // Pin buffer
  // --------------------------------------------------------------------------

  // Two places, so that a command can be taken in every cycle while
  // host_cmd_ready stays a register output.
  logic                      place_write   [2];
  logic                      place_partial [2];
  logic [HOST_ADDR_BITS-1:0] place_addr    [2];
  logic [TAG_BITS-1:0]       place_tag     [2];

  logic [1:0] count;
  logic [1:0] count_next;
  logic       write_place;
  logic       read_place;
  logic       taken;
  logic       accept;

  assign taken      = host_cmd_valid && host_cmd_ready;
  assign count_next = count + 2'(taken) - 2'(accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count          <= '0;
      write_place    <= 1'b0;
      read_place     <= 1'b0;
      host_cmd_ready <= 1'b0;
    end else begin
      count          <= count_next;
      host_cmd_ready <= enable && (count_next != 2'd2);
      if (taken) begin
        write_place <= !write_place;
      end
      if (accept) begin
        read_place <= !read_place;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      place_write[write_place]   <= host_cmd_write;
      place_partial[write_place] <= host_cmd_write && host_cmd_partial;
      place_addr[write_place]    <= host_cmd_addr;
      place_tag[write_place]     <= host_cmd_tag;
    end
  end

  logic                      head_valid;
  logic                      head_write;
  logic                      head_partial;
  logic [HOST_ADDR_BITS-1:0] head_addr;
  logic [1:0]                port;

  assign head_valid   = (count != 2'd0);
  assign head_write   = place_write[read_place];
  assign head_partial = place_partial[read_place];
  assign head_addr    = place_addr[read_place];
  assign port         = head_addr[1:0];

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  // Each slice keeps a reserve for its scrub outside these pools, so a
  // command that is sent with credits always finds its slot, entry and log
  // places free when it arrives.
  logic [PORTS-1:0][1:0]              returned_slot;
  logic [PORTS-1:0]                   returned_entry;
  logic [PORTS-1:0]                   returned_log;
  logic [PORTS-1:0][SLOT_BITS-1:0]    slot_credits;
  logic [PORTS-1:0][ENTRY_BITS-1:0]   entry_credits;
  logic [PORTS-1:0][LOG_BITS-1:0]     log_credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned_slot  <= '0;
      returned_entry <= '0;
      returned_log   <= '0;
    end else begin
      returned_slot  <= credit_slot;
      returned_entry <= credit_entry;
      returned_log   <= credit_log;
    end
  end

  logic need_slot;
  logic need_entry;
  logic need_two;
  logic room;
  logic partial_before;
  logic [1:0] partial_port;

  assign need_slot  = !head_write || head_partial;
  assign need_entry = head_write;
  assign need_two   = head_partial;

  // A partial write takes a second log place in the cycle after it arrives,
  // so its port takes no command in the next cycle.
  assign room = (!need_slot || slot_credits[port] != '0) &&
                (!need_entry || entry_credits[port] != '0) &&
                (log_credits[port] > LOG_BITS'(need_two)) &&
                (!head_write || queue_space) &&
                !(partial_before && partial_port == port);

  assign accept = head_valid && enable && room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        slot_credits[p]  <= SLOT_BITS'(HOST_SLOTS);
        entry_credits[p] <= ENTRY_BITS'(HOST_ENTRIES);
        log_credits[p]   <= LOG_BITS'(HOST_LOG_PLACES);
      end
      partial_before <= 1'b0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        slot_credits[p]  <= slot_credits[p] + SLOT_BITS'(returned_slot[p]) -
                            SLOT_BITS'(accept && port == 2'(p) && need_slot);
        entry_credits[p] <= entry_credits[p] + ENTRY_BITS'(returned_entry[p]) -
                            ENTRY_BITS'(accept && port == 2'(p) && need_entry);
        log_credits[p]   <= log_credits[p] + LOG_BITS'(returned_log[p]) -
                            (accept && port == 2'(p) ? (need_two ? LOG_BITS'(2) : LOG_BITS'(1)) : '0);
      end
      partial_before <= accept && head_partial;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      partial_port <= port;
    end
  end

  // --------------------------------------------------------------------------
  // Distribution register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        cmd_valid[p] <= accept && port == 2'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      cmd_write   <= head_write;
      cmd_partial <= head_partial;
      cmd_addr    <= head_addr[HOST_ADDR_BITS-1:2];
      cmd_tag     <= place_tag[read_place];
    end
  end

  assign queue_push = accept && head_write;
  assign queue_port = port;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  for (genvar p = 0; p < PORTS; p++) begin : g_check
    credits_within_pools: assert property (@(posedge clk) disable iff (!rst_n)
      slot_credits[p] <= SLOT_BITS'(HOST_SLOTS) && entry_credits[p] <= ENTRY_BITS'(HOST_ENTRIES) &&
      log_credits[p] <= LOG_BITS'(HOST_LOG_PLACES));
  end

endmodule
