# ============================================================================
# clock_plan.tcl : partition clock pins taken out of the trees
# ============================================================================

# Each partition's clock pins are clocked by a route of their own from the
# block's clock pins, built after the trees, so that the tree builder does
# not sink them behind the top's own registers. One hardened view serves
# all four, so the routes are padded to one arrival.
set partition_clocks {clk_core clk_mem_fast clk_mem_slow clk_scan}
foreach clock $partition_clocks {
  foreach partition $::env(PARTITIONS) {
    disconnect_pin $clock $partition/$clock
  }
}
