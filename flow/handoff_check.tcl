source flow/config.tcl

set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

# RTL PORTS
# Each line of the port list reads like "input [31:0] spec_data", and a single bit has the range [0:0]
set rtl [dict create]
set channel [open $::env(CHECK_PORTS) r]
while {[gets $channel line] >= 0} {
    if {![regexp {^(input|output|inout) \[(\d+):(\d+)\] (\S+)$} $line -> direction msb lsb name]} { continue }
    if {$msb == 0 && $lsb == 0} {
        dict set rtl $name $direction
        continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set rtl "$name\[$bit\]" $direction
    }
}
close $channel
if {![dict size $rtl]} { fail "no ports read from $::env(CHECK_PORTS)" }

# OUTLINE
# The die polygon of the final DEF gives the bounding box and the notch
set channel [open $build/final/$design.def r]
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
if {[llength $points] < 8} { fail "no polygon outline in the final DEF" }

# LEF
read_lef $tech_lef
read_lef $::env(CHECK_LEF)
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set points [lmap value $points { expr {$value * $units / $def_units} }]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL" || $master eq ""} {
    fail "no macro $design in $::env(CHECK_LEF)"
    exit 1
}
set xs [lsort -integer -unique [lmap {x y} $points { set x }]]
set ys [lsort -integer -unique [lmap {x y} $points { set y }]]
set width [expr {[lindex $xs end] - [lindex $xs 0]}]
set height [expr {[lindex $ys end] - [lindex $ys 0]}]
if {[$master getWidth] != $width || [$master getHeight] != $height} {
    fail "LEF size [$master getWidth] x [$master getHeight] against the outline's $width x $height"
}

# Every cell of the grid through the polygon's corners that lies outside the polygon is part of the notch
proc inside {points x y} {
    set count 0
    set n [expr {[llength $points] / 2}]
    for {set i 0} {$i < $n} {incr i} {
        set x1 [lindex $points [expr {2 * $i}]]
        set y1 [lindex $points [expr {2 * $i + 1}]]
        set j [expr {($i + 1) % $n}]
        set x2 [lindex $points [expr {2 * $j}]]
        set y2 [lindex $points [expr {2 * $j + 1}]]
        if {($y1 > $y) != ($y2 > $y) && $x < $x1 + double($x2 - $x1) * ($y - $y1) / ($y2 - $y1)} {
            incr count
        }
    }
    expr {$count % 2}
}
set notch {}
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set cell [list [lindex $xs $i] [lindex $ys $j] [lindex $xs $i+1] [lindex $ys $j+1]]
        lassign $cell x1 y1 x2 y2
        if {![inside $points [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]} { lappend notch $cell }
    }
}
if {![llength $notch]} { fail "the outline has no notch" }

# SUPPLY PINS
set supply_layer TopMetal1
set pins [dict create]
set supplies [dict create]
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set kind [$mterm getSigType]
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    set layers [lsort -unique $layers]
    if {$kind in {POWER GROUND}} {
        if {$layers ne $supply_layer} { fail "supply pin $name on $layers, not $supply_layer" }
        dict set supplies $name $kind
        continue
    }
    foreach layer $layers {
        if {$layer ni {Metal2 Metal3 Metal4}} { fail "signal pin $name on $layer" }
    }
    dict set pins $name [string tolower [$mterm getIoType]]
}
foreach {name kind} {VDD POWER VSS GROUND} {
    if {![dict exists $supplies $name] || [dict get $supplies $name] ne $kind} {
        fail "no $kind pin $name"
    }
}

# NOTCH OBSTRUCTIONS
# Every metal and cut layer from Metal1 up to the supply pins' layer closes the whole notch, and no
# layer above it is obstructed
set top_level [[$tech findLayer $supply_layer] getRoutingLevel]
set closed {}
set started 0
foreach layer [$tech getLayers] {
    if {[$layer getName] eq "Metal1"} { set started 1 }
    if {!$started || [$layer getType] ni {ROUTING CUT}} { continue }
    lappend closed [$layer getName]
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == $top_level} { break }
}
set boxes [dict create]
foreach box [$master getObstructions] {
    dict lappend boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer $closed {
    foreach cell $notch {
        lassign $cell x1 y1 x2 y2
        set covered 0
        foreach box [expr {[dict exists $boxes $layer] ? [dict get $boxes $layer] : {}}] {
            lassign $box bx1 by1 bx2 by2
            if {$bx1 <= $x1 && $by1 <= $y1 && $bx2 >= $x2 && $by2 >= $y2} { set covered 1 }
        }
        if {!$covered} { fail "notch [lmap value $cell { expr {double($value) / $units} }] open on $layer" }
    }
}
foreach layer [dict keys $boxes] {
    set tech_layer [$tech findLayer $layer]
    if {[$tech_layer getType] eq "ROUTING" && [$tech_layer getRoutingLevel] > $top_level} {
        fail "obstruction on $layer, above the block's top layer"
    }
}

# LIBERTY
set views [dict create]
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
foreach library [get_libs *] {
    set library_name [get_name $library]
    if {![string match "${design}_*" $library_name]} { continue }
    set cell [get_lib_cells $library_name/$design]
    set ports [dict create]
    foreach pin [get_lib_pins -of_objects $cell] {
        if {[$pin is_bus]} { continue }
        dict set ports [get_full_name $pin] [get_property $pin direction]
    }
    dict set views $library_name $ports
}
if {[dict size $views] != [llength $::env(CHECK_LIBS)]} {
    fail "expected one view of $design in each of $::env(CHECK_LIBS)"
}

# PIN LISTS
# The RTL is the reference. Every pin of the LEF and of each view has the same name and direction.
proc compare {label reference other} {
    dict for {name direction} $reference {
        if {![dict exists $other $name]} {
            fail "$label lacks $name"
        } elseif {[dict get $other $name] ne $direction} {
            fail "$label has $name as [dict get $other $name], the RTL as $direction"
        }
    }
    foreach name [dict keys $other] {
        if {![dict exists $reference $name]} { fail "$label has $name, which the RTL lacks" }
    }
}
compare LEF $rtl $pins
dict for {library_name ports} $views {
    compare $library_name $rtl $ports
}

puts "handoff_check: [dict size $rtl] RTL ports, [dict size $pins] LEF signal pins,\
    [llength $notch] notch cells on [llength $closed] layers, [dict size $views] views, $failures failures"
exit [expr {$failures > 0}]
