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

  import raim_top_pkg::*;

  // --------------------------------------------------------------------------
  // Clock, reset and scan
  // --------------------------------------------------------------------------

  logic clk;
  logic rst_n;

  raim_core_clock_mux u_core_clock_mux (
    .clk_core  (clk_core),
    .clk_scan  (clk_scan),
    .scan_mode (scan_mode),
    .clk_out   (clk)
  );

  raim_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_n)
  );

  // The top's own chains are stitched after synthesis
  logic [PORTS-1:0][7:0] port_scan_out;
  logic [7:0]            top_scan_out;

  raim_scan_ends #(
    .CHAINS (8)
  ) u_scan_ends (
    .scan_mode (scan_mode),
    .scan_in   (scan_in[39:32]),
    .chain_in  (),
    .chain_out ('0),
    .scan_out  (top_scan_out)
  );

  assign scan_out = {top_scan_out, port_scan_out[3], port_scan_out[2], port_scan_out[1], port_scan_out[0]};

  // --------------------------------------------------------------------------
  // Clean-up after a core reset
  // --------------------------------------------------------------------------

  // The partitions raise flush_busy a few cycles after their own reset
  // synchronizers release, and it passes two registers on its way here, so
  // it is read only after ten cycles.
  localparam logic [3:0] SETTLE_CYCLES = 4'd10;

  logic [PORTS-1:0] flush_busy;
  logic [PORTS-1:0] flush_busy_slice;
  logic [PORTS-1:0] flush_busy_seen;
  logic [3:0]       settle;
  logic             enable;

  always_ff @(posedge clk) begin
    flush_busy_seen <= flush_busy_slice;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
      enable <= 1'b0;
    end else begin
      if (settle != SETTLE_CYCLES) begin
        settle <= settle + 1'b1;
      end
      if (settle == SETTLE_CYCLES && flush_busy_seen == '0) begin
        enable <= 1'b1;
      end
    end
  end

  // Handshakes straight from their flops, which reset at the first edge
  logic host_cmd_ready_q;
  logic host_wr_ready_q;
  logic reg_ack_q;

  assign host_cmd_ready = host_cmd_ready_q;
  assign host_wr_ready  = host_wr_ready_q;
  assign reg_ack        = reg_ack_q;

  // --------------------------------------------------------------------------
  // Per-port signals
  // --------------------------------------------------------------------------

  // Link pins
  logic [PORTS-1:0][LINK_BITS-1:0]      mem_rx_data;
  logic [PORTS-1:0][CHANNELS-1:0]       mem_rx_valid;
  logic [PORTS-1:0][CHANNELS-1:0]       mem_rx_start;
  logic [PORTS-1:0][LINK_BITS-1:0]      mem_tx_data;
  logic [PORTS-1:0][CHANNELS-1:0]       mem_tx_valid;
  logic [PORTS-1:0][CHANNELS-1:0]       mem_tx_start;
  logic [PORTS-1:0]                     mem_cmd_valid;
  logic [PORTS-1:0]                     mem_cmd_ready;
  logic [PORTS-1:0]                     mem_cmd_write;
  logic [PORTS-1:0][PORT_ADDR_BITS-1:0] mem_cmd_addr;
  logic [PORTS-1:0]                     mem_wack_valid;
  logic [PORTS-1:0][CHANNELS-1:0]       mem_wack_ok;
  logic [PORTS-1:0]                     mem_rate;
  logic [PORTS-1:0]                     rst_mem_n;

  // Partition boundary
  logic [PORTS-1:0]                     req_valid;
  logic [PORTS-1:0]                     req_ready;
  logic [PORTS-1:0]                     req_write;
  logic [PORTS-1:0][PORT_ADDR_BITS-1:0] req_addr;
  logic [PORTS-1:0][REQ_TAG_BITS-1:0]   req_tag;
  logic [PORTS-1:0]                     wr_valid;
  logic [PORTS-1:0]                     wr_ready;
  logic [PORTS-1:0][DATA_BITS-1:0]      wr_data;
  logic [PORTS-1:0]                     wr_poison;
  logic [PORTS-1:0]                     rd_valid;
  logic [PORTS-1:0][REQ_TAG_BITS-1:0]   rd_tag;
  logic [PORTS-1:0][3:0]                rd_beat;
  logic [PORTS-1:0][DATA_BITS-1:0]      rd_data;
  logic [PORTS-1:0][1:0]                rd_status;
  logic [PORTS-1:0]                     line_valid;
  logic [PORTS-1:0][REQ_TAG_BITS-1:0]   line_tag;
  logic [PORTS-1:0][1:0]                line_status;
  logic [PORTS-1:0]                     wack_valid;
  logic [PORTS-1:0][REQ_TAG_BITS-1:0]   wack_tag;
  logic [PORTS-1:0]                     wack_ok;
  logic [PORTS-1:0]                     cfg_mark_write;
  logic [PORTS-1:0][2:0]                cfg_mark;
  logic [PORTS-1:0]                     cfg_hold_mark;
  logic [PORTS-1:0]                     rate_set;
  logic [PORTS-1:0]                     rate_value;
  logic [PORTS-1:0][2:0]                mark;
  logic [PORTS-1:0]                     crc_event;
  logic [PORTS-1:0]                     rate_now;
  logic [PORTS-1:0]                     link_up;
  logic [PORTS-1:0]                     link_idle;

  // Host read-return channels
  logic [PORTS-1:0]                     rd_host_valid;
  logic [PORTS-1:0][DATA_BITS-1:0]      rd_host_data;
  logic [PORTS-1:0][TAG_BITS-1:0]       rd_host_tag;
  logic [PORTS-1:0]                     rd_host_first;
  logic [PORTS-1:0]                     rd_host_last;
  logic [PORTS-1:0][1:0]                rd_host_status;

  // --------------------------------------------------------------------------
  // Pin mapping
  // --------------------------------------------------------------------------

  assign mem_rx_data    = {mem3_rx_data, mem2_rx_data, mem1_rx_data, mem0_rx_data};
  assign mem_rx_valid   = {mem3_rx_valid, mem2_rx_valid, mem1_rx_valid, mem0_rx_valid};
  assign mem_rx_start   = {mem3_rx_start, mem2_rx_start, mem1_rx_start, mem0_rx_start};
  assign mem_cmd_ready  = {mem3_cmd_ready, mem2_cmd_ready, mem1_cmd_ready, mem0_cmd_ready};
  assign mem_wack_valid = {mem3_wack_valid, mem2_wack_valid, mem1_wack_valid, mem0_wack_valid};
  assign mem_wack_ok    = {mem3_wack_ok, mem2_wack_ok, mem1_wack_ok, mem0_wack_ok};
  assign rst_mem_n      = {rst_mem3_n, rst_mem2_n, rst_mem1_n, rst_mem0_n};

  assign {mem3_tx_data, mem2_tx_data, mem1_tx_data, mem0_tx_data}             = mem_tx_data;
  assign {mem3_tx_valid, mem2_tx_valid, mem1_tx_valid, mem0_tx_valid}         = mem_tx_valid;
  assign {mem3_tx_start, mem2_tx_start, mem1_tx_start, mem0_tx_start}         = mem_tx_start;
  assign {mem3_cmd_valid, mem2_cmd_valid, mem1_cmd_valid, mem0_cmd_valid}     = mem_cmd_valid;
  assign {mem3_cmd_write, mem2_cmd_write, mem1_cmd_write, mem0_cmd_write}     = mem_cmd_write;
  assign {mem3_cmd_addr, mem2_cmd_addr, mem1_cmd_addr, mem0_cmd_addr}         = mem_cmd_addr;
  assign {mem3_rate, mem2_rate, mem1_rate, mem0_rate}                         = mem_rate;

  assign {host_rd3_valid, host_rd2_valid, host_rd1_valid, host_rd0_valid}     = rd_host_valid;
  assign {host_rd3_data, host_rd2_data, host_rd1_data, host_rd0_data}         = rd_host_data;
  assign {host_rd3_tag, host_rd2_tag, host_rd1_tag, host_rd0_tag}             = rd_host_tag;
  assign {host_rd3_first, host_rd2_first, host_rd1_first, host_rd0_first}     = rd_host_first;
  assign {host_rd3_last, host_rd2_last, host_rd1_last, host_rd0_last}         = rd_host_last;
  assign {host_rd3_status, host_rd2_status, host_rd1_status, host_rd0_status} = rd_host_status;

  // --------------------------------------------------------------------------
  // Register block
  // --------------------------------------------------------------------------

  logic [3:0]                           retry_limit;
  logic                                 rate_write;
  logic [PORTS-1:0]                     rate_request;
  logic [PORTS-1:0]                     mark_write;
  logic [2:0]                           mark_value;
  logic                                 scrub_enable;
  logic [7:0]                           scrub_interval;
  logic [PORT_ADDR_BITS-1:0]            scrub_limit;
  logic [PORTS-1:0]                     rate_busy;
  logic [PORTS-1:0]                     rate_now_slice;
  logic [PORTS-1:0]                     rate_busy_slice;
  logic [PORTS-1:0][2:0]                mark_slice;
  logic [PORTS-1:0]                     crc_event_slice;
  logic [PORTS-1:0]                     line_corrected;
  logic [PORTS-1:0]                     line_uncorr;
  logic [PORTS-1:0]                     read_repeat;
  logic [PORTS-1:0]                     read_uncorr;
  logic [PORTS-1:0]                     scrub_uncorr;
  logic [PORTS-1:0]                     poison_written;
  logic [PORTS-1:0]                     write_lost;
  logic [PORTS-1:0][PORT_ADDR_BITS-1:0] error_addr;

  raim_regs u_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .enable         (enable),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack_q),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .retry_limit         (retry_limit),
    .rate_write          (rate_write),
    .rate_value          (rate_request),
    .mark_write          (mark_write),
    .mark_value          (mark_value),
    .scrub_enable        (scrub_enable),
    .scrub_interval      (scrub_interval),
    .scrub_limit         (scrub_limit),
    .port_rate_now       (rate_now_slice),
    .port_rate_busy      (rate_busy_slice),
    .port_mark           (mark_slice),
    .port_crc_event      (crc_event_slice),
    .port_line_corrected (line_corrected),
    .port_line_uncorr    (line_uncorr),
    .port_read_repeat    (read_repeat),
    .port_read_uncorr    (read_uncorr),
    .port_scrub_uncorr   (scrub_uncorr),
    .port_poison_written (poison_written),
    .port_write_lost     (write_lost),
    .port_error_addr     (error_addr)
  );

  // --------------------------------------------------------------------------
  // Port partitions
  // --------------------------------------------------------------------------

  raim_port u_port0 (
    .clk_core       (clk_core),
    .clk_mem_fast   (clk_mem_fast),
    .clk_mem_slow   (clk_mem_slow),
    .clk_scan       (clk_scan),
    .rst_core_n     (rst_core_n),
    .rst_mem_n      (rst_mem_n[0]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:0]),
    .scan_out       (port_scan_out[0]),
    .mem_rx_data    (mem_rx_data[0]),
    .mem_rx_valid   (mem_rx_valid[0]),
    .mem_rx_start   (mem_rx_start[0]),
    .mem_tx_data    (mem_tx_data[0]),
    .mem_tx_valid   (mem_tx_valid[0]),
    .mem_tx_start   (mem_tx_start[0]),
    .mem_cmd_valid  (mem_cmd_valid[0]),
    .mem_cmd_ready  (mem_cmd_ready[0]),
    .mem_cmd_write  (mem_cmd_write[0]),
    .mem_cmd_addr   (mem_cmd_addr[0]),
    .mem_wack_valid (mem_wack_valid[0]),
    .mem_wack_ok    (mem_wack_ok[0]),
    .mem_rate       (mem_rate[0]),
    .req_valid      (req_valid[0]),
    .req_ready      (req_ready[0]),
    .req_write      (req_write[0]),
    .req_addr       (req_addr[0]),
    .req_tag        (req_tag[0]),
    .wr_valid       (wr_valid[0]),
    .wr_ready       (wr_ready[0]),
    .wr_data        (wr_data[0]),
    .wr_poison      (wr_poison[0]),
    .rd_valid       (rd_valid[0]),
    .rd_tag         (rd_tag[0]),
    .rd_beat        (rd_beat[0]),
    .rd_data        (rd_data[0]),
    .rd_status      (rd_status[0]),
    .line_valid     (line_valid[0]),
    .line_tag       (line_tag[0]),
    .line_status    (line_status[0]),
    .wack_valid     (wack_valid[0]),
    .wack_tag       (wack_tag[0]),
    .wack_ok        (wack_ok[0]),
    .cfg_mark_write (cfg_mark_write[0]),
    .cfg_mark       (cfg_mark[0]),
    .cfg_hold_mark  (cfg_hold_mark[0]),
    .rate_set       (rate_set[0]),
    .rate_value     (rate_value[0]),
    .mark           (mark[0]),
    .crc_event      (crc_event[0]),
    .rate_now       (rate_now[0]),
    .link_up        (link_up[0]),
    .link_idle      (link_idle[0]),
    .flush_busy     (flush_busy[0])
  );

  raim_port u_port1 (
    .clk_core       (clk_core),
    .clk_mem_fast   (clk_mem_fast),
    .clk_mem_slow   (clk_mem_slow),
    .clk_scan       (clk_scan),
    .rst_core_n     (rst_core_n),
    .rst_mem_n      (rst_mem_n[1]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:8]),
    .scan_out       (port_scan_out[1]),
    .mem_rx_data    (mem_rx_data[1]),
    .mem_rx_valid   (mem_rx_valid[1]),
    .mem_rx_start   (mem_rx_start[1]),
    .mem_tx_data    (mem_tx_data[1]),
    .mem_tx_valid   (mem_tx_valid[1]),
    .mem_tx_start   (mem_tx_start[1]),
    .mem_cmd_valid  (mem_cmd_valid[1]),
    .mem_cmd_ready  (mem_cmd_ready[1]),
    .mem_cmd_write  (mem_cmd_write[1]),
    .mem_cmd_addr   (mem_cmd_addr[1]),
    .mem_wack_valid (mem_wack_valid[1]),
    .mem_wack_ok    (mem_wack_ok[1]),
    .mem_rate       (mem_rate[1]),
    .req_valid      (req_valid[1]),
    .req_ready      (req_ready[1]),
    .req_write      (req_write[1]),
    .req_addr       (req_addr[1]),
    .req_tag        (req_tag[1]),
    .wr_valid       (wr_valid[1]),
    .wr_ready       (wr_ready[1]),
    .wr_data        (wr_data[1]),
    .wr_poison      (wr_poison[1]),
    .rd_valid       (rd_valid[1]),
    .rd_tag         (rd_tag[1]),
    .rd_beat        (rd_beat[1]),
    .rd_data        (rd_data[1]),
    .rd_status      (rd_status[1]),
    .line_valid     (line_valid[1]),
    .line_tag       (line_tag[1]),
    .line_status    (line_status[1]),
    .wack_valid     (wack_valid[1]),
    .wack_tag       (wack_tag[1]),
    .wack_ok        (wack_ok[1]),
    .cfg_mark_write (cfg_mark_write[1]),
    .cfg_mark       (cfg_mark[1]),
    .cfg_hold_mark  (cfg_hold_mark[1]),
    .rate_set       (rate_set[1]),
    .rate_value     (rate_value[1]),
    .mark           (mark[1]),
    .crc_event      (crc_event[1]),
    .rate_now       (rate_now[1]),
    .link_up        (link_up[1]),
    .link_idle      (link_idle[1]),
    .flush_busy     (flush_busy[1])
  );

  raim_port u_port2 (
    .clk_core       (clk_core),
    .clk_mem_fast   (clk_mem_fast),
    .clk_mem_slow   (clk_mem_slow),
    .clk_scan       (clk_scan),
    .rst_core_n     (rst_core_n),
    .rst_mem_n      (rst_mem_n[2]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:16]),
    .scan_out       (port_scan_out[2]),
    .mem_rx_data    (mem_rx_data[2]),
    .mem_rx_valid   (mem_rx_valid[2]),
    .mem_rx_start   (mem_rx_start[2]),
    .mem_tx_data    (mem_tx_data[2]),
    .mem_tx_valid   (mem_tx_valid[2]),
    .mem_tx_start   (mem_tx_start[2]),
    .mem_cmd_valid  (mem_cmd_valid[2]),
    .mem_cmd_ready  (mem_cmd_ready[2]),
    .mem_cmd_write  (mem_cmd_write[2]),
    .mem_cmd_addr   (mem_cmd_addr[2]),
    .mem_wack_valid (mem_wack_valid[2]),
    .mem_wack_ok    (mem_wack_ok[2]),
    .mem_rate       (mem_rate[2]),
    .req_valid      (req_valid[2]),
    .req_ready      (req_ready[2]),
    .req_write      (req_write[2]),
    .req_addr       (req_addr[2]),
    .req_tag        (req_tag[2]),
    .wr_valid       (wr_valid[2]),
    .wr_ready       (wr_ready[2]),
    .wr_data        (wr_data[2]),
    .wr_poison      (wr_poison[2]),
    .rd_valid       (rd_valid[2]),
    .rd_tag         (rd_tag[2]),
    .rd_beat        (rd_beat[2]),
    .rd_data        (rd_data[2]),
    .rd_status      (rd_status[2]),
    .line_valid     (line_valid[2]),
    .line_tag       (line_tag[2]),
    .line_status    (line_status[2]),
    .wack_valid     (wack_valid[2]),
    .wack_tag       (wack_tag[2]),
    .wack_ok        (wack_ok[2]),
    .cfg_mark_write (cfg_mark_write[2]),
    .cfg_mark       (cfg_mark[2]),
    .cfg_hold_mark  (cfg_hold_mark[2]),
    .rate_set       (rate_set[2]),
    .rate_value     (rate_value[2]),
    .mark           (mark[2]),
    .crc_event      (crc_event[2]),
    .rate_now       (rate_now[2]),
    .link_up        (link_up[2]),
    .link_idle      (link_idle[2]),
    .flush_busy     (flush_busy[2])
  );

  raim_port u_port3 (
    .clk_core       (clk_core),
    .clk_mem_fast   (clk_mem_fast),
    .clk_mem_slow   (clk_mem_slow),
    .clk_scan       (clk_scan),
    .rst_core_n     (rst_core_n),
    .rst_mem_n      (rst_mem_n[3]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:24]),
    .scan_out       (port_scan_out[3]),
    .mem_rx_data    (mem_rx_data[3]),
    .mem_rx_valid   (mem_rx_valid[3]),
    .mem_rx_start   (mem_rx_start[3]),
    .mem_tx_data    (mem_tx_data[3]),
    .mem_tx_valid   (mem_tx_valid[3]),
    .mem_tx_start   (mem_tx_start[3]),
    .mem_cmd_valid  (mem_cmd_valid[3]),
    .mem_cmd_ready  (mem_cmd_ready[3]),
    .mem_cmd_write  (mem_cmd_write[3]),
    .mem_cmd_addr   (mem_cmd_addr[3]),
    .mem_wack_valid (mem_wack_valid[3]),
    .mem_wack_ok    (mem_wack_ok[3]),
    .mem_rate       (mem_rate[3]),
    .req_valid      (req_valid[3]),
    .req_ready      (req_ready[3]),
    .req_write      (req_write[3]),
    .req_addr       (req_addr[3]),
    .req_tag        (req_tag[3]),
    .wr_valid       (wr_valid[3]),
    .wr_ready       (wr_ready[3]),
    .wr_data        (wr_data[3]),
    .wr_poison      (wr_poison[3]),
    .rd_valid       (rd_valid[3]),
    .rd_tag         (rd_tag[3]),
    .rd_beat        (rd_beat[3]),
    .rd_data        (rd_data[3]),
    .rd_status      (rd_status[3]),
    .line_valid     (line_valid[3]),
    .line_tag       (line_tag[3]),
    .line_status    (line_status[3]),
    .wack_valid     (wack_valid[3]),
    .wack_tag       (wack_tag[3]),
    .wack_ok        (wack_ok[3]),
    .cfg_mark_write (cfg_mark_write[3]),
    .cfg_mark       (cfg_mark[3]),
    .cfg_hold_mark  (cfg_hold_mark[3]),
    .rate_set       (rate_set[3]),
    .rate_value     (rate_value[3]),
    .mark           (mark[3]),
    .crc_event      (crc_event[3]),
    .rate_now       (rate_now[3]),
    .link_up        (link_up[3]),
    .link_idle      (link_idle[3]),
    .flush_busy     (flush_busy[3])
  );

  // --------------------------------------------------------------------------
  // Host command and write-data channels
  // --------------------------------------------------------------------------

  logic [PORTS-1:0][1:0]                credit_slot;
  logic [PORTS-1:0]                     credit_entry;
  logic [PORTS-1:0]                     credit_log;
  logic [PORTS-1:0]                     cmd_valid;
  logic                                 cmd_write;
  logic                                 cmd_partial;
  logic [PORT_ADDR_BITS-1:0]            cmd_addr;
  logic [TAG_BITS-1:0]                  cmd_tag;
  logic                                 queue_push;
  logic [1:0]                           queue_port;
  logic                                 queue_space;

  raim_host_cmd u_host_cmd (
    .clk              (clk),
    .rst_n            (rst_n),
    .enable           (enable),
    .host_cmd_valid   (host_cmd_valid),
    .host_cmd_ready   (host_cmd_ready_q),
    .host_cmd_write   (host_cmd_write),
    .host_cmd_partial (host_cmd_partial),
    .host_cmd_addr    (host_cmd_addr),
    .host_cmd_tag     (host_cmd_tag),
    .credit_slot      (credit_slot),
    .credit_entry     (credit_entry),
    .credit_log       (credit_log),
    .queue_space      (queue_space),
    .cmd_valid        (cmd_valid),
    .cmd_write        (cmd_write),
    .cmd_partial      (cmd_partial),
    .cmd_addr         (cmd_addr),
    .cmd_tag          (cmd_tag),
    .queue_push       (queue_push),
    .queue_port       (queue_port)
  );

  logic [PORTS-1:0]                     line_offer;
  logic [PORTS-1:0]                     beat_early;
  logic [BEAT_INDEX-1:0]                beat_early_index;
  logic [DATA_BITS-1:0]                 beat_data;
  logic [15:0]                          beat_be;

  raim_host_wr u_host_wr (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .enable           (enable),
    .host_wr_valid    (host_wr_valid),
    .host_wr_ready    (host_wr_ready_q),
    .host_wr_data     (host_wr_data),
    .host_wr_be       (host_wr_be),
    .host_wr_last     (host_wr_last),
    .queue_push       (queue_push),
    .queue_port       (queue_port),
    .queue_space      (queue_space),
    .line_offer       (line_offer),
    .beat_early       (beat_early),
    .beat_early_index (beat_early_index),
    .beat_data        (beat_data),
    .beat_be          (beat_be)
  );

  // --------------------------------------------------------------------------
  // Port slices
  // --------------------------------------------------------------------------

  for (genvar p = 0; p < PORTS; p++) begin : g_slice

    // Ordering unit
    logic                      issue_hold;
    logic                      drain_start;
    logic [SLOT_BITS-1:0]      drain_slot;
    logic [TAG_BITS-1:0]       drain_tag;
    logic [1:0]                drain_status;
    logic                      drain_ready;
    logic                      drain_done;
    logic [SLOT_BITS-1:0]      drain_done_slot;
    logic [SLOTS-1:0]          slot_final;
    logic [SLOTS-1:0]          slot_uncorr;
    logic                      fill_done;
    logic [ENTRY_BITS-1:0]     fill_entry;
    logic                      fill_frees_slot;
    logic [SLOT_BITS-1:0]      fill_slot;
    logic                      copy_request;
    logic [SLOT_BITS-1:0]      copy_slot;
    logic [ENTRY_BITS-1:0]     copy_entry;
    logic                      copy_ack;
    logic                      send_start;
    logic [ENTRY_BITS-1:0]     send_entry;
    logic                      send_idle;

    logic                      write_push;
    logic                      write_partial;
    logic [SLOT_BITS-1:0]      write_slot;
    logic [ENTRY_BITS-1:0]     write_entry;

    raim_order u_order (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .cfg_retry_limit    (retry_limit),
      .cfg_scrub_enable   (scrub_enable),
      .cfg_scrub_interval (scrub_interval),
      .cfg_scrub_limit    (scrub_limit),
      .issue_hold         (issue_hold),
      .host_cmd           (cmd_valid[p]),
      .host_write         (cmd_write),
      .host_partial       (cmd_partial),
      .host_addr          (cmd_addr),
      .host_tag           (cmd_tag),
      .credit_slot        (credit_slot[p]),
      .credit_entry       (credit_entry[p]),
      .credit_log         (credit_log[p]),
      .req_valid       (req_valid[p]),
      .req_ready       (req_ready[p]),
      .req_write       (req_write[p]),
      .req_addr        (req_addr[p]),
      .req_tag         (req_tag[p]),
      .line_valid      (line_valid[p]),
      .line_tag        (line_tag[p]),
      .line_status     (line_status[p]),
      .wack_valid      (wack_valid[p]),
      .wack_tag        (wack_tag[p]),
      .wack_ok         (wack_ok[p]),
      .link_up         (link_up[p]),
      .drain_start     (drain_start),
      .drain_slot      (drain_slot),
      .drain_tag       (drain_tag),
      .drain_status    (drain_status),
      .drain_ready     (drain_ready),
      .drain_done      (drain_done),
      .drain_done_slot (drain_done_slot),
      .slot_final      (slot_final),
      .slot_uncorr     (slot_uncorr),
      .write_push      (write_push),
      .write_partial   (write_partial),
      .write_slot      (write_slot),
      .write_entry     (write_entry),
      .fill_done       (fill_done),
      .fill_entry      (fill_entry),
      .fill_frees_slot (fill_frees_slot),
      .fill_slot       (fill_slot),
      .copy_request    (copy_request),
      .copy_slot       (copy_slot),
      .copy_entry      (copy_entry),
      .copy_ack        (copy_ack),
      .send_start      (send_start),
      .send_entry      (send_entry),
      .send_idle       (send_idle),
      .line_corrected  (line_corrected[p]),
      .line_uncorr     (line_uncorr[p]),
      .read_repeat     (read_repeat[p]),
      .read_uncorr     (read_uncorr[p]),
      .scrub_uncorr    (scrub_uncorr[p]),
      .poison_written  (poison_written[p]),
      .write_lost      (write_lost[p]),
      .error_addr      (error_addr[p])
    );

    // Read-return buffer
    logic                      lock_request;
    logic                      lock_grant;
    logic                      old_read;
    logic [6:0]                old_read_addr;
    logic [DATA_BITS-1:0]      old_data;

    raim_read_return u_read_return (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .rd_valid        (rd_valid[p]),
      .rd_tag          (rd_tag[p]),
      .rd_beat         (rd_beat[p]),
      .rd_data         (rd_data[p]),
      .drain_start     (drain_start),
      .drain_slot      (drain_slot),
      .drain_tag       (drain_tag),
      .drain_status    (drain_status),
      .drain_ready     (drain_ready),
      .drain_done      (drain_done),
      .drain_done_slot (drain_done_slot),
      .lock_request    (lock_request),
      .lock_grant      (lock_grant),
      .merge_read      (old_read),
      .merge_read_addr (old_read_addr),
      .read_data       (old_data),
      .host_valid      (rd_host_valid[p]),
      .host_data       (rd_host_data[p]),
      .host_tag        (rd_host_tag[p]),
      .host_first      (rd_host_first[p]),
      .host_last       (rd_host_last[p]),
      .host_status     (rd_host_status[p])
    );

    // Write-merge buffer
    raim_write_merge u_write_merge (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .write_push       (write_push),
      .write_partial    (write_partial),
      .write_slot       (write_slot),
      .write_entry      (write_entry),
      .line_offer       (line_offer[p]),
      .slot_final       (slot_final),
      .slot_uncorr      (slot_uncorr),
      .beat_early       (beat_early[p]),
      .beat_early_index (beat_early_index),
      .beat_data        (beat_data),
      .beat_be          (beat_be),
      .lock_request    (lock_request),
      .lock_grant      (lock_grant),
      .old_read        (old_read),
      .old_read_addr   (old_read_addr),
      .old_data        (old_data),
      .copy_request    (copy_request),
      .copy_slot       (copy_slot),
      .copy_entry      (copy_entry),
      .copy_ack        (copy_ack),
      .fill_done       (fill_done),
      .fill_entry      (fill_entry),
      .fill_frees_slot (fill_frees_slot),
      .fill_slot       (fill_slot),
      .link_up         (link_up[p]),
      .send_start      (send_start),
      .send_entry      (send_entry),
      .send_idle       (send_idle),
      .wr_valid        (wr_valid[p]),
      .wr_ready        (wr_ready[p]),
      .wr_data         (wr_data[p]),
      .wr_poison       (wr_poison[p])
    );

    // Rate switch
    raim_rate_switch u_rate_switch (
      .clk             (clk),
      .rst_n           (rst_n),
      .cfg_rate_write  (rate_write),
      .cfg_rate        (rate_request[p]),
      .rate_now        (rate_now[p]),
      .link_up         (link_up[p]),
      .link_idle       (link_idle[p]),
      .request_pending (req_valid[p]),
      .issue_hold      (issue_hold),
      .cfg_hold_mark   (cfg_hold_mark[p]),
      .rate_set        (rate_set[p]),
      .rate_value      (rate_value[p]),
      .busy            (rate_busy[p])
    );

    // Mark writes on their way to the partition, and port state on its way
    // to the register block and the clean-up
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cfg_mark_write[p]  <= 1'b0;
        crc_event_slice[p] <= 1'b0;
      end else begin
        cfg_mark_write[p]  <= mark_write[p];
        crc_event_slice[p] <= crc_event[p];
      end
    end

    always_ff @(posedge clk) begin
      cfg_mark[p]         <= mark_value;
      rate_now_slice[p]   <= rate_now[p];
      rate_busy_slice[p]  <= rate_busy[p];
      mark_slice[p]       <= mark[p];
      flush_busy_slice[p] <= flush_busy[p];
    end

  end

endmodule
