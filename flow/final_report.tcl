# CHECKS
set placement_failed [catch {check_placement -verbose -report_file_name $final/placement.rpt}]
set antennas [check_antennas -report_file $final/antenna.rpt]
drt::check_drc -output_file $final/route_drc.rpt
set router_violations 0
set channel [open $final/route_drc.rpt r]
while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} { incr router_violations }
}
close $channel

# OUTPUTS
# The database and the DEF are written before extraction, which drops the router's patches
write_db $final/$design.odb
write_def $final/$design.def
write_verilog -remove_cells {sg13g2_fill_*} $final/$design.v
write_sdc $final/$design.sdc

# TIMING
# One extraction, scaled for each corner
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $final/$design.spef
read_corner_spefs $final/$design.spef
set figures [dict create]
foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 \
        > $final/setup_$corner.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 20 -digits 3 > $final/hold_$corner.rpt
    foreach {side name} {max setup min hold} {
        set worst ""
        foreach end [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1] {
            set slack [sta::time_sta_ui [$end slack]]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        set total 0.0
        foreach end [find_timing_paths -scenes $corner -path_delay $side -group_path_count 100000 \
                         -endpoint_path_count 1 -slack_max 0] {
            set total [expr {$total + [sta::time_sta_ui [$end slack]]}]
        }
        dict set figures ${name}_wns_$corner $worst
        dict set figures ${name}_tns_$corner $total
    }
}
report_clock_skew > $final/skew.rpt
foreach corner {slow fast} {
    with_output_to_variable text [list report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $corner]
    set channel [open $final/electrical_$corner.rpt w]
    puts $channel $text
    close $channel
    dict set figures electrical_violations_$corner [regexp -all {\(VIOLATED\)} $text]
}

dict set figures placement_failed $placement_failed
dict set figures antenna_violations $antennas
dict set figures router_violations $router_violations
set channel [open $final/summary.rpt w]
dict for {name value} $figures {
    if {![string is integer $value]} { set value [format %.3f $value] }
    puts $channel [format "%-26s %s" $name $value]
}
close $channel
report_l_utilization $final/utilization.rpt
