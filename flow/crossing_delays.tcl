source flow/config.tcl
set_thread_count $threads

set corner $::env(CROSSING_CORNER)

# LIBRARIES
set fast_libs [concat $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    [lmap master $macro_masters { string cat $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib }]]
set corner_libs [dict create slow_1p08V_125C $slow_libs fast_1p32V_m40C $fast_libs]
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}

# DESIGN AND CONSTRAINTS
read_db $build/final/$design.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $::env(CROSSING_SPEF)

# OFFSETS
# A crossing's offset is the least time from the sending clock's ideal edge, or from the pin's change,
# to an ideal edge of the receiving clock that takes the new value. It is the data arrival and setup
# less the receiving flop's clock arrival, and a zero max delay gives the setup as the negative
# required time.
set crossings {
    request         {u_cdc.request$_DFFE_PN0P_/CLK}              {u_cdc.u_request_sync.stage[0]$_DFF_P_}
    acknowledge     {u_cdc.acknowledge$_SDFFE_PP0P_/CLK}         {u_cdc.u_acknowledge_sync.stage[0]$_DFF_P_}
    core_reset_pin  core_rst_n                                   {u_core_reset.stage[0]$_DFF_P_}
    core_reset_flag {u_core_reset.stage[2]$_DFF_P_/CLK}          {u_cdc.u_core_reset_sync.stage[0]$_DFF_P_}
}
set channel [open $::env(CROSSING_OFFSETS) w]
foreach {name from flop} $crossings {
    if {$from eq "core_rst_n"} {
        # Its hold exception leaves the port without early arrivals
        set start [get_ports $from]
        unset_path_exceptions -hold -from $start
        set launch_min [expr {min([get_property $start arrival_min_rise], [get_property $start arrival_min_fall])}]
        set launch_max [expr {max([get_property $start arrival_max_rise], [get_property $start arrival_max_fall])}]
    } else {
        set start [get_pins $from]
        set launch_min 0.0
        set launch_max 0.0
    }
    set data [get_pins $flop/D]
    set clock [get_pins $flop/CLK]
    set_max_delay 0 -ignore_clock_latency -from $start -to $data
    foreach edge {rise fall} {
        set path [find_timing_paths -from $start -${edge}_to $data]
        if {$path eq ""} {
            error "crossing_delays: no path for $name ($edge)"
        }
        set setup [expr {-[get_property $path required]}]
        set earliest [expr {[get_property $data arrival_min_$edge] - $launch_max + $setup \
            - [get_property $clock arrival_max_rise]}]
        set latest [expr {[get_property $data arrival_max_$edge] - $launch_min + $setup \
            - [get_property $clock arrival_min_rise]}]
        if {![string is double -strict $earliest] || ![string is double -strict $latest]
            || abs($earliest) > 100 || abs($latest) > 100} {
            error "crossing_delays: no arrival for $name ($edge)"
        }
        puts $channel [format "%s %s %.3f %.3f" $name $edge $earliest $latest]
        puts [format "crossing_delays: %s %s %s %.3f to %.3f ns" $corner $name $edge $earliest $latest]
    }
}
close $channel
