// ============================================================================
// raim_top.sv : RAIM data path with four port partitions
// ============================================================================

module raim_top
  import raim_pkg::*;
(
  // Clocks and resets
  input  logic                      clk_core,
  input  logic                      clk_mem_fast,
  input  logic                      clk_mem_slow,
  input  logic                      clk_scan,
  input  logic                      rst_core_n,
  input  logic                      rst_mem0_n,
  input  logic                      rst_mem1_n,
  input  logic                      rst_mem2_n,
  input  logic                      rst_mem3_n,

  // Scan
  input  logic                      scan_mode,
  input  logic                      scan_en,
  input  logic [39:0]               scan_in,
  output logic [39:0]               scan_out,

  // Host commands
  input  logic                      host_cmd_valid,
  output logic                      host_cmd_ready,
  input  logic                      host_cmd_write,
  input  logic                      host_cmd_partial,
  input  logic [HOST_ADDR_BITS-1:0] host_cmd_addr,
  input  logic [TAG_BITS-1:0]       host_cmd_tag,

  // Host write data
  input  logic                      host_wr_valid,
  output logic                      host_wr_ready,
  input  logic [DATA_BITS-1:0]      host_wr_data,
  input  logic [15:0]               host_wr_be,
  input  logic                      host_wr_last,

  // Host read returns, one channel per port
  output logic                      host_rd0_valid,
  output logic [DATA_BITS-1:0]      host_rd0_data,
  output logic [TAG_BITS-1:0]       host_rd0_tag,
  output logic                      host_rd0_first,
  output logic                      host_rd0_last,
  output logic [1:0]                host_rd0_status,
  output logic                      host_rd1_valid,
  output logic [DATA_BITS-1:0]      host_rd1_data,
  output logic [TAG_BITS-1:0]       host_rd1_tag,
  output logic                      host_rd1_first,
  output logic                      host_rd1_last,
  output logic [1:0]                host_rd1_status,
  output logic                      host_rd2_valid,
  output logic [DATA_BITS-1:0]      host_rd2_data,
  output logic [TAG_BITS-1:0]       host_rd2_tag,
  output logic                      host_rd2_first,
  output logic                      host_rd2_last,
  output logic [1:0]                host_rd2_status,
  output logic                      host_rd3_valid,
  output logic [DATA_BITS-1:0]      host_rd3_data,
  output logic [TAG_BITS-1:0]       host_rd3_tag,
  output logic                      host_rd3_first,
  output logic                      host_rd3_last,
  output logic [1:0]                host_rd3_status,

  // Register port
  input  logic                      reg_req,
  output logic                      reg_ack,
  input  logic                      reg_write,
  input  logic [7:0]                reg_addr,
  input  logic [31:0]               reg_wdata,
  output logic [31:0]               reg_rdata,

  // Memory link, port 0
  input  logic [LINK_BITS-1:0]      mem0_rx_data,
  input  logic [CHANNELS-1:0]       mem0_rx_valid,
  input  logic [CHANNELS-1:0]       mem0_rx_start,
  output logic [LINK_BITS-1:0]      mem0_tx_data,
  output logic [CHANNELS-1:0]       mem0_tx_valid,
  output logic [CHANNELS-1:0]       mem0_tx_start,
  output logic                      mem0_cmd_valid,
  input  logic                      mem0_cmd_ready,
  output logic                      mem0_cmd_write,
  output logic [PORT_ADDR_BITS-1:0] mem0_cmd_addr,
  input  logic                      mem0_wack_valid,
  input  logic [CHANNELS-1:0]       mem0_wack_ok,
  output logic                      mem0_rate,

  // Memory link, port 1
  input  logic [LINK_BITS-1:0]      mem1_rx_data,
  input  logic [CHANNELS-1:0]       mem1_rx_valid,
  input  logic [CHANNELS-1:0]       mem1_rx_start,
  output logic [LINK_BITS-1:0]      mem1_tx_data,
  output logic [CHANNELS-1:0]       mem1_tx_valid,
  output logic [CHANNELS-1:0]       mem1_tx_start,
  output logic                      mem1_cmd_valid,
  input  logic                      mem1_cmd_ready,
  output logic                      mem1_cmd_write,
  output logic [PORT_ADDR_BITS-1:0] mem1_cmd_addr,
  input  logic                      mem1_wack_valid,
  input  logic [CHANNELS-1:0]       mem1_wack_ok,
  output logic                      mem1_rate,

  // Memory link, port 2
  input  logic [LINK_BITS-1:0]      mem2_rx_data,
  input  logic [CHANNELS-1:0]       mem2_rx_valid,
  input  logic [CHANNELS-1:0]       mem2_rx_start,
  output logic [LINK_BITS-1:0]      mem2_tx_data,
  output logic [CHANNELS-1:0]       mem2_tx_valid,
  output logic [CHANNELS-1:0]       mem2_tx_start,
  output logic                      mem2_cmd_valid,
  input  logic                      mem2_cmd_ready,
  output logic                      mem2_cmd_write,
  output logic [PORT_ADDR_BITS-1:0] mem2_cmd_addr,
  input  logic                      mem2_wack_valid,
  input  logic [CHANNELS-1:0]       mem2_wack_ok,
  output logic                      mem2_rate,

  // Memory link, port 3
  input  logic [LINK_BITS-1:0]      mem3_rx_data,
  input  logic [CHANNELS-1:0]       mem3_rx_valid,
  input  logic [CHANNELS-1:0]       mem3_rx_start,
  output logic [LINK_BITS-1:0]      mem3_tx_data,
  output logic [CHANNELS-1:0]       mem3_tx_valid,
  output logic [CHANNELS-1:0]       mem3_tx_start,
  output logic                      mem3_cmd_valid,
  input  logic                      mem3_cmd_ready,
  output logic                      mem3_cmd_write,
  output logic [PORT_ADDR_BITS-1:0] mem3_cmd_addr,
  input  logic                      mem3_wack_valid,
  input  logic [CHANNELS-1:0]       mem3_wack_ok,
  output logic                      mem3_rate
);

endmodule
