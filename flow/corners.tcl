source flow/config.tcl
set_thread_count $threads

# LIBRARIES
# Both corners are loaded, so that setup is timed at the slow one and hold at both
set fast_libs [concat $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    [lmap master $macro_masters { string cat $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib }]]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}

# EXTRACTED WIRES BY CORNER
# The kit's extraction rules hold one nominal model. As sign-off does, the slow corner takes its
# capacitance times 1.12 and the fast corner times 0.88, so that repair sees the wires that sign-off
# times.
set corner_cap_factors {slow 1.12 fast 0.88}

proc read_corner_spefs {spef} {
    foreach {corner factor} $::corner_cap_factors {
        set scaled [file rootname $spef]_$corner.spef
        exec awk -v factor=$factor -f scripts/scale_spef.awk $spef > $scaled
        read_spef -corner $corner $scaled
    }
}
