source flow/read.tcl
source flow/measure.tcl
source flow/scan.tcl
read_db $build/pdn/$design.odb
read_sdc $func_sdc
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4
set reports $build/place
file mkdir $reports

# GLOBAL PLACEMENT
global_placement -density $place_density
global_placement -incremental -timing_driven -routability_driven -density $place_density

# SPARE CELLS AND REVISION CELLS
# Placed from the registers' legal places after the timing-driven placement, which later steps change
# little. Global placement leaves some registers in the channels between macros, which have no rows.
detailed_placement -max_displacement $max_displacement
source flow/spares.tcl

# SCAN CHAINS
stitch_scan_chains $reports/scan_chains.rpt
estimate_parasitics -placement

# PORT BUFFERS
# Port buffering leaves out ports under case analysis, so the test controls get their buffers by hand
buffer_ports -inputs -outputs
foreach port {scan_en test_mode} {
    insert_buffer -net $port -buffer_cell $port_buffer_master -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# REPAIR
# scan_en is held by case analysis in this mode and still needs its buffer tree
repair_design -case_ports
global_connect

# DETAILED PLACEMENT
detailed_placement -max_displacement $max_displacement
check_placement -verbose

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/hold.rpt
report_checks -path_delay max -format end -group_path_count 200 > $reports/setup_ends.rpt
set channel [open $reports/summary.rpt w]
puts $channel [format "worst_setup_slack %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $channel [format "total_negative_setup_slack %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $channel [format "worst_hold_slack %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $channel
report_wns
report_tns
report_l_utilization $reports/utilization.rpt

write_db $reports/$design.odb
write_def $reports/placed.def
