# An outline is a flat list of corners {x1 y1 x2 y2 ...} in database units, as the die polygon gives it

proc outline_edges {points} {
    set count [expr {[llength $points] / 2}]
    set edges {}
    for {set i 0} {$i < $count} {incr i} {
        set j [expr {($i + 1) % $count}]
        lappend edges [concat [lrange $points [expr {2 * $i}] [expr {2 * $i + 1}]] \
            [lrange $points [expr {2 * $j}] [expr {2 * $j + 1}]]]
    }
    return $edges
}

proc outline_is_rectilinear {points} {
    foreach edge [outline_edges $points] {
        lassign $edge xa ya xb yb
        if {$xa != $xb && $ya != $yb} { return 0 }
    }
    return 1
}

# Each horizontal slab between two corner heights holds one rectangle for each pair of vertical edges
# that it crosses
proc outline_set {points} {
    set ys [lsort -integer -unique [lmap {x y} $points { set y }]]
    set slabs {}
    foreach y1 [lrange $ys 0 end-1] y2 [lrange $ys 1 end] {
        set middle [expr {($y1 + $y2) / 2.0}]
        set crossings {}
        foreach edge [outline_edges $points] {
            lassign $edge xa ya xb yb
            if {$xa == $xb && ($ya < $middle) != ($yb < $middle)} { lappend crossings $xa }
        }
        foreach {x1 x2} [lsort -integer $crossings] {
            lappend slabs [odb::newSetFromRect $x1 $y1 $x2 $y2]
        }
    }
    odb::orSets $slabs
}

proc outline_box_set {points} {
    set xs [lmap {x y} $points { set x }]
    set ys [lmap {x y} $points { set y }]
    odb::newSetFromRect [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

# The strip between a pin's box and the nearest outline edge that lies across from it, empty if no
# edge does
proc outline_edge_strip {points x1 y1 x2 y2} {
    set best {}
    foreach edge [outline_edges $points] {
        lassign $edge xa ya xb yb
        set strip {}
        if {$ya == $yb && $x1 >= min($xa, $xb) && $x2 <= max($xa, $xb)} {
            if {$ya <= $y1} { set strip [list $x1 $ya $x2 $y1] }
            if {$ya >= $y2} { set strip [list $x1 $y2 $x2 $ya] }
        } elseif {$xa == $xb && $y1 >= min($ya, $yb) && $y2 <= max($ya, $yb)} {
            if {$xa <= $x1} { set strip [list $xa $y1 $x1 $y2] }
            if {$xa >= $x2} { set strip [list $x2 $y1 $xa $y2] }
        }
        if {$strip eq ""} { continue }
        lassign $strip sx1 sy1 sx2 sy2
        set depth [expr {$ya == $yb ? $sy2 - $sy1 : $sx2 - $sx1}]
        if {$best eq "" || $depth < [lindex $best 0]} { set best [list $depth $strip] }
    }
    lindex $best 1
}

proc set_rects {set} {
    lmap rect [odb::getRectangles $set] { list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] }
}

proc set_is_empty {set} {
    expr {[llength [odb::getRectangles $set]] == 0}
}

# The DIEAREA line comes early in a DEF, so the rest of the file is not read
proc outline_from_def {path units} {
    set channel [open $path r]
    set points {}
    set def_units 1000
    while {[gets $channel line] >= 0} {
        regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
        if {[string match "DIEAREA *" $line]} {
            set points [regexp -all -inline {\-?\d+} $line]
            break
        }
    }
    close $channel
    lmap value $points { expr {$value * $units / $def_units} }
}
