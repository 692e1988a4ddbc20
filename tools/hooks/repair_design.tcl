# ============================================================================
# repair_design.tcl : electrical repair, ports under case analysis included
# ============================================================================

repair_design -case_ports -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
