// ============================================================================
// raim_port.sv : one memory port partition
// ============================================================================

module raim_port
  import raim_pkg::*;
#(
  parameter int ALIGN_DEPTH = 6
) (
  // Clocks and resets
  input  logic                      clk_core,
  input  logic                      clk_mem_fast,
  input  logic                      clk_mem_slow,
  input  logic                      clk_scan,
  input  logic                      rst_core_n,
  input  logic                      rst_mem_n,

  // Scan
  input  logic                      scan_mode,
  input  logic                      scan_en,
  input  logic [7:0]                scan_in,
  output logic [7:0]                scan_out,

  // Link receive
  input  logic [LINK_BITS-1:0]      mem_rx_data,
  input  logic [CHANNELS-1:0]       mem_rx_valid,
  input  logic [CHANNELS-1:0]       mem_rx_start,

  // Link transmit
  output logic [LINK_BITS-1:0]      mem_tx_data,
  output logic [CHANNELS-1:0]       mem_tx_valid,
  output logic [CHANNELS-1:0]       mem_tx_start,

  // Link commands and acknowledges
  output logic                      mem_cmd_valid,
  input  logic                      mem_cmd_ready,
  output logic                      mem_cmd_write,
  output logic [PORT_ADDR_BITS-1:0] mem_cmd_addr,
  input  logic                      mem_wack_valid,
  input  logic [CHANNELS-1:0]       mem_wack_ok,
  output logic                      mem_rate,

  // Requests from the top
  input  logic                      req_valid,
  output logic                      req_ready,
  input  logic                      req_write,
  input  logic [PORT_ADDR_BITS-1:0] req_addr,
  input  logic [REQ_TAG_BITS-1:0]   req_tag,
  input  logic                      wr_valid,
  output logic                      wr_ready,
  input  logic [DATA_BITS-1:0]      wr_data,

  // Decoded read data
  output logic                      rd_valid,
  output logic [REQ_TAG_BITS-1:0]   rd_tag,
  output logic [3:0]                rd_beat,
  output logic [DATA_BITS-1:0]      rd_data,
  output logic [1:0]                rd_status,

  // Line verdicts
  output logic                      line_valid,
  output logic [REQ_TAG_BITS-1:0]   line_tag,
  output logic [1:0]                line_status,

  // Write acknowledges
  output logic                      wack_valid,
  output logic [REQ_TAG_BITS-1:0]   wack_tag,
  output logic                      wack_ok,

  // Configuration
  input  logic                      cfg_mark_write,
  input  logic [2:0]                cfg_mark,
  input  logic                      cfg_hold_mark,
  input  logic                      rate_set,
  input  logic                      rate_value,

  // Status
  output logic [2:0]                mark,
  output logic                      crc_event,
  output logic                      rate_now,
  output logic                      link_up,
  output logic                      link_idle,
  output logic                      flush_busy
);

endmodule
