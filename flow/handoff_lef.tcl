source flow/config.tcl
source flow/handoff_outline.tcl
set_thread_count $threads

read_db $build/final/$design.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set handoff $build/handoff
file mkdir $handoff/work

# TOP LAYER
set top_level [[$tech findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
            }
        }
    }
}

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $handoff/work/abstract.lef

# OUTLINE
set units [$block getDbUnitsPerMicron]
set outline [concat {*}[[$block getDieAreaPolygon] getPoints]]
if {![outline_is_rectilinear $outline]} { error "handoff_lef: the die polygon is not rectilinear" }
set body [outline_set $outline]
set notch [set_rects [odb::subtractSet [outline_box_set $outline] $body]]

set overlap_layer ""
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "OVERLAP"} { set overlap_layer [$layer getName] }
}
if {$overlap_layer eq ""} { error "handoff_lef: the technology has no OVERLAP layer" }

# PIN OPENINGS
# A signal pin is reached in its own layer from the outline edge that it faces. The opening is the pin
# and the strip between it and that edge, grown by the layer's spacing, so that a wire of the pin's
# net fits in and no other wire does. The router keeps that spacing from obstructions, and narrower
# openings left shorts or spacing faults at the pins of the trial chip. Supply straps are reached from
# above and open by the spacing too.
set openings [dict create]
set pin_count 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            set layer [$pin_box getTechLayer]
            set margin [$layer getSpacing]
            lassign [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]] x1 y1 x2 y2
            set opening [odb::newSetFromRect $x1 $y1 $x2 $y2]
            if {!$supply} {
                set strip [outline_edge_strip $outline $x1 $y1 $x2 $y2]
                if {$strip eq ""} { error "handoff_lef: pin [$bterm getName] faces no edge of the outline" }
                set opening [odb::orSet $opening [odb::newSetFromRect {*}$strip]]
            }
            dict lappend openings [$layer getName] [list [$net getName] [odb::bloatSet $opening $margin]]
            incr pin_count
        }
    }
}

# HIDDEN METAL
# The chip sees the openings, not the block's wires behind them. A chip wire keeps the layer's spacing
# from the obstruction, so it stays on the pin and its strip, and a shape of another net inside an
# opening would be too close to it. The openings are sorted into buckets of a coarse grid.
set bucket [expr {50 * $units}]
set guards [dict create]
dict for {layer_name list} $openings {
    foreach item $list {
        lassign $item net_name opening
        foreach rect [odb::getRectangles $opening] {
            set guard [list $net_name [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            for {set i [expr {[$rect xMin] / $bucket}]} {$i <= [$rect xMax] / $bucket} {incr i} {
                for {set j [expr {[$rect yMin] / $bucket}]} {$j <= [$rect yMax] / $bucket} {incr j} {
                    dict lappend guards "$layer_name $i $j" $guard
                }
            }
        }
    }
}

set conflicts 0
proc guard_shape {net_name layers x1 y1 x2 y2} {
    foreach layer_name $layers {
        for {set i [expr {$x1 / $::bucket}]} {$i <= $x2 / $::bucket} {incr i} {
            for {set j [expr {$y1 / $::bucket}]} {$j <= $y2 / $::bucket} {incr j} {
                if {![dict exists $::guards "$layer_name $i $j"]} { continue }
                foreach guard [dict get $::guards "$layer_name $i $j"] {
                    lassign $guard owner gx1 gy1 gx2 gy2
                    if {$owner ne $net_name && $x1 < $gx2 && $gx1 < $x2 && $y1 < $gy2 && $gy1 < $y2} {
                        puts "handoff_lef: $net_name on $layer_name at\
                            [lmap value [list $x1 $y1 $x2 $y2] { expr {double($value) / $::units} }]\
                            enters the opening of $owner"
                        incr ::conflicts
                    }
                }
            }
        }
    }
}
proc shape_layers {shape} {
    if {![$shape isVia]} { return [[$shape getTechLayer] getName] }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [expr {[string match "*dbShape" $shape] ? [$shape getVia] : [$shape getBlockVia]}]
    }
    list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $iterator begin $wire
        while {[$iterator next $shape]} {
            guard_shape [$net getName] [shape_layers $shape] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            guard_shape [$net getName] [shape_layers $box] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
}
set master_layers [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $master_layers $master]} {
        set layers {}
        foreach box [$master getObstructions] { lappend layers [[$box getTechLayer] getName] }
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] { lappend layers [[$box getTechLayer] getName] }
            }
        }
        dict set master_layers $master [lsort -unique $layers]
    }
    set bbox [$inst getBBox]
    guard_shape "instance [$inst getName]" [dict get $master_layers $master] \
        [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]
}
if {$conflicts} { error "handoff_lef: $conflicts shapes of the block crowd the pin openings" }

# OBSTRUCTIONS
# Every layer up to the block's top metal is closed over the L, less the pin openings. The notch and
# everything above the top metal stay free for the chip.
proc microns {value} { format %.3f [expr {double($value) / $::units}] }
set obstructions [list "  OBS" "    LAYER $overlap_layer ;" \
    "      POLYGON [join [lmap value $outline { microns $value }]] ;"]
foreach layer [$tech getLayers] {
    if {[$layer getType] ni {ROUTING CUT MASTERSLICE}} { continue }
    set layer_name [$layer getName]
    set closed $body
    if {[dict exists $openings $layer_name]} {
        set open [odb::orSets [lmap item [dict get $openings $layer_name] { lindex $item 1 }]]
        set closed [odb::subtractSet $body $open]
    }
    lappend obstructions "    LAYER $layer_name ;"
    foreach rect [set_rects $closed] {
        lappend obstructions "      RECT [join [lmap value $rect { microns $value }]] ;"
    }
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == $top_level} { break }
}
lappend obstructions "  END"

set channel [open $handoff/work/abstract.lef r]
set lines [split [read $channel] "\n"]
close $channel
set first [lsearch -exact $lines "  OBS"]
set last [lsearch -exact -start $first $lines "  END"]
if {$first < 0 || $last < 0 || [lsearch -exact -start [expr {$last + 1}] $lines "  OBS"] >= 0} {
    error "handoff_lef: expected exactly one OBS section in the abstract"
}
set channel [open $handoff/$design.lef w]
puts -nonewline $channel [join [lreplace $lines $first $last {*}$obstructions] "\n"]
close $channel
puts "handoff_lef: [llength [$block getBTerms]] pins, $pin_count pin openings,\
    outline of [expr {[llength $outline] / 2}] corners,\
    notch [join [lmap rect $notch { lmap value $rect { microns $value } }] {, }],\
    obstructions up to [[$tech findRoutingLayer $top_level] getName]"
