// ============================================================================
// raim_regs.sv : register port, configuration, status and counters
// ============================================================================

module raim_regs
  import raim_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  enable,
  input  logic                                  scan_en,

  // Register port pins
  input  logic                                  reg_req,
  output logic                                  reg_ack,
  input  logic                                  reg_write,
  input  logic [7:0]                            reg_addr,
  input  logic [31:0]                           reg_wdata,
  output logic [31:0]                           reg_rdata,

  // Configuration
  output logic [3:0]                            retry_limit,
  output logic                                  rate_write,
  output logic [PORTS-1:0]                      rate_value,
  output logic [PORTS-1:0]                      mark_write,
  output logic [2:0]                            mark_value,
  output logic                                  scrub_enable,
  output logic [7:0]                            scrub_interval,
  output logic [PORT_ADDR_BITS-1:0]             scrub_limit,

  // Port state
  input  logic [PORTS-1:0]                      port_rate_now,
  input  logic [PORTS-1:0]                      port_rate_busy,
  input  logic [PORTS-1:0][2:0]                 port_mark,

  // Events
  input  logic [PORTS-1:0]                      port_crc_event,
  input  logic [PORTS-1:0]                      port_line_corrected,
  input  logic [PORTS-1:0]                      port_line_uncorr,
  input  logic [PORTS-1:0]                      port_read_repeat,
  input  logic [PORTS-1:0]                      port_read_uncorr,
  input  logic [PORTS-1:0]                      port_scrub_uncorr,
  input  logic [PORTS-1:0]                      port_poison_written,
  input  logic [PORTS-1:0]                      port_write_lost,
  input  logic [PORTS-1:0][PORT_ADDR_BITS-1:0]  port_error_addr
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [7:0]  ADDR_ID          = 8'h00;
  localparam logic [7:0]  ADDR_RETRY_LIMIT = 8'h01;
  localparam logic [7:0]  ADDR_RATE        = 8'h02;
  localparam logic [7:0]  ADDR_RATE_STATUS = 8'h03;
  localparam logic [7:0]  ADDR_MARK        = 8'h04;
  localparam logic [7:0]  ADDR_SCRUB_CTRL  = 8'h08;
  localparam logic [7:0]  ADDR_SCRUB_LIMIT = 8'h09;
  localparam logic [7:0]  ADDR_STATUS      = 8'h0A;
  localparam logic [7:0]  ADDR_ERROR_ADDR  = 8'h0B;
  localparam logic [7:0]  ADDR_COUNTERS    = 8'h0C;
  localparam int          COUNTERS         = 16;
  localparam logic [31:0] BLOCK_ID         = 32'h5241_494D;

  // --------------------------------------------------------------------------
  // Arrival registers
  // --------------------------------------------------------------------------

  logic [PORTS-1:0]                     rate_now;
  logic [PORTS-1:0]                     rate_busy;
  logic [PORTS-1:0][2:0]                mark;
  logic [PORTS-1:0]                     crc_event;
  logic [PORTS-1:0]                     line_corrected;
  logic [PORTS-1:0]                     line_uncorr;
  logic [PORTS-1:0]                     read_repeat;
  logic [PORTS-1:0]                     read_uncorr;
  logic [PORTS-1:0]                     scrub_uncorr;
  logic [PORTS-1:0]                     poison_written;
  logic [PORTS-1:0]                     write_lost;
  logic [PORTS-1:0][PORT_ADDR_BITS-1:0] error_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_event      <= '0;
      line_corrected <= '0;
      line_uncorr    <= '0;
      read_repeat    <= '0;
      read_uncorr    <= '0;
      scrub_uncorr   <= '0;
      poison_written <= '0;
      write_lost     <= '0;
    end else begin
      crc_event      <= port_crc_event;
      line_corrected <= port_line_corrected;
      line_uncorr    <= port_line_uncorr;
      read_repeat    <= port_read_repeat;
      read_uncorr    <= port_read_uncorr;
      scrub_uncorr   <= port_scrub_uncorr;
      poison_written <= port_poison_written;
      write_lost     <= port_write_lost;
    end
  end

  always_ff @(posedge clk) begin
    rate_now   <= port_rate_now;
    rate_busy  <= port_rate_busy;
    mark       <= port_mark;
    error_addr <= port_error_addr;
  end

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  logic request;
  logic access;
  logic write_access;
  logic respond;

  raim_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_req),
    .q     (request)
  );

  // Address, data and direction are stable while the synchronized request is
  // high, so they are sampled only in the access cycle.
  assign access       = enable && request && !respond && !reg_ack;
  assign write_access = access && reg_write;

  // The acknowledge rises one cycle after the read data are loaded. The
  // port's outputs are bounded to one cycle, so the data reach the pins
  // before the acknowledge does, whatever the skew between their routes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      respond <= 1'b0;
    end else begin
      respond <= access;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else if (respond) begin
      reg_ack <= 1'b1;
    end else if (!request) begin
      reg_ack <= 1'b0;
    end
  end

  // Write decode of the 32 mapped words
  logic [31:0] write_select;

  always_comb begin
    write_select = '0;
    if (write_access && reg_addr[7:5] == 3'd0) begin
      write_select[reg_addr[4:0]] = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  logic             rate_written;
  logic [PORTS-1:0] rate_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_limit    <= 4'd2;
      rate_written   <= 1'b0;
      rate_write     <= 1'b0;
      rate_value     <= '0;
      scrub_enable   <= 1'b0;
      scrub_interval <= '0;
      scrub_limit    <= '0;
    end else begin
      if (write_select[ADDR_RETRY_LIMIT[4:0]]) begin
        retry_limit <= reg_wdata[3:0];
      end
      rate_write <= write_select[ADDR_RATE[4:0]];
      if (write_select[ADDR_RATE[4:0]]) begin
        rate_written <= 1'b1;
        rate_value   <= reg_wdata[PORTS-1:0];
      end
      if (write_select[ADDR_SCRUB_CTRL[4:0]]) begin
        scrub_enable   <= reg_wdata[0];
        scrub_interval <= reg_wdata[15:8];
      end
      if (write_select[ADDR_SCRUB_LIMIT[4:0]]) begin
        scrub_limit <= reg_wdata[PORT_ADDR_BITS-1:0];
      end
    end
  end

  // The rate lives in the link domain, so until RATE is written it reads as
  // the rate that each port runs at. A write goes to the ports as a strobe
  // with its value.
  assign rate_request = rate_written ? rate_value : rate_now;

  // Mark writes go straight to the partitions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_write <= '0;
      mark_value <= MARK_NONE;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        mark_write[p] <= write_select[ADDR_MARK[4:0] + 5'(p)];
      end
      if (write_access) begin
        mark_value <= reg_wdata[2:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status and error log
  // --------------------------------------------------------------------------

  logic [15:0]               status;
  logic [15:0]               status_set;
  logic [HOST_ADDR_BITS-1:0] error_log;
  logic                      log_event;
  logic [1:0]                log_port;

  assign status_set = {write_lost, poison_written, scrub_uncorr, read_uncorr};

  always_comb begin
    log_event = 1'b0;
    log_port  = '0;
    for (int p = PORTS - 1; p >= 0; p--) begin
      if (read_uncorr[p] || scrub_uncorr[p] || poison_written[p] || write_lost[p]) begin
        log_event = 1'b1;
        log_port  = 2'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status    <= '0;
      error_log <= '0;
    end else begin
      if (write_select[ADDR_STATUS[4:0]]) begin
        status <= (status & ~reg_wdata[15:0]) | status_set;
      end else begin
        status <= status | status_set;
      end
      if (log_event) begin
        error_log <= {error_addr[log_port], log_port};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  logic [COUNTERS-1:0] count_event;
  logic [15:0]         counter [COUNTERS];

  assign count_event = {read_repeat, line_uncorr, line_corrected, crc_event};

  // Each counter clocks only on its event, a clear or the reset
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic counter_clk;

    raim_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || write_select[ADDR_COUNTERS[4:0] + 5'(i)] || count_event[i]),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    // One register a counter, since an array written on several gated
    // clocks reads as a memory of several write clocks
    logic [15:0] count;

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        count <= '0;
      end else if (write_select[ADDR_COUNTERS[4:0] + 5'(i)]) begin
        count <= '0;
      end else if (count_event[i] && count != 16'hFFFF) begin
        count <= count + 1'b1;
      end
    end

    assign counter[i] = count;
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (reg_addr)
      ADDR_ID:          read_value = BLOCK_ID;
      ADDR_RETRY_LIMIT: read_value[3:0] = retry_limit;
      ADDR_RATE:        read_value[PORTS-1:0] = rate_request;
      ADDR_RATE_STATUS: read_value[7:0] = {rate_busy, rate_now};
      ADDR_SCRUB_CTRL:  read_value[15:0] = {scrub_interval, 7'd0, scrub_enable};
      ADDR_SCRUB_LIMIT: read_value[PORT_ADDR_BITS-1:0] = scrub_limit;
      ADDR_STATUS:      read_value[15:0] = status;
      ADDR_ERROR_ADDR:  read_value[HOST_ADDR_BITS-1:0] = error_log;
      default: begin
        if (reg_addr[7:2] == ADDR_MARK[7:2]) begin
          read_value[2:0] = mark[reg_addr[1:0]];
        end else if (reg_addr >= ADDR_COUNTERS && reg_addr < ADDR_COUNTERS + 8'(COUNTERS)) begin
          read_value[15:0] = counter[4'(reg_addr - ADDR_COUNTERS)];
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (access && !reg_write) begin
      reg_rdata <= read_value;
    end
  end

endmodule
