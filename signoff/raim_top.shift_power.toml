# ============================================================================
# raim_top.shift_power.toml : block power while the chains shift
# ============================================================================

include = "signoff/raim_top.toml"

# The window starts once every chain is full of random data. Each partition
# counts at the figure of its own shift run (signoff/raim_port.shift_power.toml
# on the same partition layout).
[power]
mode     = "shift"
workload = "+test=shift"
from_ns  = "shift_start_ns"
to_ns    = "shift_end_ns"
macro_mw.raim_port = 3.56
