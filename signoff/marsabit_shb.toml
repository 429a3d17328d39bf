# The 118 MHz grade: the locked limits of the specification, with the outline goal
include = ["signoff/marsabit_shb.limits.toml", "signoff/marsabit_shb.impl.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 3

[vars]
core_period_ns = "8.474"

# The sustained workload's activity gives power
[power]
workload = "test=workload"
