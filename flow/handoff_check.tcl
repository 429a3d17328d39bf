source flow/config.tcl
source flow/handoff_outline.tcl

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
# The die polygon of the final DEF is the reference for the outline and the notch
read_lef $tech_lef
read_lef $::env(CHECK_LEF)
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set points [outline_from_def $build/final/$design.def $units]
if {[llength $points] < 8 || ![outline_is_rectilinear $points]} {
    fail "no rectilinear polygon outline in the final DEF"
    exit 1
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL" || $master eq ""} {
    fail "no macro $design in $::env(CHECK_LEF)"
    exit 1
}
set body [outline_set $points]
set box [outline_box_set $points]
set notch [odb::subtractSet $box $body]
if {[set_is_empty $notch]} { fail "the outline has no notch" }
lassign [lindex [set_rects $box] 0] x1 y1 x2 y2
if {[$master getWidth] != $x2 - $x1 || [$master getHeight] != $y2 - $y1} {
    fail "LEF size [$master getWidth] x [$master getHeight] against the outline's [expr {$x2 - $x1}] x [expr {$y2 - $y1}]"
}
proc microns {rect} { lmap value $rect { expr {double($value) / $::units} } }

# The obstructions of each layer are gathered into one set, and the OVERLAP layer's is the outline
set overlap_layer ""
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "OVERLAP"} { set overlap_layer [$layer getName] }
}
set closed [dict create]
foreach obstruction [$master getObstructions] {
    set layer_name [[$obstruction getTechLayer] getName]
    set rect [odb::newSetFromRect [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
    if {[dict exists $closed $layer_name]} { set rect [odb::orSet [dict get $closed $layer_name] $rect] }
    dict set closed $layer_name $rect
}
if {$overlap_layer eq "" || ![dict exists $closed $overlap_layer]} {
    fail "no outline on the OVERLAP layer"
} else {
    set outline [dict get $closed $overlap_layer]
    set extra [set_rects [odb::subtractSet $outline $body]]
    set missing [set_rects [odb::subtractSet $body $outline]]
    if {[llength $extra] || [llength $missing]} {
        fail "the OVERLAP outline differs from the die polygon: beyond it [lmap rect $extra { microns $rect }],\
            short of it [lmap rect $missing { microns $rect }]"
    }
    dict unset closed $overlap_layer
}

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

# OBSTRUCTIONS
# Every metal and cut layer from Metal1 up to the supply pins' layer closes the L, and nothing outside
# the L or above that layer is closed
set top_level [[$tech findLayer $supply_layer] getRoutingLevel]
set guarded {}
set started 0
set above 0
foreach layer [$tech getLayers] {
    set layer_name [$layer getName]
    if {$layer_name eq "Metal1"} { set started 1 }
    if {$above && [dict exists $closed $layer_name]} { fail "obstruction on $layer_name, above the block's top layer" }
    if {!$started || $above || [$layer getType] ni {ROUTING CUT}} { continue }
    lappend guarded $layer_name
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == $top_level} { set above 1 }
}
dict for {layer_name rects} $closed {
    set outside [set_rects [odb::subtractSet $rects $body]]
    set in_notch [set_rects [odb::andSet $rects $notch]]
    if {[llength $in_notch]} {
        fail "obstruction on $layer_name enters the notch at [lmap rect $in_notch { microns $rect }]"
    } elseif {[llength $outside]} {
        fail "obstruction on $layer_name leaves the outline at [lmap rect $outside { microns $rect }]"
    }
}

# PIN ACCESS
# No pin shape lies under an obstruction of its layer, and each signal pin has a free strip to the
# outline edge that it faces
set allowed [dict create]
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
    foreach mpin [$mterm getMPins] {
        foreach pin_box [$mpin getGeometry] {
            set layer [$pin_box getTechLayer]
            set layer_name [$layer getName]
            set rect [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
            set pin_set [odb::newSetFromRect {*}$rect]
            set blocked [odb::newSetFromRect 0 0 0 0]
            if {[dict exists $closed $layer_name]} { set blocked [dict get $closed $layer_name] }
            if {![set_is_empty [odb::andSet $pin_set $blocked]]} {
                fail "pin $name on $layer_name at [microns $rect] lies under an obstruction"
            }
            if {!$supply} {
                set strip [outline_edge_strip $points {*}$rect]
                if {$strip eq ""} {
                    fail "pin $name on $layer_name at [microns $rect] faces no edge of the outline"
                } elseif {![set_is_empty [odb::andSet [odb::newSetFromRect {*}$strip] $blocked]]} {
                    fail "pin $name on $layer_name at [microns $rect] has no free way to the edge"
                } else {
                    set pin_set [odb::orSet $pin_set [odb::newSetFromRect {*}$strip]]
                }
            }
            dict lappend allowed $layer_name [odb::bloatSet $pin_set [$layer getPitch]]
        }
    }
}

# Openings in the obstructions stay within a pitch of a pin or of its strip to the edge
foreach layer_name $guarded {
    set open $body
    if {[dict exists $closed $layer_name]} {
        set open [odb::subtractSet $open [dict get $closed $layer_name]]
    }
    if {[dict exists $allowed $layer_name]} {
        set open [odb::subtractSet $open [odb::orSets [dict get $allowed $layer_name]]]
    }
    set open [set_rects $open]
    if {[llength $open]} {
        fail "$layer_name is open over [llength $open] areas away from its pins, first at [microns [lindex $open 0]]"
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
    [llength $guarded] layers closed over the L, [dict size $views] views, $failures failures"
exit [expr {$failures > 0}]
