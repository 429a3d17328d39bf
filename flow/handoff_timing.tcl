source flow/config.tcl
set_thread_count $threads

set corner $::env(HANDOFF_CORNER)

# LIBRARIES
# One corner a session. With both loaded, the fast view takes the slow corner's clock-to-output.
set fast_libs [concat $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    [lmap master $macro_masters { string cat $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib }]]
set corner_libs [dict create slow_1p08V_125C $slow_libs fast_1p32V_m40C $fast_libs]
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}

# DESIGN AND CONSTRAINTS
# The SDC has no driving cell on the clock ports, which the model would otherwise count into every arc
read_db $build/final/$design.odb
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# VIEW
report_checks -path_delay min_max -format end -group_path_count 3
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(HANDOFF_LIB)

# MEAN ARRIVALS
# The port budgets count from the mean clock arrival at the port registers, which the check needs
set channel [open $::env(HANDOFF_ARRIVALS) w]
foreach clock {core_clk fabric_clk} {
    set mean [mean_clock_arrival $clock]
    puts $channel [format "set mean_arrival(%s) %.4f" $clock $mean]
    puts [format "handoff_timing: %s mean arrival of %s %.3f ns" $corner $clock $mean]
}
close $channel
