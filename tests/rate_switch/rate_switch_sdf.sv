// ============================================================================
// rate_switch_sdf.sv : model clocks, mid-line switches, phase record
// ============================================================================

module rate_switch_sdf #(
  parameter int PORTS       = 4,
  parameter int SWITCH_PORT = 1
) (
  input  logic             clk_core,
  input  logic             clk_mem_fast,
  input  logic             clk_mem_slow,
  input  logic [PORTS-1:0] clock,
  input  logic [PORTS-1:0] select_slow,
  input  logic [PORTS-1:0] fast_enable,
  input  logic [PORTS-1:0] slow_enable,
  input  logic             armed
);

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Clocks of the host and far-end models
  // --------------------------------------------------------------------------

  // The host and far ends stand for the outside world, whose pin budgets
  // count from the mean clock arrival at the registers, so each model runs
  // on the bench's clock delayed by that arrival.
  int core_arrival_ps = 0;
  int fast_arrival_ps = 0;
  int slow_arrival_ps = 0;

  // The far ends sample and drive at the falling edge of their clock. A
  // further tenth of the period puts that edge 60% of the period after the
  // mean arrival, the last moment that the 40% output budget leaves. Their
  // receive beats then come 20% of the period later than the input budget
  // allows, a harder case. A run may move the edge for a diagnosis.
  int link_sample_percent = 60;

  real core_delay;
  real fast_delay;
  real slow_delay;

  logic host_clock = 1'b0;
  logic far_fast   = 1'b0;
  logic far_slow   = 1'b0;

  initial begin
    void'($value$plusargs("core_arrival_ps=%d", core_arrival_ps));
    void'($value$plusargs("fast_arrival_ps=%d", fast_arrival_ps));
    void'($value$plusargs("slow_arrival_ps=%d", slow_arrival_ps));
    void'($value$plusargs("link_sample_percent=%d", link_sample_percent));
    core_delay = core_arrival_ps / 1000.0;
    fast_delay = (fast_arrival_ps > 0) ? (fast_arrival_ps + 12.5 * (link_sample_percent - 50)) / 1000.0 : 0.0;
    slow_delay = (slow_arrival_ps > 0) ? (slow_arrival_ps + 16.67 * (link_sample_percent - 50)) / 1000.0 : 0.0;
    $display("NOTE model clocks lag the pins by %0.3f ns (host), %0.3f ns (far ends, fast) and %0.3f ns (far ends, slow)",
             core_delay, fast_delay, slow_delay);
    if (core_delay > 0.0) force rate_switch_tb.u_harness.u_host.clk_core = host_clock;
    if (fast_delay > 0.0) begin
      force rate_switch_tb.u_harness.g_far[0].u_far_end.clk_mem_fast = far_fast;
      force rate_switch_tb.u_harness.g_far[1].u_far_end.clk_mem_fast = far_fast;
      force rate_switch_tb.u_harness.g_far[2].u_far_end.clk_mem_fast = far_fast;
      force rate_switch_tb.u_harness.g_far[3].u_far_end.clk_mem_fast = far_fast;
    end
    if (slow_delay > 0.0) begin
      force rate_switch_tb.u_harness.g_far[0].u_far_end.clk_mem_slow = far_slow;
      force rate_switch_tb.u_harness.g_far[1].u_far_end.clk_mem_slow = far_slow;
      force rate_switch_tb.u_harness.g_far[2].u_far_end.clk_mem_slow = far_slow;
      force rate_switch_tb.u_harness.g_far[3].u_far_end.clk_mem_slow = far_slow;
    end
  end

  always @(clk_core) host_clock <= #(core_delay) clk_core;
  always @(clk_mem_fast) far_fast <= #(fast_delay) clk_mem_fast;
  always @(clk_mem_slow) far_slow <= #(slow_delay) clk_mem_slow;

  // --------------------------------------------------------------------------
  // Switch windows
  // --------------------------------------------------------------------------

  localparam int FAST         = 0;
  localparam int SLOW         = 1;
  localparam int FAST_TO_SLOW = 2;
  localparam int SLOW_TO_FAST = 3;
  localparam int MOVING       = -1;
  localparam int NONE         = 1_000_000;

  // A switch lasts from the change of the mux's rate select until its
  // enables settle on the new source. A phase counts for a switch when it
  // overlaps that time on any port, widened by two fast periods.
  localparam real MARGIN_NS = 2.5;

  int  state [PORTS];
  bit  window_open [FAST_TO_SLOW:SLOW_TO_FAST];
  real window_start [FAST_TO_SLOW:SLOW_TO_FAST];
  real window_end [FAST_TO_SLOW:SLOW_TO_FAST];
  int  switches [FAST_TO_SLOW:SLOW_TO_FAST];

  initial begin
    for (int p = 0; p < PORTS; p++) state[p] = MOVING;
    for (int kind = FAST_TO_SLOW; kind <= SLOW_TO_FAST; kind++) begin
      window_open[kind] = 1'b0;
      window_start[kind] = 0.0;
      window_end[kind] = 0.0;
      switches[kind] = 0;
    end
  end

  function automatic int steady(logic fast, logic slow);
    if (fast === 1'b1 && slow === 1'b0) return FAST;
    if (fast === 1'b0 && slow === 1'b1) return SLOW;
    return MOVING;
  endfunction

  function automatic void select_moved(logic slow);
    int kind;
    if (armed !== 1'b1 || $isunknown(slow)) return;
    kind = slow ? FAST_TO_SLOW : SLOW_TO_FAST;
    window_open[kind] = 1'b1;
    window_start[kind] = $realtime;
    switches[kind]++;
  endfunction

  function automatic void enables_moved(int port, int now_state);
    int kind;
    state[port] = now_state;
    if (now_state == MOVING) return;
    kind = (now_state == SLOW) ? FAST_TO_SLOW : SLOW_TO_FAST;
    if (window_open[kind]) begin
      window_open[kind] = 1'b0;
      window_end[kind] = $realtime;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Phases
  // --------------------------------------------------------------------------

  int  pulses [PORTS][FAST:SLOW_TO_FAST];
  int  shortest_high [PORTS][FAST:SLOW_TO_FAST];
  int  shortest_low [PORTS][FAST:SLOW_TO_FAST];
  real last_edge [PORTS];
  bit  started [PORTS];

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      started[p] = 1'b0;
      for (int kind = FAST; kind <= SLOW_TO_FAST; kind++) begin
        pulses[p][kind] = 0;
        shortest_high[p][kind] = NONE;
        shortest_low[p][kind] = NONE;
      end
    end
  end

  function automatic int phase_kind(int port, real from, real to);
    for (int kind = FAST_TO_SLOW; kind <= SLOW_TO_FAST; kind++) begin
      if (switches[kind] > 0 && window_start[kind] - MARGIN_NS < to &&
          (window_open[kind] || window_end[kind] + MARGIN_NS > from)) begin
        return kind;
      end
    end
    return state[port];
  endfunction

  function automatic void clock_moved(int port, logic level);
    real now;
    int  width;
    int  kind;
    now = $realtime;
    if (armed !== 1'b1 || $isunknown(level)) begin
      started[port] = 1'b0;
      return;
    end
    if (started[port]) begin
      width = int'((now - last_edge[port]) * 1000.0);
      kind = phase_kind(port, last_edge[port], now);
      if (kind != MOVING) begin
        pulses[port][kind]++;
        if (level === 1'b0 && width < shortest_high[port][kind]) shortest_high[port][kind] = width;
        if (level === 1'b1 && width < shortest_low[port][kind]) shortest_low[port][kind] = width;
      end
    end
    started[port] = 1'b1;
    last_edge[port] = now;
  endfunction

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    always @(select_slow[p]) select_moved(select_slow[p]);
    always @(fast_enable[p] or slow_enable[p]) enables_moved(p, steady(fast_enable[p], slow_enable[p]));
    always @(clock[p]) clock_moved(p, clock[p]);
  end

  // --------------------------------------------------------------------------
  // RATE writes in mid-line
  // --------------------------------------------------------------------------

  // A RATE write reaches the block only once a line is on the switching
  // port's link, so that every switch starts in mid-line. The bench starts
  // a switch whenever every port has reads waiting, which left some
  // switches with an idle link.
  localparam logic [7:0] REG_RATE = 8'h02;
  localparam real        LINE_WAIT_NS = 1000.0;

  logic request = 1'b0;
  int   rate_writes = 0;
  int   writes_in_line [PORTS];

  initial begin
    for (int p = 0; p < PORTS; p++) writes_in_line[p] = 0;
    force rate_switch_tb.u_harness.dut.reg_req = request;
  end

  function automatic bit line_on_link(int port);
    case (port)
      0:       return rate_switch_tb.u_harness.g_far[0].u_far_end.sending || rate_switch_tb.u_harness.g_far[0].u_far_end.assembling;
      1:       return rate_switch_tb.u_harness.g_far[1].u_far_end.sending || rate_switch_tb.u_harness.g_far[1].u_far_end.assembling;
      2:       return rate_switch_tb.u_harness.g_far[2].u_far_end.sending || rate_switch_tb.u_harness.g_far[2].u_far_end.assembling;
      default: return rate_switch_tb.u_harness.g_far[3].u_far_end.sending || rate_switch_tb.u_harness.g_far[3].u_far_end.assembling;
    endcase
  endfunction

  always @(rate_switch_tb.u_harness.reg_req) begin
    real asked;
    if (rate_switch_tb.u_harness.reg_req === 1'b1 && rate_switch_tb.u_harness.reg_write === 1'b1 && rate_switch_tb.u_harness.reg_addr === REG_RATE) begin
      asked = $realtime;
      while (!line_on_link(SWITCH_PORT) && $realtime - asked < LINE_WAIT_NS) #0.1;
      rate_writes++;
      for (int p = 0; p < PORTS; p++) writes_in_line[p] += line_on_link(p);
      $display("NOTE %0.3f ns: RATE write after %0.1f ns, line on the link of ports 0 to 3: %b %b %b %b", $realtime,
               $realtime - asked, line_on_link(0), line_on_link(1), line_on_link(2), line_on_link(3));
    end
    request = rate_switch_tb.u_harness.reg_req;
  end

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------

  function automatic string figure(int width);
    if (width == NONE) return "-";
    return $sformatf("%0d", width);
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      FAST:         return "fast        ";
      SLOW:         return "slow        ";
      FAST_TO_SLOW: return "fast-to-slow";
      default:      return "slow-to-fast";
    endcase
  endfunction

  final begin
    $display("FIGURE switches fast-to-slow %0d slow-to-fast %0d", switches[FAST_TO_SLOW], switches[SLOW_TO_FAST]);
    $display("FIGURE rate writes %0d, with a line on the link of ports 0 to 3: %0d %0d %0d %0d", rate_writes,
             writes_in_line[0], writes_in_line[1], writes_in_line[2], writes_in_line[3]);
    for (int p = 0; p < PORTS; p++) begin
      for (int kind = FAST; kind <= SLOW_TO_FAST; kind++) begin
        $display("FIGURE phases port %0d %s pulses %6d  shortest high %5s ps  shortest low %5s ps", p,
                 kind_name(kind), pulses[p][kind], figure(shortest_high[p][kind]), figure(shortest_low[p][kind]));
      end
    end
  end

endmodule

bind rate_switch_tb rate_switch_sdf #(
  .PORTS       (PORTS),
  .SWITCH_PORT (SWITCH_PORT)
) u_sdf (
  .clk_core     (u_harness.clk_core),
  .clk_mem_fast (u_harness.clk_mem_fast),
  .clk_mem_slow (u_harness.clk_mem_slow),
  .clock        ({mux_clock[3], mux_clock[2], mux_clock[1], mux_clock[0]}),
  .select_slow  ({u_harness.dut.u_port3.\u_port_clock_mux.u_fast_request .A,
                  u_harness.dut.u_port2.\u_port_clock_mux.u_fast_request .A,
                  u_harness.dut.u_port1.\u_port_clock_mux.u_fast_request .A,
                  u_harness.dut.u_port0.\u_port_clock_mux.u_fast_request .A}),
  .fast_enable  ({mux_fast_enable[3], mux_fast_enable[2], mux_fast_enable[1], mux_fast_enable[0]}),
  .slow_enable  ({mux_slow_enable[3], mux_slow_enable[2], mux_slow_enable[1], mux_slow_enable[0]}),
  .armed        (armed)
);
