# ============================================================================
# noise_repair_off.tcl : no repair for switching neighbours
# ============================================================================

# The layout tool's repairs also sharpen the edges of nets that their
# neighbours may disturb, those over hardened blocks among them. The
# setting is kept in the database.
set_signoff_parts -noise_cures 0
