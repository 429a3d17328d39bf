proc die_polygon {} {
    set block [ord::get_db_block]
    set points {}
    foreach point [[$block getDieAreaPolygon] getPoints] {
        lassign $point x y
        lappend points [$block dbuToMicrons $x] [$block dbuToMicrons $y]
    }
    return $points
}

proc rect_area {rect} {
    set block [ord::get_db_block]
    return [expr {[$block dbuToMicrons [$rect dx]] * [$block dbuToMicrons [$rect dy]]}]
}

# The die follows the L-shaped core at the die margin, so the notch's inner corner of the die, less
# that margin, gives the core's notch
proc l_core_area {} {
    global die_margin
    lassign $die_margin margin_x margin_y
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set notch 0.0
    foreach {x y} [die_polygon] {
        if {$x > [$block dbuToMicrons [$die xMin]] && $x < [$block dbuToMicrons [$die xMax]] &&
            $y > [$block dbuToMicrons [$die yMin]] && $y < [$block dbuToMicrons [$die yMax]]} {
            set notch [expr {([$block dbuToMicrons [$core xMax]] - ($x - $margin_x)) *
                             ([$block dbuToMicrons [$core yMax]] - ($y - $margin_y))}]
        }
    }
    return [expr {[rect_area $core] - $notch}]
}

# Cells and macros over the L-shaped core, with fill and tap cells left out
proc l_core_utilization {} {
    set block [ord::get_db_block]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        set area [expr {[$block dbuToMicrons [$master getWidth]] * [$block dbuToMicrons [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    set core [l_core_area]
    return [dict create cells $cells macros $macros core $core utilization [expr {($cells + $macros) / $core}]]
}

proc report_l_utilization {file} {
    set figures [l_core_utilization]
    set channel [open $file w]
    dict for {name value} $figures {
        puts $channel [format "%-12s %.4f" $name $value]
    }
    close $channel
    puts [format "L-core utilization %.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
        [expr {100 * [dict get $figures utilization]}] [dict get $figures cells] \
        [dict get $figures macros] [dict get $figures core]]
}

# An instance by its name as written, or with its brackets escaped as a DEF reader may keep them
proc find_instance {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}
