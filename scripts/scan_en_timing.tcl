# SCAN ENABLE TIMING
# scan_en is held by case analysis in every mode's SDC, so its tree to the SCE pins of the flops and
# clock gates is timed here. It changes at 0 ns of the settle vector, 20 ns after the last edge, and
# must reach every SCE pin before the pulse of the next vector. The settle vector in front of each
# capture adds 40 ns that this check leaves out.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {512x64 512x16 64x64 512x32} {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}
read_verilog $::env(SCAN_EN_NETLIST)
link_design marsabit_shb
read_spef $::env(SCAN_EN_SPEF)

create_clock -name core_clk -period 40.0 -waveform {20.0 30.0} [get_ports core_clk]
create_clock -name fabric_clk -period 40.0 -waveform {20.0 30.0} [get_ports fabric_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.5 [get_clocks fabric_clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports scan_en]
# Test mode is high in both shift and capture
set_case_analysis 1 [get_ports test_mode]

set delay $::env(SCAN_EN_INPUT_DELAY)
set_input_delay -clock core_clk -max $delay [get_ports scan_en]
set_input_delay -clock fabric_clk -max $delay -add_delay [get_ports scan_en]

# WORST PATHS
report_checks -from [get_ports scan_en] -path_delay max -group_path_count 5 -format end
report_checks -from [get_ports scan_en] -path_delay max -digits 3

set ends [find_timing_paths -from [get_ports scan_en] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set count [llength $ends]
if {$count == 0} {
    puts "FAIL scan_en reaches no timed endpoint"
    exit 1
}
set worst 1e9
foreach end $ends {
    set slack [$end slack]
    if {$slack < $worst} { set worst $slack }
}
set worst_ns [format %.3f [expr {$worst * 1e9}]]
puts "scan_en_timing: input delay $delay ns, $count endpoints, worst setup slack $worst_ns ns at the slow corner"
if {$worst < 0} {
    puts "FAIL scan_en misses the next pulse by [expr {-$worst_ns}] ns"
    exit 1
}
