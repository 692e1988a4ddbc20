# ============================================================================
# port_hold.tcl : hold margin of the top's output pins
# ============================================================================

# Flat timing takes its reference register anywhere in the block, and in
# shift at FF a partition's scan flops are clocked up to about 50 ps after
# the top's own, so an output that the top alone passes with 25 ps of hold
# can miss by 10 ps flat (host read-return data, layout duty-3 with the hold
# cells of its input paths made smaller). Outputs keep 70 ps here.
set output_margin 70.0
