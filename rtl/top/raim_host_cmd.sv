// ============================================================================
// raim_host_cmd.sv : host command pin register and acceptance check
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

  // Room in each port's tables
  input  logic [PORTS-1:0]                    port_can_read,
  input  logic [PORTS-1:0]                    port_can_write,
  input  logic [PORTS-1:0]                    port_can_partial,
  input  logic [PORTS-1:0][ENTRY_BITS-1:0]    port_free_entry,
  input  logic [PORTS-1:0][SLOT_BITS-1:0]     port_free_slot,
  input  logic                                queue_space,

  // Command to one port
  output logic [PORTS-1:0]                    cmd_waiting,
  output logic [PORTS-1:0]                    cmd_accept,
  output logic                                cmd_write,
  output logic                                cmd_partial,
  output logic [PORT_ADDR_BITS-1:0]           cmd_addr,
  output logic [TAG_BITS-1:0]                 cmd_tag,

  // Write order for the write-data channel
  output logic                                queue_push,
  output logic [1:0]                          queue_port,
  output logic [ENTRY_BITS-1:0]               queue_entry,
  output logic [SLOT_BITS-1:0]                queue_slot,
  output logic                                queue_partial
);

  // --------------------------------------------------------------------------
  // Pin register
  // --------------------------------------------------------------------------

  logic                      held;
  logic                      held_write;
  logic                      held_partial;
  logic [HOST_ADDR_BITS-1:0] held_addr;
  logic [TAG_BITS-1:0]       held_tag;
  logic                      taken;
  logic                      accept;
  logic                      held_next;

  assign taken     = host_cmd_valid && host_cmd_ready;
  assign held_next = taken || (held && !accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held           <= 1'b0;
      host_cmd_ready <= 1'b0;
    end else begin
      held           <= held_next;
      host_cmd_ready <= enable && !held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      held_write   <= host_cmd_write;
      held_partial <= host_cmd_write && host_cmd_partial;
      held_addr    <= host_cmd_addr;
      held_tag     <= host_cmd_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Acceptance check
  // --------------------------------------------------------------------------

  logic [1:0] port;
  logic       room;

  assign port = held_addr[1:0];

  always_comb begin
    if (!held_write) begin
      room = port_can_read[port];
    end else if (!held_partial) begin
      room = port_can_write[port] && queue_space;
    end else begin
      room = port_can_partial[port] && queue_space;
    end
  end

  assign accept = held && enable && room;

  always_comb begin
    cmd_waiting = '0;
    cmd_accept  = '0;
    cmd_waiting[port] = held;
    cmd_accept[port]  = accept;
  end

  assign cmd_write   = held_write;
  assign cmd_partial = held_partial;
  assign cmd_addr    = held_addr[HOST_ADDR_BITS-1:2];
  assign cmd_tag     = held_tag;

  assign queue_push    = accept && held_write;
  assign queue_port    = port;
  assign queue_entry   = port_free_entry[port];
  assign queue_slot    = port_free_slot[port];
  assign queue_partial = held_partial;

endmodule
