# ============================================================================
# grid.tcl : top grid, rails to M7, partitions and SRAMs joined
# ============================================================================

source $::env(FLOW_DIR)/$level/plan.tcl

# The M7 straps are the block's supply pins, fed at the chip's bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M7

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Straps as in the partition on M5 and M6, and M7 over everything
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.096 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.416 -spacing 0.128 -pitch 8.640 -offset 2.160
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.800 -offset 2.700

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's default V6 arrays stand closer than the deck allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# Partitions and SRAMs
# ----------------------------------------------------------------------------

# Each partition's M6 straps take vias from the M7 straps above them.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells raim_port
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# SRAM supply pins run east to west on M4 under the M5 straps.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x128 fakeregfile_128x64}
add_pdn_connect -grid srams -layers {M4 M5}
