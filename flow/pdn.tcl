source flow/read.tcl
read_db $build/floorplan/$design.odb
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!?$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The rails run parallel to the Metal5 straps, so they climb straight to the TopMetal1 straps
define_pdn_grid -name core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
# Metal5 straps sit in the middle of a row, clear of the rails' via stacks
lassign $site_grid site_width row_height
add_pdn_stripe -grid core -layer Metal5 -width $metal5_strap_width -pitch $metal5_strap_pitch \
    -offset [expr {5 * $row_height + ($row_height - $metal5_strap_width) / 2}]
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_strap_width -pitch $topmetal1_strap_pitch \
    -offset [expr {$topmetal1_strap_pitch / 4}]
# A stack as wide as the 5 um TopMetal1 strap on every rail blocks Metal2 and Metal4 across the whole
# strap, so the stacks keep to two columns of cuts and vertical routes can pass beside them
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# MACRO GRIDS
# Each macro gets Metal5 straps inside the height that its own VDD!, VDDARRAY! and VSS! stripes share,
# read from the placed pins. The VDDARRAY! stripes of the 64x64 macros cover only their top 19 um, which a
# uniform pitch can miss.
proc pin_span {inst pin} {
    set transform [$inst getTransform]
    set low {}
    set high {}
    foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            set rect [odb::Rect]
            $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $transform apply $rect
            lappend low [$rect yMin]
            lappend high [$rect yMax]
        }
    }
    return [list [tcl::mathfunc::max {*}$low] [tcl::mathfunc::min {*}$high]]
}

set margin [expr {$macro_strap_width}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set grid macro_[string map {. _} $name]
    set bottom [$block dbuToMicrons [[$inst getBBox] yMin]]
    define_pdn_grid -macro -name $grid -instances "^[string map {. \\. [ \\[ ] \\]} $name]\$" -grid_over_boundary
    foreach pin {VDD! VDDARRAY!} {
        lassign [pin_span $inst $pin] low high
        set low [expr {[$block dbuToMicrons $low] + $margin}]
        set high [expr {[$block dbuToMicrons $high] - $margin}]
        set pairs [expr {max(1, int(($high - $low) / (4 * $macro_strap_width + 20)))}]
        set step [expr {($high - $low) / (2 * $pairs)}]
        for {set strap 0} {$strap < 2 * $pairs} {incr strap} {
            set net [expr {$strap % 2 ? "VSS" : "VDD"}]
            set center [expr {$low + ($strap + 0.5) * $step}]
            set offset [expr {0.01 * round(100 * ($center - $bottom - $macro_strap_width / 2))}]
            add_pdn_stripe -grid $grid -layer Metal5 -width $macro_strap_width -nets $net -number_of_straps 1 \
                -pitch [expr {0.01 * round(200 * $step)}] -offset $offset
        }
    }
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

pdngen

file mkdir $build/pdn
write_db $build/pdn/$design.odb
write_def $build/pdn/$design.def
