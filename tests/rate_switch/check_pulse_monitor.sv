// ============================================================================
// check_pulse_monitor.sv : shortest phases at one port-clock mux output
// ============================================================================

module check_pulse_monitor #(
  parameter int PORT     = 0,
  parameter int LIMIT_PS = 625
) (
  input  logic clock,
  input  logic fast_enable,
  input  logic slow_enable,
  input  logic armed
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int FAST   = 0;
  localparam int SLOW   = 1;
  localparam int SWITCH = 2;
  localparam int NONE   = 1_000_000;

  // --------------------------------------------------------------------------
  // Results, read by the bench
  // --------------------------------------------------------------------------

  int  errors = 0;
  int  short_phases = 0;
  int  pulses [3] = '{0, 0, 0};
  int  shortest_high [3] = '{NONE, NONE, NONE};
  int  shortest_low [3] = '{NONE, NONE, NONE};
  real shortest_high_at [3];
  real shortest_low_at [3];

  // A run may raise the limit, never lower it
  int limit_ps = LIMIT_PS;

  initial begin
    int requested;
    if ($value$plusargs("pulse_limit_ps=%d", requested) && requested > LIMIT_PS) limit_ps = requested;
  end

  // --------------------------------------------------------------------------
  // Edges
  // --------------------------------------------------------------------------

  bit  started = 1'b0;
  real last_edge;
  int  start_mode;

  // The rate is taken from the enable flops at both ends of a phase, so a
  // phase that spans a change of enables counts as part of the switch.
  function automatic int mode_now();
    if (fast_enable === 1'b1 && slow_enable === 1'b0) return FAST;
    if (fast_enable === 1'b0 && slow_enable === 1'b1) return SLOW;
    return SWITCH;
  endfunction

  function automatic string mode_name(int mode);
    case (mode)
      FAST:    return "fast  ";
      SLOW:    return "slow  ";
      default: return "switch";
    endcase
  endfunction

  always @(clock) begin
    real now;
    int  width;
    int  mode;
    bit  was_high;

    now = $realtime;
    if (armed === 1'b1) begin
      if ($isunknown(clock)) begin
        errors++;
        if (errors <= 10) $display("ERROR %0.3f ns: port %0d clock mux output is %b", now, PORT, clock);
        started = 1'b0;
      end else begin
        if (started) begin
          width = int'((now - last_edge) * 1000.0);
          mode = (mode_now() == start_mode) ? start_mode : SWITCH;
          was_high = (clock === 1'b0);
          pulses[mode]++;
          if (was_high && width < shortest_high[mode]) begin
            shortest_high[mode] = width;
            shortest_high_at[mode] = last_edge;
          end
          if (!was_high && width < shortest_low[mode]) begin
            shortest_low[mode] = width;
            shortest_low_at[mode] = last_edge;
          end
          if (width < limit_ps) begin
            errors++;
            short_phases++;
            if (errors <= 10) begin
              $display("ERROR %0.3f ns: port %0d clock mux output %s phase of %0d ps from %0.3f ns (%s)", now, PORT,
                       was_high ? "high" : "low", width, last_edge, mode_name(mode));
            end
          end
        end
        started = 1'b1;
        last_edge = now;
        start_mode = mode_now();
      end
    end
  end

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------

  function automatic string figure(int width);
    if (width == NONE) return "-";
    return $sformatf("%0d", width);
  endfunction

  function automatic int shortest_phase();
    int shortest;
    shortest = NONE;
    for (int mode = FAST; mode <= SWITCH; mode++) begin
      if (shortest_high[mode] < shortest) shortest = shortest_high[mode];
      if (shortest_low[mode] < shortest) shortest = shortest_low[mode];
    end
    return shortest;
  endfunction

  function automatic void report();
    for (int mode = FAST; mode <= SWITCH; mode++) begin
      $display("FIGURE port %0d %s pulses %6d  shortest high %5s ps  shortest low %5s ps", PORT, mode_name(mode),
               pulses[mode], figure(shortest_high[mode]), figure(shortest_low[mode]));
    end
  endfunction

endmodule
