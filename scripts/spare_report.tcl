source flow/config.tcl
source flow/measure.tcl
source flow/scan.tcl
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(SPARE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# The net ahead of any buffers that drive a net
proc buffered_source {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return [string map {\\ {}} [$net getName]] }
        set master [[$driver getMaster] getName]
        if {!([string match *_buf_* $master] || [string match *_dlygate* $master])} {
            return [string map {\\ {}} [$net getName]]
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# The input port that drives a net through buffers only, or an empty string
proc buffered_port {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || [$driver findITerm A] eq "NULL" || [llength [[$driver getMaster] getMTerms]] > 4} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc microns {value} {
    return [format %.2f [expr {double($value) / $::dbu}]]
}

proc driver_of {net} {
    if {$net eq "NULL"} { return NULL }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# GROUPS
# A group is named spare_<clock>_<number>, and each cell adds its kind and index
set template [dict create]
foreach {kind master count} $spare_group {
    for {set index 0} {$index < $count} {incr index} {
        dict set template ${kind}_$index $master
    }
}

if {[info exists ::env(SPARE_REMOVE_GROUP)]} {
    set removed 0
    foreach inst [$block getInsts] {
        if {[string match $::env(SPARE_REMOVE_GROUP)_* [$inst getName]]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    puts "removed $removed cells of $::env(SPARE_REMOVE_GROUP)"
}

# A negative run holds one group's clock gate closed
if {[info exists ::env(SPARE_CLOSE_GATE)]} {
    set gate [$block findInst $::env(SPARE_CLOSE_GATE)_${spare_gate_kind}_0]
    set low [$block findNet $::env(SPARE_CLOSE_GATE)_tie_low_0_net]
    if {$gate eq "NULL" || $low eq "NULL"} { fail "no clock gate or tie-low net in $::env(SPARE_CLOSE_GATE)" }
    [$gate findITerm GATE] disconnect
    [$gate findITerm GATE] connect $low
    puts "closed the clock gate of $::env(SPARE_CLOSE_GATE)"
}

# The groups that placement inserted, each with its clock and count of cells
set planned [dict create]
set channel [open $::env(SPARE_GROUPS)]
foreach line [split [string trim [read $channel]] \n] {
    lassign $line group clock cells
    dict set planned $group $cells
}
close $channel
if {[dict size $planned] == 0} { fail "no groups in $::env(SPARE_GROUPS)" }

# Cells that a metal-only change has put to use, as its change list gives them
set used [dict create]
if {[info exists ::env(SPARE_USED)]} {
    set channel [open $::env(SPARE_USED)]
    foreach line [split [string trim [read $channel]] \n] {
        if {[lindex $line 0] eq "used"} { dict set used [lindex $line 1] 1 }
    }
    close $channel
    if {[dict size $used] == 0} { fail "no used cells in $::env(SPARE_USED)" }
}

set groups [dict create]
set spare_area 0.0
set spare_count 0
set by_master [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(spare_(core|fabric)_[0-9]+)_(.+)$} $name -> group domain cell]} continue
    dict set groups $group $cell $inst
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    dict incr by_master [$master getName]
    incr spare_count
}
if {[dict size $groups] == 0} { fail "no spare groups in the layout" }

dict for {group cells} $planned {
    if {![dict exists $groups $group]} {
        fail "$group, placed with $cells cells, is missing from the layout"
    } elseif {[dict size [dict get $groups $group]] != $cells} {
        fail "$group has [dict size [dict get $groups $group]] cells, placed with $cells"
    }
}
foreach group [dict keys $groups] {
    if {![dict exists $planned $group]} { fail "$group is not a group that placement inserted" }
}

set table {}
set group_origins [dict create]
dict for {group cells} $groups {
    regexp {^spare_(core|fabric)_} $group -> domain
    set clock ${domain}_clk

    dict for {cell master} $template {
        if {![dict exists $cells $cell]} {
            fail "$group has no $cell ($master)"
            continue
        }
        set inst [dict get $cells $cell]
        if {[[$inst getMaster] getName] ne $master} {
            fail "$group $cell is [[$inst getMaster] getName], not $master"
        }
    }

    dict for {cell inst} $cells {
        set master [[$inst getMaster] getName]
        lassign [$inst getLocation] x y
        set state spare
        if {[dict exists $used [$inst getName]]} {
            set state used
            dict unset used [$inst getName]
        } else {
            dict lappend group_origins $group [list $x $y]
        }
        set flop_clock ""
        if {$state eq "used"} {
            if {[string match ${scan_master_family}* $master]} { set flop_clock [clock_port $inst] }
            set tied 0
            set inputs 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SCD SCE}} continue
                incr inputs
                set driver [driver_of [$iterm getNet]]
                if {$driver ne "NULL" && [string match ${group}_tie_* [$driver getName]]} { incr tied }
            }
            if {$tied == $inputs} { fail "$group $cell is listed as used, but every input is still tied" }
        } elseif {[string match tie_* $cell]} {
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach load [[$iterm getNet] getITerms] {
                    if {![string match ${group}_* [[$load getInst] getName]]} {
                        fail "$group $cell also holds [[$load getInst] getName]"
                    }
                }
            }
        } elseif {[string match ${spare_gate_kind}_* $cell]} {
            if {[clock_port $inst] ne $clock} { fail "$group $cell is clocked by '[clock_port $inst]', not by $clock" }
            set enable [[$inst findITerm GATE] getNet]
            if {$clock eq "core_clk"} {
                if {[buffered_source $enable] ne $spare_core_enable_net} {
                    fail "$group $cell pin GATE is not on the synchronized core reset"
                }
            } else {
                set driver [driver_of $enable]
                if {$driver eq "NULL" || ![string match ${group}_tie_high_* [$driver getName]]} {
                    fail "$group $cell pin GATE is not held high by a tie cell of its group"
                }
            }
            if {[buffered_port [[$inst findITerm SCE] getNet]] ne "scan_en"} { fail "$group $cell pin SCE is not on scan_en" }
            set gated [[$inst findITerm GCLK] getNet]
            set flops 0
            if {$gated ne "NULL"} {
                foreach load [$gated getITerms] {
                    if {[$load isOutputSignal]} continue
                    set load_inst [$load getInst]
                    if {![string match ${group}_* [$load_inst getName]] || [[$load getMTerm] getName] ne "CLK"} {
                        fail "$group $cell also clocks [$load_inst getName]"
                    } else {
                        incr flops
                    }
                }
            }
            if {$flops == 0} { fail "$group $cell clocks no flop of its group" }
        } elseif {[string match ${scan_master_family}* $master]} {
            set flop_clock [clock_port $inst]
            if {$flop_clock ne $clock} { fail "$group $cell is clocked by '$flop_clock', not by $clock" }
            foreach pin {D RESET_B} {
                set driver [driver_of [[$inst findITerm $pin] getNet]]
                if {$driver eq "NULL" || ![string match ${group}_tie_* [$driver getName]]} {
                    fail "$group $cell pin $pin is not held by a tie cell of its group"
                }
            }
            foreach pin {SCD SCE Q} {
                if {[[$inst findITerm $pin] getNet] eq "NULL"} { fail "$group $cell pin $pin is not on the scan path" }
            }
        } else {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set driver [driver_of [$iterm getNet]]
                if {$driver eq "NULL" || ![string match ${group}_tie_* [$driver getName]]} {
                    fail "$group $cell pin [[$iterm getMTerm] getName] is not held by a tie cell of its group"
                }
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
                    fail "$group $cell drives a load, so it is no longer spare"
                }
            }
        }
        lappend table [list [$inst getName] $master $group $flop_clock [microns $x] [microns $y] $state]
    }
}
dict for {name flag} $used {
    fail "$name is listed as used, but is no spare cell of the layout"
}

# REACH
# Manhattan distance between origins, from each register to the nearest cell of a group of its clock
set reach [expr {round($spare_reach * $dbu)}]
set worst [dict create core_clk {0 ""} fabric_clk {0 ""}]
set sole [dict create]
set beyond 0
set registers 0
foreach inst [$block getInsts] {
    if {![string match ${scan_master_family}* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set clock [clock_port $inst]
    if {$clock ni {core_clk fabric_clk}} {
        fail "[$inst getName] is clocked by '$clock', not by a clock port"
        continue
    }
    incr registers
    set domain [string map {_clk ""} $clock]
    lassign [$inst getLocation] rx ry
    set nearest ""
    set near_groups {}
    dict for {group origins} $group_origins {
        if {![string match spare_${domain}_* $group]} continue
        set closest ""
        foreach origin $origins {
            lassign $origin gx gy
            set distance [expr {abs($gx - $rx) + abs($gy - $ry)}]
            if {$closest eq "" || $distance < $closest} { set closest $distance }
        }
        if {$nearest eq "" || $closest < $nearest} { set nearest $closest }
        if {$closest <= $reach} { lappend near_groups $group }
    }
    if {$nearest eq ""} {
        fail "[$inst getName] has no spare group of $clock"
        incr beyond
        continue
    }
    if {[llength $near_groups] == 1} { dict incr sole [lindex $near_groups 0] }
    if {$nearest > [lindex [dict get $worst $clock] 0]} { dict set worst $clock [list $nearest [$inst getName]] }
    if {$nearest > $reach} {
        incr beyond
        if {$beyond <= 10} {
            fail "[$inst getName] ($clock) lies [microns $nearest] um from the nearest spare group of its clock"
        }
    }
}
if {$beyond > 0} { fail "$beyond of $registers registers lie beyond $spare_reach um of a spare group of their clock" }

# REVISION CELLS
# Each bit's driver takes its input from one of its own two tie cells, both close beside it
set revision 0
for {set index 0} {$index < 8} {incr index} {
    set parts [dict create]
    foreach part {low driver high} {
        set inst [find_instance [format $revision_cell_format $index $part]]
        if {$inst eq "NULL"} {
            fail "revision bit $index has no $part cell"
            continue
        }
        dict set parts $part $inst
        lassign [$inst getLocation] x y
        lappend table [list [$inst getName] [[$inst getMaster] getName] revision "" [microns $x] [microns $y] revision]
    }
    if {[dict size $parts] != 3} continue
    set driver [dict get $parts driver]
    lassign [$driver getLocation] dx dy
    foreach part {low high} {
        lassign [[dict get $parts $part] getLocation] tx ty
        if {abs($tx - $dx) + abs($ty - $dy) > round(10 * $dbu)} {
            fail "revision bit $index: its tie-$part cell stands [microns [expr {abs($tx - $dx) + abs($ty - $dy)}]] um from the driver"
        }
    }
    set loads 0
    set output [[$driver findITerm X] getNet]
    if {$output ne "NULL"} {
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
    }
    if {$loads == 0} { fail "revision bit $index: the driver's output reaches no load" }
    set source [driver_of [[$driver findITerm A] getNet]]
    if {$source eq [dict get $parts high]} {
        set revision [expr {$revision | (1 << $index)}]
    } elseif {$source ne [dict get $parts low]} {
        fail "revision bit $index: the driver's input comes from neither of its tie cells"
    }
}

# TABLE
if {[info exists ::env(SPARE_TABLE)]} {
    set channel [open $::env(SPARE_TABLE) w]
    puts $channel "instance,cell,group,clock,x_um,y_um,state"
    foreach row [lsort -index 0 $table] {
        puts $channel [join $row ,]
    }
    close $channel
}
if {[info exists ::env(SPARE_SOLE)]} {
    set channel [open $::env(SPARE_SOLE) w]
    foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing [dict get $sole]] {
        puts $channel "$group $count"
    }
    close $channel
}

# FIGURES
set utilization [l_core_utilization]
set core [dict get $utilization core]
set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} { incr cells }
}
foreach domain {fabric core} {
    set count [llength [lsearch -all [dict keys $groups] spare_${domain}_*]]
    puts "FIGURE spare_groups_$domain $count"
}
puts "FIGURE spare_cells $spare_count"
puts "FIGURE spare_cells_used [llength [lsearch -all -index 6 $table used]]"
dict for {master count} [lsort -stride 2 -index 0 $by_master] {
    puts "FIGURE spare_cells_$master $count"
}
puts [format "FIGURE spare_area_um2 %.1f" $spare_area]
puts [format "FIGURE spare_share_of_cells_pct %.2f" [expr {100.0 * $spare_count / $cells}]]
puts [format "FIGURE utilization_pct %.2f" [expr {100 * [dict get $utilization utilization]}]]
puts [format "FIGURE utilization_without_spares_pct %.2f" \
    [expr {100 * ([dict get $utilization cells] - $spare_area + [dict get $utilization macros]) / $core}]]
dict for {clock figure} $worst {
    lassign $figure distance register
    puts "FIGURE spare_reach_worst_${clock}_um [microns $distance] $register"
}
puts "FIGURE revision 0x[format %02x $revision]"
puts "spare_report: $registers registers, [dict size $groups] groups, $failures failures"
exit [expr {$failures > 0}]
