# ============================================================================
# port_hold.tcl : port margins and limits of the top's last repair
# ============================================================================

# Flat timing takes its reference register anywhere in the block, and in
# shift at FF a partition's scan flops are clocked up to about 50 ps after
# the top's own, so an output that the top alone passes with 25 ps of hold
# can miss by 10 ps flat (host read-return data, layout duty-3 with the hold
# cells of its input paths made smaller). Outputs keep 70 ps here.
set output_margin 70.0

# The partitions' core-clock registers are clocked ahead of the top's, so
# flat timing puts the core clock's reference some 27 ps earlier at FF
# (316.6 against 343.8 ps in top-28), and an input that the top alone
# passes with 26 ps of hold missed by 1.2 ps flat. Core-clock inputs keep
# 40 ps.
set input_clock_margin(clk_core) 40.0

# In shift the top's host-input registers are clocked up to 65 ps after the
# scan clock's mean arrival, and a host input whose path has no setup room
# for another cell in fast is left short: host_wr_valid kept +5.3 ps of
# hold at FF alone and missed by 3.0 ps flat in top-39. A margin for the
# scan clock lets the hold cells already on such paths grow, as for the
# core clock, while their setup room lasts. It is the ports' usual margin.
set input_clock_margin(clk_scan) 25.0

# The same reference shares only the clock root with the top's registers,
# so output paths are judged without the top's reconvergence credit (up to
# 63 ps on the host read-return data, which missed flat setup by 12.4 ps in
# top-28).
set output_setup_plain 1

# Sign-off read 336 ps where the layout tool read 310 on a 75 um net of
# top-28, against a 320 ps limit.
set slew_share 0.9

# Repeaters that the repair on placement estimates left at the largest
# sizes held 1.07 mW of the top's 11.99 mW in top-28.
set repeater_power 1

# The setup repair on global routes gave 1,242 of the top's scan flops
# another size or threshold than in release 1.3 (top-41), most of them a
# larger one, and the same registers drew 0.15 mW more.
set register_power 1

# The hold repairs of the earlier stages left ten hold cells (237 ps) on
# u_port3/rd_data[53] into its slice in release 1.3.1, where the path keeps
# 209 ps of hold at FF in fast and 233 ps in shift. Hold cells are taken
# out while the top's own reading and the flat reading of the block each
# keep 10 ps, twice the repairs' hold margin; the routing after the step
# took up to 7 ps of it (top-45). Flat timing reads most paths within 10 ps
# of the top, and only the link outputs in shift some 50 ps worse.
set spare_hold_margin      10.0
set spare_hold_flat_margin 10.0

# Sign-off reads the core clock's tree behind its mux up to 15 ps later at
# FF than the layout tool does (606.0 against 591.3 ps at a slice register
# in shift, top-45), and the partitions' clock routes do not share that
# tree. On paths from the partitions' pins into the slices sign-off read
# up to 22.8 ps less hold than the top's own reading (median 16.6 ps), and
# 116 such ends missed by up to 13.9 ps with the 10 ps margin. Those paths
# keep 35 ps in the top's own reading.
set spare_hold_partition_margin 35.0
