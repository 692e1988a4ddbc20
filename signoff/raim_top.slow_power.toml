# ============================================================================
# raim_top.slow_power.toml : block power with every port slow
# ============================================================================

include = "signoff/raim_top.toml"

# Each partition counts at the figure of its own run with every port slow
# (signoff/raim_port.slow_power.toml on the same partition layout), in place
# of its fast-mode sign-off run.
[power]
mode     = "slow"
workload = "+test=workload_slow"
macro_mw.raim_port = 5.72
