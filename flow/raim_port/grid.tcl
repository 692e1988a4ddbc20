# ============================================================================
# grid.tcl : partition grid, rails to M6 straps
# ============================================================================

# The M6 straps are the partition's supply pins, so that the top can drop
# onto them from its M7 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M6

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Straps every 90 M5 tracks and every 135 M6 tracks, at widths the
# layers allow
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.096 -pitch 4.320 -offset 1.080
add_pdn_stripe -grid core -layer M6 -width 0.416 -spacing 0.128 -pitch 8.640 -offset 2.160

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
