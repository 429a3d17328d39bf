source flow/config.tcl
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

# OBSTRUCTIONS
# The abstract's own obstructions also close TopMetal2, which the chip routes its straps on over the
# block. They are replaced by one rectangle of the bounding box on every layer up to the block's top
# metal, so the notch stays closed on each layer that the block draws on and nothing above is taken.
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [format "%.3f %.3f %.3f %.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    expr {double($value) / $units}
}]]
set obstructions [list "  OBS"]
foreach layer [$tech getLayers] {
    if {[$layer getType] ni {ROUTING CUT MASTERSLICE}} { continue }
    lappend obstructions "    LAYER [$layer getName] ;" "      RECT $outline ;"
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
puts "handoff_lef: [llength [$block getBTerms]] pins, obstructions up to [[$tech findRoutingLayer $top_level] getName]"
