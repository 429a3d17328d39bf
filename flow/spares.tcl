# SPARE GROUPS AND REVISION CELLS
# Sourced by the placement stage after the first global placement. Each group and the revision cells
# are placed as one fixed block on legal sites, and every other cell is legalized around them later.

# ROW SEGMENTS
# Rows after cut_rows, by their origin's y in database units: {x_min x_max orientation} for each segment
proc spare_row_segments {} {
    set segments [dict create]
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    return $segments
}

# BLOCK TEMPLATE
# Packs cells left to right into rows no wider than the limit. Returns {width rows placements}, where
# each placement is {name master row x_offset}, offsets in database units.
proc spare_template {cells row_limit} {
    set db [ord::get_db]
    set row 0
    set x 0
    set width 0
    set placements {}
    foreach {name master} $cells {
        set cell_width [[$db findMaster $master] getWidth]
        if {$x > 0 && $x + $cell_width > $row_limit} {
            incr row
            set x 0
        }
        lappend placements [list $name $master $row $x]
        incr x $cell_width
        set width [expr {max($width, $x)}]
    }
    return [list $width [expr {$row + 1}] $placements]
}

# A block fits where every one of its rows has one segment that holds it, and no block placed before
# overlaps it
proc spare_fits {x y width rows segments pitch used} {
    for {set row 0} {$row < $rows} {incr row} {
        set row_y [expr {$y + $row * $pitch}]
        if {![dict exists $segments $row_y]} { return 0 }
        set held 0
        foreach segment [dict get $segments $row_y] {
            lassign $segment x0 x1
            if {$x >= $x0 && $x + $width <= $x1} { set held 1 }
        }
        if {!$held} { return 0 }
    }
    set top [expr {$y + $rows * $pitch}]
    foreach box $used {
        lassign $box bx0 by0 bx1 by1
        if {$x < $bx1 && $x + $width > $bx0 && $y < $by1 && $top > $by0} { return 0 }
    }
    return 1
}

# Lower-left corner of the legal block closest to a wanted centre, searched in rings of rows and
# sites out to the given reach, or an empty list
proc spare_spot {center_x center_y width rows segments used reach} {
    global spare_site_pitch spare_row_pitch spare_row_origin
    set pitch $spare_row_pitch
    set step [expr {10 * $spare_site_pitch}]
    set x_start [expr {$center_x - $width / 2}]
    set y_start [expr {$center_y - $rows * $pitch / 2}]
    set x_base [expr {$x_start - ($x_start % $spare_site_pitch)}]
    set y_base [expr {$y_start - (($y_start - $spare_row_origin) % $pitch)}]
    set best {}
    set best_distance [expr {2 * $reach + 1}]
    for {set dy [expr {-$reach / $pitch}]} {$dy <= $reach / $pitch} {incr dy} {
        set y [expr {$y_base + $dy * $pitch}]
        set y_off [expr {abs($y - $y_start)}]
        if {$y_off >= $best_distance} continue
        for {set dx [expr {-$reach / $step}]} {$dx <= $reach / $step} {incr dx} {
            set x [expr {$x_base + $dx * $step}]
            set distance [expr {abs($x - $x_start) + $y_off}]
            if {$distance >= $best_distance} continue
            if {[spare_fits $x $y $width $rows $segments $pitch $used]} {
                set best [list $x $y]
                set best_distance $distance
            }
        }
    }
    return $best
}

# Places a template's cells, which already exist, as one fixed block at a lower-left corner
proc spare_place {prefix template corner segments} {
    global spare_row_pitch
    set block [ord::get_db_block]
    lassign $template width rows placements
    lassign $corner x y
    foreach placement $placements {
        lassign $placement name master row offset
        set inst [$block findInst $prefix$name]
        set row_y [expr {$y + $row * $spare_row_pitch}]
        set orientation [lindex [dict get $segments $row_y] 0 2]
        $inst setOrient $orientation
        $inst setLocation [expr {$x + $offset}] $row_y
        $inst setPlacementStatus FIRM
    }
}

# ROWS AND SITES
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_segments [spare_row_segments]
set spare_row_pitch [expr {round([lindex $site_grid 1] * $dbu)}]
set spare_site_pitch [expr {round([lindex $site_grid 0] * $dbu)}]
set spare_row_origin [expr {[lindex [lsort -integer [dict keys $spare_segments]] 0] % $spare_row_pitch}]
set spare_used {}

# REVISION CELLS
# Each bit's driver stands between its tie-low and tie-high cells, four bits to a row, beside the
# register read mux that the drivers feed
set revision_cells {}
for {set index 0} {$index < 8} {incr index} {
    foreach {part master} [list low $tie_low_master driver $revision_driver_master high $tie_high_master] {
        set name [format $revision_cell_format $index $part]
        set inst [find_instance $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
            error "revision cell $name ($master) is missing from the netlist"
        }
        lappend revision_cells [$inst getName] $master
    }
}
set revision_template [spare_template $revision_cells [expr {round($revision_row_width * $dbu)}]]

set load_x 0
set load_y 0
set loads 0
for {set index 0} {$index < 8} {incr index} {
    set driver [find_instance [format $revision_cell_format $index driver]]
    set net [[$driver findITerm X] getNet]
    if {$net eq "NULL"} { error "revision bit $index drives nothing" }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        incr load_x $x
        incr load_y $y
        incr loads
    }
}
if {$loads == 0} { error "the revision bits have no loads" }
lassign $revision_template width rows
set spot [spare_spot [expr {$load_x / $loads}] [expr {$load_y / $loads}] $width $rows $spare_segments $spare_used \
    [expr {round(200 * $dbu)}]]
if {$spot eq ""} { error "no legal place for the revision cells" }
spare_place "" $revision_template $spot $spare_segments
lassign $spot x y
lappend spare_used [list $x $y [expr {$x + $width}] [expr {$y + $rows * $spare_row_pitch}]]
set_dont_touch [lmap {name master} $revision_cells { get_cells $name }]
puts [format "Revision cells at %.2f %.2f, beside %d read-mux loads" [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] $loads]

# GROUP TEMPLATE
# Cells in the order of the template, then the tie cells that hold their inputs. The flops' resets and
# every input of the NAND2 and AND2 cells are held high, every other input low, and no tie cell takes
# more inputs than the kit's fanout limit.
set group_cells {}
set high_inputs {}
set low_inputs {}
foreach {kind master count} $spare_group {
    for {set index 0} {$index < $count} {incr index} {
        set name ${kind}_$index
        lappend group_cells $name $master
        foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
            if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
            set pin [$mterm getName]
            if {$pin in {CLK SCD SCE} || ($kind eq $spare_gate_kind && $pin eq "GATE")} continue
            if {$pin eq "RESET_B" || $kind in $spare_high_kinds} {
                lappend high_inputs [list $name $pin]
            } else {
                lappend low_inputs [list $name $pin]
            }
        }
    }
}
set group_ties {}
foreach {level master inputs} [list high $tie_high_master $high_inputs low $tie_low_master $low_inputs] {
    for {set start 0} {$start < [llength $inputs]} {incr start $spare_tie_loads} {
        set tie tie_${level}_[expr {$start / $spare_tie_loads}]
        lappend group_cells $tie $master
        lappend group_ties $tie [lrange $inputs $start [expr {$start + $spare_tie_loads - 1}]]
    }
}
set group_template [spare_template $group_cells [expr {round($spare_row_width * $dbu)}]]
lassign $group_template group_width group_rows
puts [format "Spare group: %d cells in %d rows of up to %.2f um" [expr {[llength $group_cells] / 2}] $group_rows \
    [expr {double($group_width) / $dbu}]]

# REGISTERS BY CLOCK
# Registers of each clock that lie beyond the planning reach of every group of that clock
proc spare_uncovered {groups} {
    global scan_master_family spare_reach_dbu group_origins
    set block [ord::get_db_block]
    set found [dict create fabric_clk {} core_clk {}]
    foreach inst [$block getInsts] {
        if {![string match ${scan_master_family}* [[$inst getMaster] getName]]} continue
        if {[string match spare_* [$inst getName]]} continue
        set clock [clock_port $inst]
        if {$clock ni {core_clk fabric_clk}} {
            error "[$inst getName] is clocked by '$clock', not by a clock port"
        }
        lassign [$inst getLocation] px py
        set covered 0
        foreach {group group_clock corner} $groups {
            if {$group_clock ne $clock} continue
            lassign $corner x y
            if {abs($px - $x) + abs($py - $y) > $spare_reach_dbu + 2 * 36000} continue
            foreach origin $group_origins {
                lassign $origin dx dy
                if {abs($px - $x - $dx) + abs($py - $y - $dy) <= $spare_reach_dbu} {
                    set covered 1
                    break
                }
            }
            if {$covered} break
        }
        if {!$covered} { dict lappend found $clock [list $px $py] }
    }
    return $found
}

# COVER
# Candidate blocks lie on a grid where the registers stand. Each legal block covers the registers
# within the planning reach of its nearest cell origin, which is the check's own measure. Blocks are
# chosen greedily by the registers that they add, then dropped again where the others cover all of
# theirs. Returns the lower-left corners of the blocks.
proc spare_cover {points} {
    global spare_used spare_segments spare_row_pitch group_width group_rows group_origins \
        spare_reach_dbu spare_grid_dbu
    set grid $spare_grid_dbu
    set bins [dict create]
    set index 0
    foreach point $points {
        lassign $point x y
        dict lappend bins "[expr {$x / $grid}],[expr {$y / $grid}]" $index
        incr index
    }

    set spots {}
    set covers {}
    set seen [dict create]
    foreach key [lsort -dictionary [dict keys $bins]] {
        lassign [split $key ,] bx by
        set spot [spare_spot [expr {$bx * $grid + $grid / 2}] [expr {$by * $grid + $grid / 2}] $group_width \
            $group_rows $spare_segments $spare_used $grid]
        if {$spot eq "" || [dict exists $seen $spot]} continue
        dict set seen $spot 1
        lassign $spot x y
        set cx [expr {($x + $group_width / 2) / $grid}]
        set cy [expr {($y + $group_rows * $spare_row_pitch / 2) / $grid}]
        set span [expr {($spare_reach_dbu + $group_width) / $grid + 1}]
        set covered {}
        for {set i [expr {$cx - $span}]} {$i <= $cx + $span} {incr i} {
            for {set j [expr {$cy - $span}]} {$j <= $cy + $span} {incr j} {
                if {![dict exists $bins $i,$j]} continue
                foreach member [dict get $bins $i,$j] {
                    lassign [lindex $points $member] px py
                    foreach origin $group_origins {
                        lassign $origin dx dy
                        if {abs($px - $x - $dx) + abs($py - $y - $dy) <= $spare_reach_dbu} {
                            lappend covered $member
                            break
                        }
                    }
                }
            }
        }
        lappend spots $spot
        lappend covers $covered
    }

    set uncovered [dict create]
    for {set index 0} {$index < [llength $points]} {incr index} { dict set uncovered $index 1 }
    set chosen {}
    while {[dict size $uncovered] > 0} {
        set best -1
        set best_gain 0
        for {set index 0} {$index < [llength $spots]} {incr index} {
            set gain 0
            foreach member [lindex $covers $index] {
                if {[dict exists $uncovered $member]} { incr gain }
            }
            if {$gain <= $best_gain} continue
            lassign [lindex $spots $index] x y
            if {![spare_fits $x $y $group_width $group_rows $spare_segments $spare_row_pitch $spare_used]} continue
            set best $index
            set best_gain $gain
        }
        if {$best < 0} {
            set where [lmap member [lrange [dict keys $uncovered] 0 4] {
                lmap value [lindex $points $member] { format %.1f [expr {$value / 1000.0}] }
            }]
            error "[dict size $uncovered] registers lie beyond the reach of any legal spare group, such as at $where"
        }
        lappend chosen $best
        lassign [lindex $spots $best] x y
        lappend spare_used [list $x $y [expr {$x + $group_width}] [expr {$y + $group_rows * $spare_row_pitch}]]
        foreach member [lindex $covers $best] { dict unset uncovered $member }
    }
    set spare_used [lrange $spare_used 0 end-[llength $chosen]]

    # Blocks whose registers all lie within reach of others are dropped, the last chosen first
    set kept $chosen
    foreach candidate [lreverse $chosen] {
        set others [lsearch -all -inline -not -exact $kept $candidate]
        set count [dict create]
        foreach other $others {
            foreach member [lindex $covers $other] { dict set count $member 1 }
        }
        if {[dict size $count] == [llength $points]} { set kept $others }
    }
    set corners [lsort -integer -index 0 [lmap index $kept { lindex $spots $index }]]
    return [lsort -integer -index 1 $corners]
}

# GROUPS
# Cells of one group, tied, on their clock and scan enable, and placed as a fixed block
proc spare_group_create {group clock corner} {
    global group_cells group_ties group_template spare_segments scan_master spare_combinational spare_gate_kind \
        spare_core_enable_net
    set block [ord::get_db_block]
    set db [ord::get_db]
    foreach {name master} $group_cells {
        odb::dbInst_create $block [$db findMaster $master] ${group}_$name
    }
    foreach {tie inputs} $group_ties {
        set inst [$block findInst ${group}_$tie]
        set net [odb::dbNet_create $block ${group}_${tie}_net]
        [$inst findITerm [expr {[string match tie_high* $tie] ? "L_HI" : "L_LO"}]] connect $net
        foreach input $inputs {
            lassign $input name pin
            [[$block findInst ${group}_$name] findITerm $pin] connect $net
        }
        lappend spare_combinational ${group}_$tie
    }

    # The flops' clock gate shifts them with scan_en and opens in reset. It is not held, since the tree
    # builder must reach its clock pin.
    set clock_net [[$block findBTerm $clock] getNet]
    set scan_enable [$block findNet scan_en]
    if {$scan_enable eq "NULL"} { error "no net scan_en for the spare flops" }
    set gate [$block findInst ${group}_${spare_gate_kind}_0]
    if {$gate eq "NULL"} { error "no clock gate in the spare group template" }
    set gated_net [odb::dbNet_create $block ${group}_clock]
    if {$clock eq "core_clk"} {
        set enable [$block findNet $spare_core_enable_net]
        if {$enable eq "NULL"} { set enable [$block findNet [string map {[ \\[ ] \\]} $spare_core_enable_net]] }
        if {$enable eq "NULL"} { error "no net $spare_core_enable_net for the spare clock gates" }
    } else {
        set ties [lsearch -all -inline [dict keys $group_ties] tie_high_*]
        set enable [$block findNet ${group}_[lindex [lsort -dictionary $ties] end]_net]
    }
    [$gate findITerm GATE] connect $enable
    [$gate findITerm CLK] connect $clock_net
    [$gate findITerm SCE] connect $scan_enable
    [$gate findITerm GCLK] connect $gated_net
    foreach {name master} $group_cells {
        set inst [$block findInst ${group}_$name]
        if {$master eq $scan_master} {
            [$inst findITerm CLK] connect $gated_net
            [$inst findITerm SCE] connect $scan_enable
        } elseif {![string match tie_* $name] && $inst ne $gate} {
            lappend spare_combinational ${group}_$name
        }
    }
    spare_place ${group}_ $group_template $corner $spare_segments
}

# ROUNDS
# The cells under a new block move aside when the block is legalized around, so every round ends with
# a legalization and the next one covers the registers that then lie beyond reach. Groups are
# numbered from the bottom left within each round.
set spare_reach_dbu [expr {round($spare_plan_reach * $dbu)}]
set spare_grid_dbu [expr {round($spare_candidate_grid * $dbu)}]
set group_origins [lmap placement [lindex $group_template 2] {
    lassign $placement name master row offset
    list $offset [expr {$row * $spare_row_pitch}]
}]
set spare_groups {}
set spare_combinational {}
set numbers [dict create spare_fabric 0 spare_core 0]
for {set round 1} {$round <= $spare_rounds} {incr round} {
    set uncovered [spare_uncovered $spare_groups]
    set added 0
    foreach {clock prefix} {fabric_clk spare_fabric core_clk spare_core} {
        set points [dict get $uncovered $clock]
        if {[llength $points] == 0} continue
        foreach corner [spare_cover $points] {
            set group [format "%s_%02d" $prefix [dict get $numbers $prefix]]
            dict incr numbers $prefix
            spare_group_create $group $clock $corner
            lassign $corner x y
            lappend spare_used [list $x $y [expr {$x + $group_width}] [expr {$y + $group_rows * $spare_row_pitch}]]
            lappend spare_groups $group $clock $corner
            incr added
        }
        puts "Spare round $round: $clock, [llength $points] registers beyond reach"
    }
    puts "Spare round $round: $added groups added"
    if {$added == 0} break
    detailed_placement -max_displacement $max_displacement
}
set left [spare_uncovered $spare_groups]
foreach clock {fabric_clk core_clk} {
    if {[llength [dict get $left $clock]] > 0} {
        error "$clock: [llength [dict get $left $clock]] registers still beyond reach after $spare_rounds rounds"
    }
}

# Only the combinational spares and the ties are held. A held flop stops the tree builder, and a
# flop can't be swept, since its output drives the next flop of its chain.
set_dont_touch [lmap name $spare_combinational { get_cells $name }]
foreach prefix {spare_fabric spare_core} {
    puts "Spare groups $prefix: [dict get $numbers $prefix]"
}
puts "Spare cells: [expr {[llength $spare_groups] / 3}] groups of [expr {[llength $group_cells] / 2}] cells"

# The list of groups, which the spare check holds the final layout to
set channel [open $reports/spare_groups.txt w]
foreach {group clock corner} $spare_groups {
    lassign $corner x y
    puts $channel [format "%s %s %d %.2f %.2f" $group $clock [expr {[llength $group_cells] / 2}] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $channel
