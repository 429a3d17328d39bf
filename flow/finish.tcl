source flow/corners.tcl
source flow/measure.tcl

read_db $build/route/$design.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set final $build/final
file mkdir $final

# FILL
# Plain fill only: the decap cells break Metal1 spacing (M1.b) next to some neighbours
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

source flow/final_report.tcl
