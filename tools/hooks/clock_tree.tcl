# ============================================================================
# clock_tree.tcl : clock trees with slew and skew bounds
# ============================================================================

# The layout tool's own builder bounds the slew at the registers and the
# skew that it may spend, and repairs long clock wires as it builds.
clock_tree_synthesis \
  -buf_list $::env(CLOCK_BUFFERS) \
  -root_buf $::env(CLOCK_ROOT) \
  -apply_ndr none \
  -max_slew $::env(CLOCK_MAX_SLEW) \
  -max_skew $::env(CLOCK_MAX_SKEW)
