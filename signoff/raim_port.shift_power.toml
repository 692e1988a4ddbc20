# ============================================================================
# raim_port.shift_power.toml : partition power while the chains shift
# ============================================================================

include = "signoff/raim_port.toml"

# The window starts once every chain is full of random data.
[power]
mode     = "shift"
workload = "+test=shift"
from_ns  = "shift_start_ns"
to_ns    = "shift_end_ns"
