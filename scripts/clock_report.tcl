source flow/corners.tcl

read_db $build/final/$design.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $build/final/$design.spef

set corners {slow fast}

# Rising-edge arrival at a pin, midway between early and late, or empty where the edge comes inverted
proc rise_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc figure {name value} {
    if {![string is integer $value]} { set value [format %.3f $value] }
    puts "FIGURE $name $value"
}

# REGISTERS
# Flop clock pins only: macros and clock gates are no sinks of the register tree. The spare flops are
# reported on their own, so that the register figures compare with earlier layouts.
set mean_of [dict create]
foreach clock {core_clk fabric_clk} {
    if {[llength [get_clocks -quiet $clock]] == 0} { error "no clock $clock" }
    set pins [dict create registers {} spares {}]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {$master in $macro_masters || [string match sg13g2_slgcp* $master]} continue
        dict lappend pins [expr {[string match spare_* [get_full_name $cell]] ? "spares" : "registers"}] $pin
    }
    if {![llength [dict get $pins registers]]} { error "no register clock pin of $clock" }
    if {![llength [dict get $pins spares]]} { error "no spare flop on $clock" }

    foreach corner $corners {
        set all {}
        foreach kind {registers spares} {
            set times {}
            foreach pin [dict get $pins $kind] {
                set time [rise_arrival $pin $clock $corner]
                if {$time eq ""} { error "[get_full_name $pin] has no rising arrival of $clock at $corner" }
                lappend times $time
            }
            lappend all {*}$times
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set name [expr {$kind eq "registers" ? "${clock}_${corner}" : "${clock}_${corner}_spare"}]
            if {$kind eq "registers"} { dict set mean_of $clock $corner $mean }
            figure ${name}_sinks [llength $times]
            figure ${name}_insertion_mean_ns $mean
            figure ${name}_insertion_min_ns [tcl::mathfunc::min {*}$times]
            figure ${name}_insertion_max_ns [tcl::mathfunc::max {*}$times]
            figure ${name}_skew_ns [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
        }
        figure ${clock}_${corner}_with_spares_skew_ns [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
    }
}

# SRAMS
# The advance is the register mean less the arrival at the SRAM clock pin
set macros [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
if {![llength $macros]} { error "no SRAM in the design" }
foreach corner $corners {
    set advances {}
    foreach macro $macros {
        set time [rise_arrival [get_pins [get_full_name $macro]/A_CLK] core_clk $corner]
        if {$time eq ""} { error "[get_full_name $macro]/A_CLK has no rising arrival of core_clk at $corner" }
        set advance [expr {[dict get $mean_of core_clk $corner] - $time}]
        lappend advances $advance
        figure sram_[lindex [split [get_full_name $macro] .] 0]_${corner}_advance_ns $advance
    }
    figure sram_${corner}_advance_min_ns [tcl::mathfunc::min {*}$advances]
    figure sram_${corner}_advance_max_ns [tcl::mathfunc::max {*}$advances]
}
