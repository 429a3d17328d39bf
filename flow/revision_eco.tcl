source flow/read.tcl
source flow/measure.tcl
read_db $build/final/$design.odb
set block [ord::get_db_block]
set bit $::env(REVISION_BIT)
set eco $::env(REVISION_ECO)
file mkdir $eco

# REWIRE
# The driver's input leaves the tie cell that drives it for the other tie cell beside it
set driver [find_instance [format $revision_cell_format $bit driver]]
set input [$driver findITerm A]
set old [$input getNet]
set ties [dict create [find_instance [format $revision_cell_format $bit high]] L_HI \
    [find_instance [format $revision_cell_format $bit low]] L_LO]
set target ""
dict for {tie pin} $ties {
    if {[[$tie findITerm $pin] getNet] ne $old} { set target [$tie findITerm $pin] }
}
if {$target eq ""} { error "revision bit $bit: neither tie cell is free" }
set new [$target getNet]
if {$new eq "NULL"} {
    set new [odb::dbNet_create $block revision_${bit}_eco]
    $target connect $new
}
puts "revision bit $bit: A moves from [$old getName] to [$new getName] ([[$target getInst] getName])"

# The revision cells are held against repair, so the hold is lifted for the rewiring alone
global_route -start_incremental
$driver setDoNotTouch 0
$input disconnect
$input connect $new
$driver setDoNotTouch 1
foreach net [list $old $new] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

# ROUTE
set_thread_count $threads
detailed_route -output_drc $eco/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -or_seed 1 -verbose 1
drt::check_drc -output_file $eco/check_drc.rpt
set violations 0
set channel [open $eco/check_drc.rpt r]
while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} { incr violations }
}
close $channel
puts "revision_eco: router violations $violations"

write_def $eco/$design.def
write_verilog -remove_cells {sg13g2_fill_*} $eco/$design.v
if {$violations > 0} { error "the revision change leaves $violations router violations" }
