source flow/corners.tcl
set step $::env(ROUTE_STEP)        ;# global or detailed
set reports $build/route
file mkdir $reports
if {$step eq "global"} {
    read_db $build/cts/$design.odb
} elseif {$step eq "detailed"} {
    read_db $reports/global.odb
} else {
    error "ROUTE_STEP is '$step', not global or detailed"
}
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4
set block [ord::get_db_block]
set setup_margin 0.7
set hold_margin 0.1
set electrical_margin 25           ;# percent, on global routes
# Sign-off read 0.62 ns of slew on a 260 um wire into an SRAM's BIST enable that this extraction put at
# 0.44 ns, so the margin on extracted wires covers that gap. At 30% a later layout still passed a BIST
# enable that sign-off read at 0.599 ns, 1.43 times what this extraction can have given it.
set routed_margin 35               ;# percent, on extracted wires
set routed_setup_margin 0.1        ;# ns, on extracted wires

if {$step eq "global"} {
    # TRACKS
    # The cells sit on a 0.48 um grid across the rows and 0.42 um along them, so every routing layer
    # gets those two pitches, not the layer's own pitch across its direction
    set tech [[ord::get_db] getTech]
    foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
        set grid [$block findTrackGrid [$tech findLayer $name]]
        if {$grid ne "NULL"} { odb::dbTrackGrid_destroy $grid }
        make_tracks $name -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }

    # GLOBAL ROUTE
    # Metal2 loses the most capacity, since crowding it slows detailed routing most. At 0.65 the
    # gcells beside the hub's macros kept only four or five Metal2 tracks and overflowed.
    set_routing_layers -signal $signal_layers
    set_global_routing_layer_adjustment Metal2 0.5
    set_global_routing_layer_adjustment Metal3 0.4
    set_global_routing_layer_adjustment Metal4-Metal5 0.15
    # Overflow is counted against the adjusted capacity in the congestion report, after the report and
    # the DEF for the picture are written. The router itself stops only where no track is left at all.
    set overflow_limit $::env(ROUTE_OVERFLOW_LIMIT)   ;# tracks over the adjusted capacity
    set failed [catch {global_route -congestion_report_file $reports/congestion.rpt \
        -guide_file $reports/$design.guide -verbose} message]
    write_def $reports/global.def
    if {$failed} {
        error "global routing failed ($message): see $reports/congestion.rpt and global.png"
    }
    # The router writes the report only when some gcell edge ends over its capacity
    set overflow 0
    set edges 0
    if {[file exists $reports/congestion.rpt]} {
        set channel [open $reports/congestion.rpt r]
        while {[gets $channel line] >= 0} {
            if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage] && $usage > $capacity} {
                incr overflow [expr {$usage - $capacity}]
                incr edges
            }
        }
        close $channel
    } else {
        close [open $reports/congestion.rpt w]
    }
    puts "Global routing overflow: $overflow tracks on $edges gcell edges (limit $overflow_limit)"
    if {$overflow > $overflow_limit} {
        error "global routing overflows by $overflow tracks on $edges gcell edges, over the limit of\
            $overflow_limit: see $reports/congestion.rpt and global.png"
    }

    # REPAIR ON GLOBAL ROUTES
    # Detours around crowded gcells first show here. Sign-off extracts with the maximum RC, which read
    # about 0.2 ns and a tenth of the load worse than this flow's extraction, so setup, slew and load
    # keep a margin.
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    # Hold repair puts delay cells on long wires, whose slow edges the second pass mends
    repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

    estimate_parasitics -global_routing
    report_checks -path_delay max -group_path_count 10 -digits 3 > $reports/global_setup.rpt
    report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/global_hold.rpt
    report_wns
    report_tns

    # ANTENNAS
    repair_antennas sg13g2_antennanp -ratio_margin 30
    global_connect
    check_placement -verbose

    write_db $reports/global.odb
} else {
    # DETAILED ROUTE
    set_thread_count $threads
    detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
        -or_seed 1 -verbose 1

    # REPAIR ON EXTRACTED WIRES
    # Long wires at the SRAM pins still come out over the macros' slew and load limits, which are tight,
    # so one round of repair runs on the extracted wires and the touched nets are routed again. This is
    # the flow's ECO on the routed database.
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    write_spef $reports/route.spef
    read_corner_spefs $reports/route.spef
    global_route -start_incremental
    repair_design -slew_margin $routed_margin -cap_margin $routed_margin
    # A few long nets between the hub and the lanes extract at up to twice the load that global routing
    # estimated (the post unit's lane select missed by 0.2 ns at 130 MHz with 2.1 ns estimated), so setup
    # is repaired once more on the extracted wires.
    repair_timing -setup -setup_margin $routed_setup_margin
    # Repair may resize a hold delay cell on an SRAM input into a plain buffer to mend its slew, which
    # undoes that cell's hold fix, so hold is repaired again on the same wires.
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
        -or_seed 1 -verbose 1

    # A second round of diodes, where the detailed wires still break a rule
    set antennas [check_antennas -report_file $reports/antenna.rpt]
    if {$antennas > 0} {
        repair_antennas sg13g2_antennanp -ratio_margin 30
        global_connect
        detailed_placement
        detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
            -or_seed 1 -verbose 1
        set antennas [check_antennas -report_file $reports/antenna.rpt]
    }
    puts "Antenna violations after routing: $antennas"

    write_db $reports/$design.odb
    write_def $reports/$design.def
}
