source flow/read.tcl
source flow/measure.tcl
source flow/scan.tcl

read_verilog $build/synth/$design.v
link_design $design
read_sdc $func_sdc
set block [ord::get_db_block]
set db [ord::get_db]

proc snap {value pitch {mode round}} {
    return [expr {$pitch * [tcl::mathfunc::$mode [expr {$value / $pitch}]]}]
}

proc master_size {master} {
    set block [ord::get_db_block]
    return [list [$block dbuToMicrons [$master getWidth]] [$block dbuToMicrons [$master getHeight]]]
}

# CELL AREA
# Flops count at the size of the scan flop that replaces them after this stage
set scan_area [tcl::mathop::* {*}[master_size [$db findMaster $scan_master]]]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [tcl::mathop::* {*}[master_size $master]]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] in $plain_flop_masters} {
        set cell_area [expr {$cell_area + $scan_area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# OUTLINE
lassign $plan_core plan_width plan_height
lassign $notch_share notch_x_share notch_y_share
lassign $site_grid site_width row_height
lassign $die_margin margin_x margin_y
set l_area [expr {($cell_area + $macro_area) / $target_utilization}]
set box_area [expr {$l_area / (1.0 - $notch_x_share * $notch_y_share)}]

# The notch's share is of the block's outline, the die, so the L's area is corrected a few times
for {set pass 0} {$pass < 4} {incr pass} {
    set core_width [snap [expr {sqrt($box_area * $plan_width / $plan_height)}] $site_width]
    set core_height [snap [expr {$box_area / $core_width}] $row_height]
    set notch_width [snap [expr {$notch_x_share * ($core_width + 2 * $margin_x)}] $site_width]
    set notch_height [snap [expr {$notch_y_share * ($core_height + 2 * $margin_y)}] $row_height]
    set box_area [expr {$box_area * $l_area / ($core_width * $core_height - $notch_width * $notch_height)}]
}
set notch_x [expr {$core_width - $notch_width}]
set notch_y [expr {$core_height - $notch_height}]
puts [format "Core %.2f x %.2f um, notch %.2f x %.2f um, cells %.0f um2, macros %.0f um2" \
    $core_width $core_height $notch_width $notch_height $cell_area $macro_area]

set x0 $margin_x
set y0 $margin_y
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
set xn [expr {$x0 + $notch_x}]
set yn [expr {$y0 + $notch_y}]
set die_x1 [expr {$x1 + $margin_x}]
set die_y1 [expr {$y1 + $margin_y}]
set core_points [list $x0 $y0 $x1 $y0 $x1 $yn $xn $yn $xn $y1 $x0 $y1]
set die_points [list 0 0 $die_x1 0 $die_x1 [expr {$yn + $margin_y}] [expr {$xn + $margin_x}] [expr {$yn + $margin_y}] \
    [expr {$xn + $margin_x}] $die_y1 0 $die_y1]
initialize_floorplan -die_area $die_points -core_area $core_points -site $site
make_tracks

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
# First-cut corners scale with the core, then each macro is held inside the core and below the notch
# with its halo clear, and snapped to the site grid.
set scale_x [expr {$core_width / $plan_width}]
set scale_y [expr {$core_height / $plan_height}]
set placed {}
foreach {name corner orientation} $macro_plan {
    set inst [$block findInst $name.u_macro]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        error "no macro instance $name.u_macro"
    }
    lassign [master_size [$inst getMaster]] width height
    lassign $corner plan_x plan_y
    set x [expr {max($macro_halo, min($plan_x * $scale_x, $core_width - $macro_halo - $width))}]
    set y [expr {max($macro_halo, min($plan_y * $scale_y, $core_height - $macro_halo - $height))}]
    if {$x + $width + $macro_halo > $notch_x} {
        set y [expr {min($y, $notch_y - $macro_halo - $height)}]
    }
    set x [snap $x $site_width ceil]
    set y [snap $y $row_height ceil]
    if {$x + $width + $macro_halo > $core_width} { set x [snap [expr {$core_width - $macro_halo - $width}] $site_width floor] }
    if {$y + $height + $macro_halo > $core_height} { set y [snap [expr {$core_height - $macro_halo - $height}] $row_height floor] }
    if {$x + $width + $macro_halo > $notch_x && $y + $height + $macro_halo > $notch_y} {
        set y [snap [expr {$notch_y - $macro_halo - $height}] $row_height floor]
    }
    foreach {other box} $placed {
        lassign $box ox oy ow oh
        if {$x < $ox + $ow + $macro_halo && $ox < $x + $width + $macro_halo &&
            $y < $oy + $oh + $macro_halo && $oy < $y + $height + $macro_halo} {
            error "$name and $other come within the halo at this core size"
        }
    }
    lappend placed $name [list $x $y $width $height]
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
set low [expr {$x0 + $span_low * $scale_x}]
set step [expr {($span_high - $span_low) * $scale_x / [llength $bottom_ports]}]
set pitch [layer_pitch $bottom_pin_layer]
foreach name [lsort -dictionary $bottom_ports] {
    set x [snap [expr {$low + $step / 2.0}] $pitch]
    place_pin -pin_name $name -layer $bottom_pin_layer -location [list $x 0.5] -pin_size {0.2 1.0}
    set low [expr {$low + $step}]
}

set_routing_layers -signal $signal_layers

# SCAN FLOPS
swap_scan_flops

file mkdir $build/floorplan
report_l_utilization $build/floorplan/utilization.rpt
write_db $build/floorplan/$design.odb
write_def $build/floorplan/$design.def
