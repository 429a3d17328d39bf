source flow/corners.tcl

# The mode's SDC is read as sign-off reads it, after the tree, and written back with every port budget
# resolved to its reference pin, so that it needs no helper
read_db $build/final/$design.odb
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
write_sdc $::env(HANDOFF_RESOLVED_SDC)
