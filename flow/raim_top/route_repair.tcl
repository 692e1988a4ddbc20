# ============================================================================
# route_repair.tcl : the top's setup repair on global routes
# ============================================================================

# The setup repair on routed estimates takes out no buffers. In top-38 and
# top-40 the buffers that it took out left the paths 60.6 ps short once
# timed in full, and the repair took all of its work back; the hold repair
# after it then added 7,117 hold cells, and the block drew 0.32 mW more than
# in release 1.3. Without removal the same database kept the repair, with
# +17.1 ps, and needed 5,840 hold cells. The partition keeps the removal.
lappend route_setup_options -skip_buffer_removal
