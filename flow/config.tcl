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
# The outline was fixed at the RTL freeze from 52% utilization of that netlist, so it no longer follows
# the netlist. The specification gives the derivation.
set site CoreSite
set site_grid {0.48 3.78}
set die_polygon {0 0  1948.80 0  1948.80 744.66  1169.28 744.66  1169.28 1353.24  0 1353.24}
set core_polygon {10.08 11.34  1938.72 11.34  1938.72 733.32  1159.20 733.32  1159.20 1341.90  10.08 1341.90}
set die_margin {10.08 11.34}       ;# core to die, two sites and three rows
set notch_share {0.40 0.45}        ;# of the die's bounding box, at the top right
set target_utilization 0.52        ;# at the freeze
set macro_halo 20
# instance, lower-left corner in the core in um, orientation
set macro_plan {
    u_spec_a    {20.16 1118.88}  N
    u_spec_b    {20.16 759.78}   FS
    u_equalizer {20.16 650.16}   N
    u_matrix    {858.72 298.62}  FS
    u_map       {1285.92 510.30} N
    u_coef_0    {20.16 22.68}    FS
    u_coef_1    {1124.16 22.68}  FS
}
set notch_pins {spec_data* spec_valid spec_last spec_ready}
set notch_pin_layer Metal3
set bottom_pin_layer Metal2
set bottom_pin_span {795.1931 1133.4469} ;# x range in the core of the hub, beside the AHB logic
set signal_layers Metal1-Metal5

# SCAN
set scan_master sg13g2_sdfrbpq_1
set scan_master_family sg13g2_sdfrbpq   ;# any drive that repair may give a scan flop
set plain_flop_masters {sg13g2_dfrbpq_1}
set tie_high_master sg13g2_tiehi
set tie_low_master sg13g2_tielo
set scan_chains 8
set fabric_chain 0

# SPARE CELLS
# One group holds the gates of a small control fix: kind, cell, count. The inverters and the buffer are
# of double drive, since a fix most often uses them to drive a longer wire or several loads. The flops
# take their clock through the group's own clock gate. In a core group the synchronized core reset opens
# it, as it opens every gate of the core, so the flops load in reset and are timed in every mode. The
# fabric domain has no such reset net, and its groups' gates are tied open.
set spare_group {
    gate  sg13g2_slgcp_1   1
    flop  sg13g2_sdfrbpq_1 2
    nand2 sg13g2_nand2_1   4
    nor2  sg13g2_nor2_1    4
    and2  sg13g2_and2_1    1
    or2   sg13g2_or2_1     1
    inv   sg13g2_inv_2     2
    mux2  sg13g2_mux2_1    2
    xor2  sg13g2_xor2_1    2
    aoi21 sg13g2_a21oi_1   1
    oai21 sg13g2_o21ai_1   1
    buf   sg13g2_buf_2     1
}
set spare_high_kinds {nand2 and2}   ;# inputs held high, every other input low
set spare_gate_kind gate            ;# the flops' clock gate
set spare_core_enable_net {u_core_reset.stage[2]}   ;# the synchronized core reset
set spare_tie_loads 8               ;# the kit's fanout limit
set spare_row_width 40              ;# um, each row of a group's block
set spare_reach 150                 ;# um, Manhattan, from a register's origin to a cell of its clock's group
set spare_plan_reach 130            ;# um, at placement, which leaves room for the later moves
set spare_rounds 4                  ;# of cover and legalization
set spare_candidate_grid 20         ;# um
set revision_cell_format {u_regs.u_revision.g_bit[%d].u_%s}
set revision_driver_master sg13g2_buf_1
set revision_row_width 24           ;# um, four bits a row

# POWER GRID
set rail_width 0.44
set metal5_strap_width 1.2
set metal5_strap_pitch 75.6
set topmetal1_strap_width 5.0
set topmetal1_strap_pitch 75.0
set macro_strap_width 2.0
set rail_via_columns 2

# PLACEMENT
# The coefficient files take the cells to 65.5% of the free area, the least density the placer can
# reach. A target below that spreads cells evenly into the hub's channels, whose gcells beside the
# matrix and map macros then overflowed on Metal2.
set place_density 0.70
set max_displacement 100
set port_buffer_master sg13g2_buf_4
