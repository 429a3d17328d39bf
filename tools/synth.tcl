lassign $argv out sdc threads
set sources [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
            RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
file mkdir $out
set_thread_count $threads

# LIBRARIES
read_lef -tech $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Every register becomes sg13g2_dfrbpq_1, so that the scan swap after the floorplan has one pin map.
# Clock gates come only from shb_clock_gate, and latches, tri-states and fill stay out of the logic.
set_dont_use {sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1
              sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top marsabit_shb {*}$sources
# An SDC line that fails is only a warning here, so the grade's period is checked first
if {![info exists ::env(CORE_PERIOD_NS)]} {
    error "CORE_PERIOD_NS is not set: the functional SDC takes the core clock period from it"
}
read_sdc -read_dir /opt/signoff $sdc
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
# The revision cells stay as drawn, the unused tie cell of each bit too, so that metal alone can rewire them
set revision_cells [get_cells -hierarchical -filter "ref_name =~ sg13g2_tie* || ref_name == sg13g2_buf_1"]
if {[llength $revision_cells] != 24} {
    error "expected the 24 revision cells before mapping, found [llength $revision_cells]"
}
set_dont_touch $revision_cells
# The core reset's test bypass stays one multiplexer, which test_mode's case analysis blocks
set bypass_cells [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_1"]
if {[llength $bypass_cells] != 1} {
    error "expected the core reset's bypass multiplexer before mapping, found [llength $bypass_cells]"
}
set_dont_touch $bypass_cells

synthesize -stages $out/stages
write_netlist $out/marsabit_shb.v

# REPORTS
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
