source flow/config.tcl
source flow/handoff_outline.tcl
set_thread_count $threads

set work $::env(SOC_WORK)
set fft_macro fft_block
set fft_shift_sites [expr {[info exists ::env(SOC_FFT_SHIFT)] ? $::env(SOC_FFT_SHIFT) : 0}]
file mkdir $work
file delete -force $work/placement.rpt $work/route_drc.rpt $work/soc_trial.def

set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

# LIBRARIES
read_lef $tech_lef
read_lef $cell_lef
read_lef $::env(SOC_BLOCK_LEF)
read_lef $::env(SOC_FFT_LEF)
set db [ord::get_db]
set tech [$db getTech]
set units [$tech getDbUnitsPerMicron]
set block_master [$db findMaster $design]
set fft_master [$db findMaster $fft_macro]
if {$block_master eq "NULL" || $fft_master eq "NULL"} { error "handoff_soc: $design or $fft_macro not in the LEFs" }

# NOTCH
# The FFT's place comes from the block's die polygon in the final DEF, not from the abstract under
# test. The notch is the bounding box less the polygon, and it must be a single rectangle.
set points [outline_from_def $build/final/$design.def $units]
if {[llength $points] < 8} { error "handoff_soc: no polygon outline in the final DEF" }
set notch [odb::getRectangles [odb::subtractSet [outline_box_set $points] [outline_set $points]]]
if {[llength $notch] != 1} { error "handoff_soc: the die polygon leaves [llength $notch] notch rectangles, not one" }
set notch [lindex $notch 0]
if {[$fft_master getWidth] != [$notch dx] || [$fft_master getHeight] != [$notch dy]} {
    fail "$fft_macro is [$fft_master getWidth] x [$fft_master getHeight], the notch [$notch dx] x [$notch dy]"
}

# CHIP
# The block sits on the site and track grid with room below for the chip's pins. The die is a whole
# number of rows and sites.
lassign $site_grid site_width row_height
set site_step [expr {round($site_width * $units)}]
set row_step [expr {round($row_height * $units)}]
set block_x [expr {100 * $site_step}]
set block_y [expr {30 * $row_step}]
set die_x [expr {2 * $block_x + [$block_master getWidth]}]
set die_y [expr {$block_y + [$block_master getHeight] + 10 * $row_step}]
set fft_x [expr {$block_x + [$notch xMin] - $fft_shift_sites * $site_step}]
set fft_y [expr {$block_y + [$notch yMin]}]

set chip [odb::dbChip_create $db]
set top [odb::dbBlock_create $chip soc_trial]
set die_microns [lmap value [list 0 0 $die_x $die_y] { expr {double($value) / $units} }]
initialize_floorplan -die_area $die_microns -core_area $die_microns -site $site
# The signal layers get the block's own tracks, so that its pins lie on them
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $name -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

set soc_block [odb::dbInst_create $top $block_master u_shb]
$soc_block setOrigin $block_x $block_y
$soc_block setPlacementStatus FIRM
set fft [odb::dbInst_create $top $fft_master u_fft]
$fft setOrigin $fft_x $fft_y
$fft setPlacementStatus FIRM
puts [format "handoff_soc: die %.2f x %.2f um, block at (%.2f, %.2f), FFT at (%.2f, %.2f)" \
    {*}[lrange $die_microns 2 3] [expr {double($block_x) / $units}] [expr {double($block_y) / $units}] \
    [expr {double($fft_x) / $units}] [expr {double($fft_y) / $units}]]

# NETS
# Each FFT pin meets the block's pin of the same name. Every other signal pin of the block goes to a
# chip pin on the die's bottom edge, straight below it and on the same layer.
set spectra 0
foreach mterm [$fft_master getMTerms] {
    set name [$mterm getName]
    set block_term [$soc_block findITerm $name]
    if {$block_term eq "NULL"} {
        fail "$design has no pin $name to meet the FFT"
        continue
    }
    set fft_term [$fft findITerm $name]
    set block_box [$block_term getBBox]
    set fft_box [$fft_term getBBox]
    if {[$block_box yMin] != [$fft_box yMin] || [$block_box yMax] != [$fft_box yMax]} {
        fail "$name at y [$block_box yMin] to [$block_box yMax] on the block, [$fft_box yMin] to [$fft_box yMax] on the FFT"
    }
    set net [odb::dbNet_create $top $name]
    $block_term connect $net
    $fft_term connect $net
    incr spectra
}
set bottom 0
foreach mterm [$block_master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND} || [$top findNet $name] ne "NULL"} { continue }
    set net [odb::dbNet_create $top $name]
    [$soc_block findITerm $name] connect $net
    set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    if {[$pin_box yMin] != 0} { fail "$name is neither on the bottom edge nor met by the FFT" }
    set width [$pin_box getDX]
    set x [expr {$block_x + ([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType [expr {[$mterm getIoType] eq "INPUT" ? "INPUT" : "OUTPUT"}]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$pin_box getTechLayer] [expr {$x - $width / 2}] 0 [expr {$x + $width / 2}] $units
    $bpin setPlacementStatus FIRM
    incr bottom
}
puts "handoff_soc: $spectra spectra nets, $bottom nets to the bottom edge"

# PLACEMENT
if {[catch {check_placement -verbose -report_file_name $work/placement.rpt} message]} {
    fail "placement check: $message, see $work/placement.rpt"
}

# ROUTING
set_routing_layers -signal $signal_layers
if {[catch {global_route -guide_file $work/soc.guide -critical_nets_percentage 0 -verbose} message]} {
    fail "global route: $message"
}
if {[catch {detailed_route -output_drc $work/route_drc.rpt -verbose 1} message]} {
    fail "detailed route: $message"
}
write_def $work/soc_trial.def

set violations -1
if {[file exists $work/route_drc.rpt]} {
    set channel [open $work/route_drc.rpt r]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
if {$violations != 0} { fail "router reports $violations violations in $work/route_drc.rpt" }

# CONNECTIVITY
# A net is routed when its wire joins all of its pins. Shapes on one layer join where they touch, and
# a via joins its metal on the two layers.
proc pieces_of_wire {wire} {
    set pieces {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {![$shape isVia]} {
            lappend pieces [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
            continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        set piece {}
        foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getType] ne "ROUTING"} { continue }
            lappend piece [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
        lappend pieces $piece
    }
    return $pieces
}

proc pieces_touch {first second} {
    foreach a $first {
        lassign $a layer ax1 ay1 ax2 ay2
        foreach b $second {
            lassign $b other bx1 by1 bx2 by2
            if {$layer eq $other && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} { return 1 }
        }
    }
    return 0
}

proc net_is_joined {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [lmap geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
        }]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            lappend pins [lmap box [$bpin getBoxes] {
                list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }]
        }
    }
    set pieces [concat $pins [pieces_of_wire [$net getWire]]]
    set reached {0}
    set frontier {0}
    while {[llength $frontier]} {
        set next {}
        foreach i $frontier {
            for {set j 0} {$j < [llength $pieces]} {incr j} {
                if {$j ni $reached && [pieces_touch [lindex $pieces $i] [lindex $pieces $j]]} {
                    lappend reached $j
                    lappend next $j
                }
            }
        }
        set frontier $next
    }
    for {set i 0} {$i < [llength $pins]} {incr i} {
        if {$i ni $reached} { return 0 }
    }
    return 1
}

set unrouted {}
foreach net [$top getNets] {
    if {[$net getWire] eq "NULL" || ![net_is_joined $net]} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} { fail "[llength $unrouted] nets not joined by their wires: [lrange $unrouted 0 9]" }

puts "handoff_soc: [llength [$top getNets]] nets, $violations violations, [llength $unrouted] unrouted,\
    $failures failures"
exit [expr {$failures > 0}]
