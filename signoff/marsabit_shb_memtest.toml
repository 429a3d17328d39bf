# Power and static IR drop at 118 MHz while the memory test runs: the 118 MHz grade's limits and
# implementation, with the memory test's activity in place of the sustained workload's. Only the
# power and ir checks are run from this configuration.
include = ["signoff/marsabit_shb.limits.toml", "signoff/marsabit_shb.impl.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 3

[vars]
core_period_ns = "8.474"

# The window runs from the START write to DONE, as the run prints them
[power]
workload = "+test=mbist_power"
from_ns = "mbist_start_ns"
to_ns = "mbist_done_ns"
