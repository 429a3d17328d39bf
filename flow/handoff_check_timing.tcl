set design $::env(CHECK_DESIGN)
set corners $::env(CHECK_CORNERS)
set work $::env(CHECK_WORK)
set core_period $::env(CHECK_CORE_PERIOD)

set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

# VIEWS
define_corners {*}$corners
foreach corner $corners lib $::env(CHECK_LIBS) {
    read_liberty -corner $corner $lib
    namespace eval arrivals::$corner [list source $::env(CHECK_ARRIVALS)/arrivals_$corner.tcl]
}

# RTL PORTS
set declarations {}
set connections {}
set names {}
set bits [dict create]
set channel [open $::env(CHECK_PORTS) r]
while {[gets $channel line] >= 0} {
    if {![regexp {^(input|output|inout) (\[(\d+):(\d+)\]) (\S+)$} $line -> direction range msb lsb name]} { continue }
    if {$range eq {[0:0]}} {
        set range ""
        dict set bits $name $direction
    } else {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            dict set bits "$name\[$bit\]" $direction
        }
    }
    lappend declarations "  $direction $range $name;"
    lappend connections "    .$name\($name\)"
    lappend names $name
}
close $channel

# PIN LISTS
# Each view has exactly the RTL's pins, by name and direction
if {[llength [get_libs ${design}_*]] != [llength $corners]} {
    fail "expected one library ${design}_CORNER for each of $corners"
}
foreach library [get_libs ${design}_*] {
    set pins [dict create]
    foreach pin [get_lib_pins -of_objects [get_lib_cells [get_name $library]/$design]] {
        if {![$pin is_bus]} { dict set pins [get_full_name $pin] [get_property $pin direction] }
    }
    dict for {name direction} $bits {
        if {![dict exists $pins $name] || [dict get $pins $name] ne $direction} {
            fail "[get_name $library] lacks $direction $name"
        }
    }
    foreach name [dict keys $pins] {
        if {![dict exists $bits $name]} { fail "[get_name $library] has $name, which the RTL lacks" }
    }
}

# WRAPPER
# The block sits alone in a top whose ports carry the RTL's names and widths
set channel [open $work/wrapper.v w]
puts $channel "module ${design}_wrapper ([join $names {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  $design u_block (\n[join $connections ",\n"]\n  );"
puts $channel "endmodule"
close $channel
read_verilog $work/wrapper.v
link_design ${design}_wrapper

# CLOCKS
# With ideal clocks the timer takes the views' insertion delay off their arcs. Propagated clocks keep
# the arcs whole, as at a top whose tree is built. The core_clk period is the grade's.
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period 20.0 [get_ports fabric_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.5 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]
# Crossings are bounded inside the block, so a port is judged against its own clock only
set_clock_groups -asynchronous -group core_clk -group fabric_clk

# DERATES
# The views leave the derates out of their delay arcs and keep them in their checks, so the top
# derates the arcs as it does its own cells
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay

# MODE AND PORTS
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_input_transition 0.1 [all_inputs -no_clocks]
set_load 0.010 [get_ports spec_ready]
set_load 0.020 [get_ports {ahb_readyout ahb_resp ahb_rdata* irq_frame irq_error scan_out*}]

# Budgets outside the block, from the mean clock arrival at the port registers
set core_scan_in [lmap chain {1 2 3 4 5 6 7} { string cat "scan_in\[$chain\]" }]
set core_scan_out [lmap chain {1 2 3 4 5 6 7} { string cat "scan_out\[$chain\]" }]
set budgets [list \
    core_clk 3.4 [get_ports [list spec_data* spec_valid spec_last {*}$core_scan_in]] [get_ports [list spec_ready {*}$core_scan_out]] \
    fabric_clk 10.0 [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_size* ahb_write ahb_ready ahb_wdata* fabric_rst_n scan_in[0]}] \
        [get_ports {ahb_readyout ahb_resp ahb_rdata* irq_frame irq_error scan_out[0]}] \
    core_clk 0.0 [get_ports core_rst_n] {}]
# The synchronizer takes any arrival of the core reset
set_false_path -hold -from [get_ports core_rst_n]

proc worst {corner side args} {
    set paths [find_timing_paths {*}$args -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths] || [[lindex $paths 0] is_unconstrained]} { return {} }
    lindex $paths 0
}

# CONNECTED PORTS
# A port that the netlist leaves unconnected (ahb_trans[0]) has no arc to look for
set channel [open $::env(CHECK_NETLIST) r]
set connected [dict create]
foreach {match net} [regexp -all -inline {\.\w+\(\s*([^()\s]+)\s*\)} [read $channel]] {
    dict set connected $net 1
}
close $channel
set unconnected [lmap port [get_ports *] {
    if {[dict exists $connected [get_full_name $port]]} { continue }
    get_full_name $port
}]

# PORT CHECKS
set constraint [dict create]
set output [dict create]
set slacks [dict create]
foreach corner $corners {
    foreach {clock budget inputs outputs} $budgets {
        set mean [set arrivals::${corner}::mean_arrival($clock)]
        set_input_delay -clock $clock -max [expr {$mean + $budget}] $inputs
        set_input_delay -clock $clock -min $mean $inputs
        if {[llength $outputs]} {
            set_output_delay -clock $clock -max [expr {$budget - $mean}] $outputs
            set_output_delay -clock $clock -min [expr {-$mean}] $outputs
        }
    }
    foreach {clock budget inputs outputs} $budgets {
        foreach port $inputs {
            set name [get_full_name $port]
            if {$name in $unconnected} { continue }
            foreach side {max min} {
                if {$name eq "core_rst_n" && $side eq "min"} { continue }
                set end [worst $corner $side -from $port]
                if {$end eq ""} {
                    fail "$corner $name has no [dict get {max setup min hold} $side] check"
                    continue
                }
                set slack [sta::time_sta_ui [$end slack]]
                set margin [sta::time_sta_ui [$end margin]]
                dict set constraint $corner $side $name $margin
                dict lappend slacks $corner/$clock/$side $slack
                if {$slack < 0} { fail [format "%s %s %s slack %.3f ns" $corner $name $side $slack] }
            }
        }
        foreach port $outputs {
            set name [get_full_name $port]
            if {$name in $unconnected} { continue }
            foreach side {max min} {
                set end [worst $corner $side -to $port]
                if {$end eq ""} {
                    fail "$corner $name has no clock-to-output arc"
                    continue
                }
                set slack [sta::time_sta_ui [$end slack]]
                dict set output $corner $side $name [sta::time_sta_ui [$end data_arrival_time]]
                dict lappend slacks $corner/$clock/$side $slack
                if {$slack < 0} { fail [format "%s %s %s slack %.3f ns" $corner $name $side $slack] }
            }
        }
    }
}

# CORNER ORDER
# Every clock-to-output arc, late and early, is slower in the slow view
lassign $corners slow fast
foreach side {max min} {
    if {![dict exists $output $slow $side] || ![dict exists $output $fast $side]} { continue }
    dict for {name delay} [dict get $output $slow $side] {
        if {![dict exists $output $fast $side $name]} { continue }
        set other [dict get $output $fast $side $name]
        if {$delay <= $other} { fail [format "%s %s clock-to-output %.3f ns is not above %s's %.3f ns" $slow $name $delay $fast $other] }
    }
}

# FIGURES
proc extreme {values path pattern pick} {
    set found {}
    if {![dict exists $values {*}$path]} { return "missing" }
    dict for {name value} [dict get $values {*}$path] {
        if {[string match $pattern $name]} { lappend found $value }
    }
    if {![llength $found]} { return "missing" }
    format %.3f [tcl::mathfunc::$pick {*}$found]
}
foreach corner $corners {
    foreach pattern {ahb_rdata* spec_ready} {
        set late [extreme $output [list $corner max] $pattern max]
        set early [extreme $output [list $corner min] $pattern min]
        puts "FIGURE $corner clock_to_output $pattern late $late early $early ns"
    }
    set setup [extreme $constraint [list $corner max] spec_data* max]
    set hold [extreme $constraint [list $corner min] spec_data* max]
    puts "FIGURE $corner spec_data* setup $setup hold $hold ns"
    puts [format "FIGURE %s mean arrival core_clk %.3f fabric_clk %.3f ns" $corner \
        [set arrivals::${corner}::mean_arrival(core_clk)] [set arrivals::${corner}::mean_arrival(fabric_clk)]]
    foreach clock {core_clk fabric_clk} {
        set worst_slacks [lmap side {max min} {
            if {[dict exists $slacks $corner/$clock/$side]} {
                format %.3f [tcl::mathfunc::min {*}[dict get $slacks $corner/$clock/$side]]
            } else {
                string cat missing
            }
        }]
        puts "FIGURE $corner worst port slack $clock setup [lindex $worst_slacks 0] hold [lindex $worst_slacks 1] ns"
    }
}
puts "handoff_check timing: core_clk at $core_period ns, [dict size $bits] ports, unconnected in the netlist:\
    [join $unconnected {, }]; [llength $corners] corners, $failures failures"
exit [expr {$failures > 0}]
