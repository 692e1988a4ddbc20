# ============================================================================
# raim_port.slow_power.toml : partition power with every port slow
# ============================================================================

include = "signoff/raim_port.toml"

[power]
mode     = "slow"
workload = "+test=workload_slow"
