# ============================================================================
# output_eco.tcl : output paths sized after the top's last repair
# ============================================================================

# Flat timing takes the core clock's reference register among the
# partitions' registers, which share only the clock root with the top's own,
# so it judges an output path without the top's reconvergence credit. The
# last repair makes each repeater on such a path one size stronger, which
# left host_rd2_data[96] at -21.7 ps by the top's own timing without the
# credit, and at -26.7 ps flat, in release 1.4.1. Every stronger size of
# every repeater on a path short of the margin is tried here. Flat timing's
# reference register lies among the partitions' earliest, so it read
# host_rd1_data[78] 27.3 ps below this timing in release 1.4.2, and the
# margin covers that offset with 15 ps to spare.
set setup_margin 45.0

# The link pins are left out: their registers lie inside the partitions,
# so the top's own timing has no reference for them (check-link-timing
# times them flat).
set output_ports host_*

# As for the last repair's strengthening (port_hold.tcl)
set output_hold_margin 70.0

set rounds 3

# Host input paths short of setup, taken first
source $::env(FLOW_DIR)/$level/input_setup.tcl
