source flow/corners.tcl
source flow/measure.tcl

read_db $build/place/$design.odb
read_sdc $func_sdc
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4
# Settings of the tool's own that OpenROAD's commands don't reach
source $::env(PNR_SETTINGS)
set block [ord::get_db_block]
set reports $build/cts
file mkdir $reports

set clock_ports {core_clk fabric_clk}
set fanout_limit 8
set max_skew 0.15
set sram_advance 0.5               ;# ns, SRAM clock pins ahead of the register mean
set sram_advance_window {0.3 0.7}   ;# the tree's levels near a macro can lie 0.34 ns apart
set sram_clock_pin A_CLK
set sram_clock_buffer sg13g2_buf_4
set tree_buffer sg13g2_buf_4
set hold_margin 0.1
set electrical_margin 10           ;# percent

# Rising-edge arrival at a pin, midway between early and late, or empty where the edge is inverted
proc rise_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    # An inverted stage prints dashes for the rising edge
    if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc is_tree_cell {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]}]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Nets of a clock's tree from its port, through buffers and inverters and, if asked, through clock gates
proc tree_nets {port {through_gates 0}} {
    set block [ord::get_db_block]
    set start [[$block findBTerm $port] getNet]
    set nets [list $start]
    set queue [list $start]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set gate [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"}]
            if {![is_tree_cell $inst] && !($through_gates && $gate)} continue
            set out [[output_iterm $inst] getNet]
            if {$out ne "NULL" && $out ni $nets} {
                lappend nets $out
                lappend queue $out
            }
        }
    }
    return $nets
}

# Flop clock pins of a clock, without macros and clock gates
proc flop_clock_pins {clock} {
    global macro_masters
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {$master in $macro_masters || [string match sg13g2_slgcp* $master]} continue
        lappend pins $pin
    }
    return $pins
}

proc mean_arrival {pins clock corner} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set time [rise_arrival $pin $clock $corner]
        if {$time eq ""} continue
        set sum [expr {$sum + $time}]
        incr count
    }
    if {$count == 0} { error "no register of $clock has a rising arrival at $corner" }
    return [expr {$sum / $count}]
}

proc iterm_location {iterm} {
    set block [ord::get_db_block]
    set box [$iterm getBBox]
    return [list [$block dbuToMicrons [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [$block dbuToMicrons [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc worst_slack {corner side} {
    set worst ""
    foreach end [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# CLOCK TREES
clock_tree_synthesis -max_skew $max_skew -sink_clustering_size $fanout_limit \
    -buf_list {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8}
report_cts -out_file $reports/cts.rpt

# A clock that the builder left without a tree gets a buffer at its port, and every clock net is held to
# the fanout limit, since Liberty's limit of 8 binds clock pins too.
foreach port $clock_ports {
    set net [[$block findBTerm $port] getNet]
    set bare 0
    foreach iterm [$net getITerms] {
        if {![is_tree_cell [$iterm getInst]]} { set bare 1 }
    }
    if {$bare} {
        puts "Clock $port has no tree at its port: buffering it"
        insert_buffer -buffer_cell $tree_buffer -net [$net getName] -buffer_name ${port}_root -net_name ${port}_root
    }
}

foreach port $clock_ports {
    foreach net [tree_nets $port 1] {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        while {[llength $loads] > $fanout_limit} {
            set group [lrange $loads 0 [expr {$fanout_limit - 1}]]
            set loads [lrange $loads $fanout_limit end]
            set pins [lmap iterm $group { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
            insert_buffer -buffer_cell $tree_buffer -load_pins $pins -buffer_name split_[$net getName] \
                -net_name split_[$net getName]
            puts "Split clock net [$net getName]"
        }
    }
}

# SRAM CLOCK ADVANCE
# The tree builder ignores pin latencies, so each SRAM clock pin gets a buffer of its own, fed from the
# ungated, upright net of the tree that brings the pin nearest to the register mean less the advance. The
# buffer stands beside that net's driver, so the tree sees one small load.
proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
    }
    return ""
}

proc net_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

proc tree_taps {clock corner latest} {
    set taps {}
    foreach net [tree_nets $clock] {
        set driver [driver_pin $net]
        if {$driver eq "" || [string match sram_clock_* [get_full_name $driver]]} continue
        set time [rise_arrival $driver $clock $corner]
        if {$time eq "" || $time > $latest} continue
        set iterm [[ord::get_db_block] findITerm [get_full_name $driver]]
        lappend taps [list $net $time {*}[iterm_location $iterm]]
    }
    if {![llength $taps]} { error "no net of the $clock tree arrives before [format %.3f $latest] ns" }
    return $taps
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set buffer_of [dict create]
set added [dict create]            ;# ns of buffer delay at the start of the wire, per macro
set wire_delay 0.0003              ;# ns per um, first guess
set source [dict create]
set advance_of [dict create]
set closest [dict create]          ;# per macro: miss, tap net and buffer place of its best pass
foreach inst $macros {
    set name [lindex [split [$inst getName] .] 0]
    set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins [$inst getName]/$sram_clock_pin] \
        -buffer_name sram_clock_$name -net_name sram_clock_$name]
    # The memory test's clock pin joins A_CLK on the macro's own net, since its port is timed by A_CLK's arcs.
    # The tree builder may have put it on another leaf.
    set bist_clock [$inst findITerm A_BIST_CLK]
    $bist_clock disconnect
    $bist_clock connect [[$inst findITerm $sram_clock_pin] getNet]
    dict set buffer_of $inst [$block findInst [get_name $buffer]]
    dict set added $inst 0.12
}

# Passes after the first choose again for a pin that missed by over 50 ps, with the delay that its
# buffer and wire were measured to add
for {set pass 1} {$pass <= 3} {incr pass} {
    set register_mean [mean_arrival [flop_clock_pins core_clk] core_clk slow]
    set target [expr {$register_mean - $sram_advance}]
    set taps [tree_taps core_clk slow $target]
    foreach inst $macros {
        if {[dict exists $advance_of $inst] && abs([dict get $advance_of $inst] - $sram_advance) <= 0.05} continue
        lassign [iterm_location [$inst findITerm $sram_clock_pin]] pin_x pin_y
        set best {}
        set own_net [[[dict get $buffer_of $inst] findITerm A] getNet]
        foreach tap $taps {
            lassign $tap net time x y
            # A tap keeps within the fanout limit with this buffer on it
            if {$net ne $own_net && [net_loads $net] >= $fanout_limit} continue
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            set miss [expr {abs($target - $time - [dict get $added $inst] - $wire_delay * $distance)}]
            # 100 um of wire weighs as much as 10 ps of miss
            set cost [expr {$miss + 0.0001 * $distance}]
            if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $net $time $x $y $distance] }
        }
        lassign $best cost net time x y distance
        set buffer [dict get $buffer_of $inst]
        set input [$buffer findITerm A]
        $input disconnect
        $input connect $net
        $buffer setPlacementStatus PLACED
        $buffer setLocation [expr {round([$block micronsToDbu $x])}] [expr {round([$block micronsToDbu $y])}]
        dict set source $inst [list $net $time $distance $x $y]
    }
    detailed_placement
    estimate_parasitics -placement

    set register_mean [mean_arrival [flop_clock_pins core_clk] core_clk slow]
    foreach inst $macros {
        lassign [dict get $source $inst] net time distance x y
        set time [rise_arrival [driver_pin $net] core_clk slow]
        set arrival [rise_arrival [get_pins [$inst getName]/$sram_clock_pin] core_clk slow]
        dict set added $inst [expr {max(0.0, $arrival - $time - $wire_delay * $distance)}]
        set advance [expr {$register_mean - $arrival}]
        dict set advance_of $inst $advance
        set miss [expr {abs($advance - $sram_advance)}]
        if {![dict exists $closest $inst] || $miss < [lindex [dict get $closest $inst] 0]} {
            dict set closest $inst [list $miss $net $x $y]
        }
        puts [format "Pass %d: SRAM clock of %-20s from %-26s %4.0f um, advance %.3f ns" $pass [$inst getName] \
            [$net getName] $distance $advance]
    }
}

# The choice of a pin can swing between two taps from pass to pass, so each pin goes back to the tap that
# came nearest to the advance
set moved 0
foreach inst $macros {
    lassign [dict get $closest $inst] miss net x y
    set buffer [dict get $buffer_of $inst]
    set input [$buffer findITerm A]
    if {[$input getNet] eq $net} continue
    $input disconnect
    $input connect $net
    $buffer setLocation [expr {round([$block micronsToDbu $x])}] [expr {round([$block micronsToDbu $y])}]
    incr moved
}
if {$moved > 0} {
    detailed_placement
    estimate_parasitics -placement
    set register_mean [mean_arrival [flop_clock_pins core_clk] core_clk slow]
    foreach inst $macros {
        set arrival [rise_arrival [get_pins [$inst getName]/$sram_clock_pin] core_clk slow]
        dict set advance_of $inst [expr {$register_mean - $arrival}]
        puts [format "Closest: SRAM clock of %-20s from %-26s advance %.3f ns" [$inst getName] \
            [[[[dict get $buffer_of $inst] findITerm A] getNet] getName] [dict get $advance_of $inst]]
    }
}
set_dont_touch [lmap buffer [dict values $buffer_of] { get_cells [$buffer getName] }]
lassign $sram_advance_window low high
foreach advance [dict values $advance_of] {
    if {$advance < $low || $advance > $high} {
        error [format "an SRAM clock advance of %.3f ns lies outside %.2f to %.2f ns" $advance $low $high]
    }
}

# PORT BUDGETS
# The budgets now follow the tree through at_mean_arrival
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_design -case_ports -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
global_connect

# DETAILED PLACEMENT
detailed_placement -max_displacement $max_displacement
check_placement -verbose

# SCAN ENABLE
# Every clock gate's and every scan flop's SCE must hang on the scan_en tree, upright and within the
# fanout limit
set queue [list [list [[$block findBTerm scan_en] getNet] 0]]
set reached 0
set widest 0
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    set fanout 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr fanout
        set inst [$iterm getInst]
        if {[is_tree_cell $inst]} {
            set flip [string match sg13g2_inv_* [[$inst getMaster] getName]]
            lappend queue [list [[output_iterm $inst] getNet] [expr {$inverted ^ $flip}]]
        } elseif {[[$iterm getMTerm] getName] eq "SCE" && !$inverted} {
            incr reached
        }
    }
    set widest [expr {max($widest, $fanout)}]
}
set expected 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] ne "NULL"} { incr expected }
}
if {$reached != $expected} { error "scan_en reaches $reached of $expected SCE pins" }
if {$widest > $fanout_limit} { error "a net of the scan_en tree drives $widest pins" }
puts "scan_en tree: $reached SCE pins, widest fanout $widest"

# TIMING
estimate_parasitics -placement
foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 \
        > $reports/setup_$corner.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 20 -digits 3 > $reports/hold_$corner.rpt
}
report_clock_skew > $reports/skew.rpt
set channel [open $reports/summary.rpt w]
foreach corner {slow fast} {
    puts $channel [format "worst_setup_slack_%s %.3f" $corner [worst_slack $corner max]]
    puts $channel [format "worst_hold_slack_%s %.3f" $corner [worst_slack $corner min]]
}
close $channel
report_wns
report_tns
report_l_utilization $reports/utilization.rpt

write_db $reports/$design.odb
write_def $reports/$design.def
