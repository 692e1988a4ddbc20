# ============================================================================
# repair_design.tcl : electrical repair, ports under case analysis included
# ============================================================================

repair_design -case_ports
