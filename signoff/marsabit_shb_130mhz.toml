# The 130 MHz grade of the same layout: the locked limits with only the functional core_clk period
# changed, written by scripts/grade.py
include = ["signoff/marsabit_shb_130mhz.limits.toml", "signoff/marsabit_shb.impl.toml", "signoff/power_sources.toml"]
design = "design_130mhz.json"
patience = 3

[vars]
core_period_ns = "7.692"

# The sustained workload's activity gives power
[power]
workload = "test=workload"
