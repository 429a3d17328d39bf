source flow/config.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set stage $::env(CHECK_STAGE)
set block [ord::get_db_block]
set failures 0

proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

proc um {value} {
    return [[ord::get_db_block] dbuToMicrons $value]
}

# Boxes that only touch don't overlap, to within a database unit
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set grid 0.001
    return [expr {$ax0 < $bx1 - $grid && $bx0 < $ax1 - $grid && $ay0 < $by1 - $grid && $by0 < $ay1 - $grid}]
}

proc box_of {rect} {
    return [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}

# SETTINGS
if {$signal_layers ne "Metal1-Metal5"} { fail "signal routing layers are $signal_layers, not Metal1-Metal5" }
if {$macro_halo != 20} { fail "macro halo is $macro_halo um, not 20" }

# OUTLINE
# The die and the core must be the frozen polygons of the settings, corner for corner in any order
proc corners {values} {
    set points {}
    foreach {x y} $values {
        lappend points [list [format %.3f $x] [format %.3f $y]]
    }
    return [lsort $points]
}

proc same_points {built frozen} {
    return [expr {[corners $built] eq [corners $frozen]}]
}

proc same_values {built frozen} {
    return [expr {[lmap value $built { format %.3f $value }] eq [lmap value $frozen { format %.3f $value }]}]
}

set built_die {}
foreach point [[$block getDieAreaPolygon] getPoints] {
    lappend built_die {*}[lmap value $point { um $value }]
}
if {![same_points $built_die $die_polygon]} { fail "die polygon ($built_die) is not the frozen one ($die_polygon)" }

lassign $core_polygon core_x0 core_y0 core_x1 - - notch_y notch_x - - core_y1
set core [list $core_x0 $core_y0 $core_x1 $core_y1]
set notch [list $notch_x $notch_y $core_x1 $core_y1]
if {![same_values [box_of [$block getCoreArea]] $core]} {
    fail "core box ([box_of [$block getCoreArea]]) is not the frozen core's ($core)"
}

# Rows fill the L-shaped core from edge to edge, rows in the notch are caught below
set rows_x0 $core_x1
set rows_y0 $core_y1
set lower_x1 0
set upper_x1 0
set rows_y1 0
foreach row [$block getRows] {
    lassign [box_of [$row getBBox]] x0 y0 x1 y1
    set rows_x0 [expr {min($rows_x0, $x0)}]
    set rows_y0 [expr {min($rows_y0, $y0)}]
    set rows_y1 [expr {max($rows_y1, $y1)}]
    if {$y1 <= $notch_y + 0.001} {
        set lower_x1 [expr {max($lower_x1, $x1)}]
    } else {
        set upper_x1 [expr {max($upper_x1, $x1)}]
    }
}
if {![same_values [list $rows_x0 $rows_y0 $lower_x1 $upper_x1 $rows_y1] [list $core_x0 $core_y0 $core_x1 $notch_x $core_y1]]} {
    fail "rows span x $rows_x0 to $lower_x1 (to $upper_x1 beside the notch) and y $rows_y0 to $rows_y1, not the frozen core"
}

# The notch's share is of the die's bounding box
set die [box_of [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $die_margin margin_x margin_y
lassign $notch_share share_x share_y
lassign $site_grid site_width row_height
set die_notch_width 0
set die_notch_height 0
foreach {x y} $built_die {
    if {$x > $die_x0 && $x < $die_x1 && $y > $die_y0 && $y < $die_y1} {
        set die_notch_width [expr {$die_x1 - $x}]
        set die_notch_height [expr {$die_y1 - $y}]
    }
}
if {abs($die_notch_width - $share_x * ($die_x1 - $die_x0)) > $site_width} {
    fail [format "notch width %.2f um is not %.0f%% of the die's %.2f um" $die_notch_width [expr {100 * $share_x}] [expr {$die_x1 - $die_x0}]]
}
if {abs($die_notch_height - $share_y * ($die_y1 - $die_y0)) > $row_height} {
    fail [format "notch height %.2f um is not %.0f%% of the die's %.2f um" $die_notch_height [expr {100 * $share_y}] [expr {$die_y1 - $die_y0}]]
}
puts [format "check outline: die %.2f x %.2f um, notch %.2f x %.2f um (%.2f%% x %.2f%%)" \
    [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $die_notch_width $die_notch_height \
    [expr {100 * $die_notch_width / ($die_x1 - $die_x0)}] [expr {100 * $die_notch_height / ($die_y1 - $die_y0)}]]

# UTILIZATION
# A figure of the current netlist at the frozen outline, not a limit
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set l_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - ($core_x1 - $notch_x) * ($core_y1 - $notch_y)}]
puts [format "check utilization: %.2f%% of the L-shaped core at %s (%.0f of %.0f um2)" \
    [expr {100 * $area / $l_area}] $stage $area $l_area]

# ROWS AND CELLS IN THE NOTCH
foreach row [$block getRows] {
    if {[overlaps [box_of [$row getBBox]] $notch]} { fail "row [$row getName] lies in the notch" }
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != [llength $macro_plan] / 3} { fail "[llength $macros] macros, not [expr {[llength $macro_plan] / 3}]" }
foreach inst $macros {
    set name [$inst getName]
    set box [box_of [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    set orient [$inst getOrient]
    if {$orient ni {R0 MX}} { fail "$name has orientation $orient, not N or FS" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed" }
    set halo [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
    lassign $halo hx0 hy0 hx1 hy1
    if {$hx0 < $core_x0 - 0.001 || $hy0 < $core_y0 - 0.001 || $hx1 > $core_x1 + 0.001 || $hy1 > $core_y1 + 0.001} {
        fail "$name's halo leaves the core"
    }
    if {[overlaps $halo $notch]} { fail "$name's halo reaches into the notch" }
    foreach {offset pitch} [list [expr {$x0 - $core_x0}] $site_width [expr {$y0 - $core_y0}] $row_height] {
        if {abs($offset / $pitch - round($offset / $pitch)) > 1e-6} { fail "$name is off the site grid" }
    }
    set plan [lsearch -exact $macro_plan [string map {.u_macro ""} $name]]
    if {$plan >= 0} {
        set wanted [dict get {N R0 FS MX} [lindex $macro_plan [expr {$plan + 2}]]]
        if {$orient ne $wanted} { fail "$name is $orient, the plan has $wanted" }
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps $halo [box_of [$other getBBox]]]} {
            fail "$name and [$other getName] come within the halo"
        }
    }

    # Signal pins lie on the macro's bottom edge in N and its top edge in FS, and face the cells they serve
    if {$stage eq "placed"} {
        set sum 0.0
        set count 0
        # The clock pins are left out: their net reaches every clock gate and the spare flops
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {A_CLK A_BIST_CLK}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {[[$cell getMaster] isBlock] || [[$cell getMaster] getType] eq "CORE_TIEHIGH" || [[$cell getMaster] getType] eq "CORE_TIELOW"} continue
                lassign [$cell getLocation] cx cy
                set sum [expr {$sum + [um $cy]}]
                incr count
            }
        }
        if {$count > 0} {
            set mean [expr {$sum / $count}]
            set center [expr {($y0 + $y1) / 2}]
            if {($orient eq "R0" && $mean > $center) || ($orient eq "MX" && $mean < $center)} {
                fail [format "%s faces away from its logic (pins %s, cells at y %.0f um)" $name \
                    [expr {$orient eq "R0" ? "down" : "up"}] $mean]
            }
        }
    }
}
puts "check macros: [llength $macros]"

# STANDARD CELLS
set misplaced 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [box_of [$inst getBBox]]
    if {[overlaps $box $notch]} {
        fail "[$inst getName] lies in the notch"
        incr misplaced
    }
    foreach macro $macros {
        lassign [box_of [$macro getBBox]] x0 y0 x1 y1
        if {[overlaps $box [list [expr {$x0 - $macro_halo + 0.001}] [expr {$y0 - $macro_halo + 0.001}] \
                [expr {$x1 + $macro_halo - 0.001}] [expr {$y1 + $macro_halo - 0.001}]]]} {
            fail "[$inst getName] lies inside the halo of [$macro getName]"
            incr misplaced
        }
    }
    if {$misplaced > 20} break
}

# PINS
set edge_x [expr {$notch_x + $margin_x}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set on_notch 0
    foreach pattern $notch_pins {
        if {[string match $pattern $name]} { set on_notch 1 }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lassign [box_of $box] x0 y0 x1 y1
            set layer [[$box getTechLayer] getName]
            if {[[$box getTechLayer] getRoutingLevel] > 5} { fail "$name is on $layer, above Metal5" }
            if {$on_notch} {
                # A notch pin keeps its layer's spacing from the notch, which is an obstruction
                set inset [um [[$box getTechLayer] getSpacing]]
                if {abs($x1 + $inset - $edge_x) > 0.01 || $y0 < $notch_y + $margin_y || $y1 > $die_y1} {
                    fail [format "%s is not on the notch's inner edge (%.2f %.2f)" $name $x0 $y0]
                }
            } elseif {$y0 > $die_y0 + 0.01} {
                fail [format "%s is not on the bottom edge (%.2f %.2f)" $name $x0 $y0]
            }
        }
    }
}

# SCAN CHAINS
proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_inst $net]
        if {$driver eq "NULL"} { return "" }
        set next NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set next [$iterm getNet] }
        }
        set net $next
    }
    return ""
}

# Loads of a net on the scan path, through the buffers and inverters that repair may put there
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend found $inst
        } elseif {$pin eq "A" && [[$inst getMaster] findMTerm X] ne "NULL" || [[$inst getMaster] findMTerm Y] ne "NULL" && $pin eq "A"} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[scan_loads [$out getNet]] }
            }
        }
    }
    return $found
}

proc scan_outputs {net} {
    set found [lmap bterm [$net getBTerms] { $bterm getName }]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "A"} continue
        foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[scan_outputs [$out getNet]] }
        }
    }
    return $found
}

if {$stage eq "placed"} {
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr scan_flops }
    }
    set stitched 0
    set core_lengths {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "scan_in\[$chain\] drives nothing"; continue }
        set net [$bterm getNet]
        set flops {}
        set clocks {}
        set seen [dict create]
        while {1} {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} break
            set flop [lindex $loads 0]
            if {[dict exists $seen $flop]} { fail "chain $chain loops"; break }
            dict set seen $flop 1
            lappend flops $flop
            lappend clocks [clock_of $flop]
            set net [[$flop findITerm Q] getNet]
        }
        set outputs [lsearch -all -inline [scan_outputs $net] scan_out*]
        if {$outputs ne [list "scan_out\[$chain\]"]} { fail "chain $chain ends on '$outputs', not scan_out\[$chain\]" }
        set clocks [lsort -unique $clocks]
        set wanted [expr {$chain == $fabric_chain ? "fabric_clk" : "core_clk"}]
        if {$clocks ne [list $wanted]} { fail "chain $chain mixes or misses its clock: $clocks" }
        if {$chain != $fabric_chain} { lappend core_lengths [llength $flops] }
        incr stitched [llength $flops]
        if {[llength $flops] > 0} {
            # The last flop must not be a synchronizer stage: its D comes from another clock, from
            # core_rst_n, or straight from such a stage
            set last [lindex $flops end]
            set from $last
            for {set depth 0} {$depth < 4} {incr depth} {
                set d_net [[$from findITerm D] getNet]
                set source [driver_inst $d_net]
                while {$source ne "NULL" && [[$source getMaster] findMTerm CLK] eq "NULL" &&
                       [llength [lmap term [$source getITerms] { if {[$term isInputSignal]} { set term } else continue }]] == 1} {
                    set d_net [[$source findITerm A] getNet]
                    set source [driver_inst $d_net]
                }
                if {"core_rst_n" in [lmap b [$d_net getBTerms] { $b getName }]} {
                    fail "chain $chain ends on synchronizer stage [$last getName]"
                    break
                }
                if {$source eq "NULL" || [[$source getMaster] findMTerm SCD] eq "NULL"} break
                if {[clock_of $source] ne $wanted} {
                    fail "chain $chain ends on synchronizer stage [$last getName]"
                    break
                }
                set from $source
            }
        }
        puts "check chain $chain: [llength $flops] flops on $clocks"
    }
    if {$stitched != $scan_flops} { fail "$stitched of $scan_flops scan flops are on a chain" }
    if {[llength $core_lengths] > 0 && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
        fail "core chains are not balanced: $core_lengths"
    }
}

if {$failures > 0} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: $stage passed"
