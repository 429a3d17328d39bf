set design marsabit_shb
set build $::env(FLOW_BUILD)
set threads $::env(THREADS)

# LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# Technology and cell LEF are the kit's as packaged for the open flow, which sign-off reads too. The
# kit's own technology LEF names its generated TopVia1 rule differently, and a DEF written with it
# does not load there.
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set tech_lef $platform_lef/sg13g2_tech.lef
set cell_lef $platform_lef/sg13g2_stdcell.lef
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
                   RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set macro_lefs [lmap master $macro_masters { string cat $kit/sg13g2_sram/lef/$master.lef }]
set slow_libs [concat $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    [lmap master $macro_masters { string cat $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib }]]
set func_sdc constraints/func.sdc

# FLOORPLAN
set site CoreSite
set site_grid {0.48 3.78}
set target_utilization 0.52
set utilization_tolerance 0.01
set plan_core {1950 1345}          ;# first-cut bounding core, um
set notch_share {0.40 0.45}        ;# width and height at the top right
set die_margin {10.08 11.34}       ;# core to die, two sites and three rows
set macro_halo 20
# instance, first-cut lower-left corner in um, orientation
set macro_plan {
    u_spec_a    {20 1133}  N
    u_spec_b    {20 765}   FS
    u_equalizer {20 655}   N
    u_matrix    {868 300}  FS
    u_map       {1300 525} N
    u_coef_0    {20 20}    FS
    u_coef_1    {1145 20}  FS
}
set notch_pins {spec_data* spec_valid spec_last spec_ready}
set notch_pin_layer Metal3
set bottom_pin_layer Metal2
set bottom_pin_span {804 1146}     ;# first-cut x range of the hub, beside the AHB logic
set signal_layers Metal1-Metal5

# SCAN
set scan_master sg13g2_sdfrbpq_1
set plain_flop_masters {sg13g2_dfrbpq_1}
set tie_high_master sg13g2_tiehi
set scan_chains 8
set fabric_chain 0

# POWER GRID
set rail_width 0.44
set metal5_strap_width 1.2
set metal5_strap_pitch 75.6
set topmetal1_strap_width 5.0
set topmetal1_strap_pitch 75.0
set macro_strap_width 2.0
set rail_via_columns 2

# PLACEMENT
set place_density 0.62
set max_displacement 100
set port_buffer_master sg13g2_buf_4
