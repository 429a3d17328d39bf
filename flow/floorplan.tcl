source flow/read.tcl
source flow/measure.tcl
source flow/scan.tcl

read_verilog $build/synth/$design.v
link_design $design
read_sdc $func_sdc
set block [ord::get_db_block]

proc snap {value pitch {mode round}} {
    return [expr {$pitch * [tcl::mathfunc::$mode [expr {$value / $pitch}]]}]
}

# OUTLINE
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $site
make_tracks
lassign $core_polygon x0 y0 x1 - - yn xn - - y1
lassign $die_margin margin_x margin_y
set die_y1 [expr {$y1 + $margin_y}]
puts [format "Core %.2f x %.2f um, notch %.2f x %.2f um" [expr {$x1 - $x0}] [expr {$y1 - $y0}] \
    [expr {$x1 - $xn}] [expr {$y1 - $yn}]]

# NOTCH
# Rows stop at the L, and a hard blockage keeps the placer's spreading out of the notch too
set dbu [$block getDbUnitsPerMicron]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= round($yn * $dbu) && [$box xMax] > round($xn * $dbu)} {
        error "row [$row getName] reaches into the notch"
    }
}
odb::dbBlockage_create $block [expr {round($xn * $dbu)}] [expr {round($yn * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]

# MACROS
foreach {name corner orientation} $macro_plan {
    set inst [$block findInst $name.u_macro]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        error "no macro instance $name.u_macro"
    }
    lassign $corner x y
    $inst setOrient [dict get {N R0 FS MX} $orientation]
    $inst setLocation [expr {round(($x0 + $x) * $dbu)}] [expr {round(($y0 + $y) * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "%-12s %-4s at %.2f %.2f" $name $orientation $x $y]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# The spectra stream leaves on the notch's inner edge, every other port on the bottom edge beside the hub
proc layer_pitch {name} {
    set block [ord::get_db_block]
    return [$block dbuToMicrons [[[[ord::get_db] getTech] findLayer $name] getPitch]]
}

set notch_ports {}
set bottom_ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set on_notch 0
    foreach pattern $notch_pins {
        if {[string match $pattern $name]} { set on_notch 1 }
    }
    if {$on_notch} {
        lappend notch_ports $name
    } else {
        lappend bottom_ports $name
    }
}

# The notch outside the die is an obstruction on every layer, so these pins keep the layer's spacing
# from the edge
set edge_x [expr {$xn + $margin_x}]
set low [expr {$yn + $margin_y + $macro_halo}]
set step [expr {($die_y1 - $macro_halo - $low) / [llength $notch_ports]}]
set pitch [layer_pitch $notch_pin_layer]
set inset [$block dbuToMicrons [[[[ord::get_db] getTech] findLayer $notch_pin_layer] getSpacing]]
foreach name [lsort -dictionary $notch_ports] {
    set y [snap [expr {$low + $step / 2.0}] $pitch]
    set x [expr {$edge_x - $inset - 0.5}]
    place_pin -pin_name $name -layer $notch_pin_layer -location [list $x $y] -pin_size {1.0 0.2}
    set low [expr {$low + $step}]
}

lassign $bottom_pin_span span_low span_high
set low [expr {$x0 + $span_low}]
set step [expr {($span_high - $span_low) / [llength $bottom_ports]}]
set pitch [layer_pitch $bottom_pin_layer]
foreach name [lsort -dictionary $bottom_ports] {
    set x [snap [expr {$low + $step / 2.0}] $pitch]
    place_pin -pin_name $name -layer $bottom_pin_layer -location [list $x 0.5] -pin_size {0.2 1.0}
    set low [expr {$low + $step}]
}

set_routing_layers -signal $signal_layers

# SCAN FLOPS
swap_scan_flops

# REVISION CELLS
# Held from here on, since timing-driven placement and repair would sweep a buffer of a constant
for {set index 0} {$index < 8} {incr index} {
    foreach part {low driver high} {
        set inst [find_instance [format $revision_cell_format $index $part]]
        if {$inst eq "NULL"} { error "no revision cell [format $revision_cell_format $index $part]" }
        $inst setDoNotTouch 1
    }
}

file mkdir $build/floorplan
report_l_utilization $build/floorplan/utilization.rpt
write_db $build/floorplan/$design.odb
write_def $build/floorplan/$design.def
