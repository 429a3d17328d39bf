source flow/corners.tcl
source flow/measure.tcl

read_db $::env(ECO_BASE_DB)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set final $build/final
file mkdir $final

# START
# The database as read must write the released DEF, whose hash make then compares
write_def $final/start.def

# LOOK-UP
set by_name [dict create]
foreach inst [$block getInsts] {
    dict set by_name [string map {\\ ""} [$inst getName]] $inst
}

proc register {name} {
    set found {}
    dict for {plain inst} $::by_name {
        if {$plain eq $name || [string first "$name\$" $plain] == 0} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "register $name: [llength $found] instances match" }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "[$inst getName] pin $pin is unconnected" }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

# The register or port behind a net, through any buffers that repair put in
proc source_of {net} {
    while {1} {
        set inst [driver $net]
        if {$inst eq "NULL"} {
            set bterms [$net getBTerms]
            if {[llength $bterms] == 1} { return "port [[lindex $bterms 0] getName]" }
            return ""
        }
        if {![string match sg13g2_buf_* [master_of $inst]]} { return [string map {\\ ""} [$inst getName]] }
        set net [pin_net $inst A]
    }
}

proc expect {what condition} {
    if {![uplevel 1 [list expr $condition]]} { error "base netlist: $what not as the plan reads it" }
}

# LOGIC NETS
# FRAME's next state is inv(a22oi(FRAME, clear_n, toggle, qualifier)), where the nand4 behind clear_n
# decodes the clearing write from state 1, the write, write data bit 0 and the nor3 of state 2, state 0
# and address bit 2. MISSED takes the event and the decode from the same nets.
set frame [register u_ahb.irq_status\[0\]]
set frame_status [pin_net $frame Q]
set fabric_reset [pin_net $frame RESET_B]
set inverter [driver [pin_net $frame D]]
expect "FRAME's next-state inverter" {[string match sg13g2_inv_* [master_of $inverter]]}
set aoi [driver [pin_net $inverter A]]
expect "FRAME's next-state gate" {[master_of $aoi] eq "sg13g2_a22oi_1"}

set toggle_sources [list [string map {\\ ""} [[register u_cdc.u_frame_sync.stage\[2\]] getName]] \
    [string map {\\ ""} [[register u_cdc.frame_previous] getName]]]
set event_toggle ""
foreach {first second} {A1 A2 A2 A1 B1 B2 B2 B1} {
    set net [pin_net $aoi $first]
    set gate [driver $net]
    if {$gate ne "NULL" && [string match sg13g2_xor2_* [master_of $gate]] &&
        [lsort [list [source_of [pin_net $gate A]] [source_of [pin_net $gate B]]]] eq [lsort $toggle_sources]} {
        set event_toggle $net
        set event_qualifier [pin_net $aoi $second]
    }
    if {$net eq $frame_status} { set clear_n [pin_net $aoi $second] }
}
expect "the frame toggle's xor" {$event_toggle ne ""}
expect "FRAME's hold term" {[info exists clear_n]}

set decode [driver $clear_n]
expect "FRAME's clear decode" {[master_of $decode] eq "sg13g2_nand4_1"}
foreach pin {A B C D} {
    set net [pin_net $decode $pin]
    set source [source_of $net]
    if {[string first {u_ahb.state[1]$} $source] == 0} {
        set state_1 $net
    } elseif {[string first {u_ahb.access_write$} $source] == 0} {
        set access_write $net
    } elseif {$source eq {port ahb_wdata[0]}} {
        continue
    } elseif {[master_of [driver $net]] eq "sg13g2_nor3_1"} {
        set nor [driver $net]
        set decoded [lsort [lmap input {A B C} { regsub {\$.*} [source_of [pin_net $nor $input]] "" }]]
        expect "the status address decode" {$decoded eq [lsort {u_ahb.state[2] u_ahb.state[0] u_ahb.access_address[2]}]}
        set status_access $net
    }
}
foreach name {state_1 access_write status_access} {
    expect "the decode's $name" {[info exists $name]}
}

set wdata_port [$block findBTerm {ahb_wdata[2]}]
set wdata_buffer ""
foreach iterm [[$wdata_port getNet] getITerms] {
    if {[string match sg13g2_buf_* [master_of [$iterm getInst]]]} { set wdata_buffer [$iterm getInst] }
}
expect "the input buffer of ahb_wdata\[2\]" {$wdata_buffer ne ""}
set write_data_2 [pin_net $wdata_buffer X]

set read_data [register u_ahb.ahb_rdata\[2\]]
set read_data_next [pin_net $read_data D]

# SPARE GROUP
# The fabric_clk group nearest FRAME, ERROR and read-data bit 2, by the sum of Manhattan distances
set targets [list $frame [register u_ahb.irq_status\[1\]] $read_data]
set best ""
set channel [open $::env(SPARE_GROUPS)]
foreach line [split [string trim [read $channel]] \n] {
    lassign $line group clock
    if {$clock ne "fabric_clk"} continue
    set members [lsearch -all -inline -glob [dict keys $by_name] ${group}_*]
    set cost 0
    foreach target $targets {
        lassign [$target getLocation] tx ty
        set nearest ""
        foreach member $members {
            lassign [[dict get $by_name $member] getLocation] x y
            set distance [expr {abs($x - $tx) + abs($y - $ty)}]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        incr cost $nearest
    }
    puts [format "eco: %s lies %.2f um in all from the three registers" $group [$block dbuToMicrons $cost]]
    if {$best eq "" || $cost < [lindex $best 1]} { set best [list $group $cost] }
}
close $channel
set group [lindex $best 0]
puts "eco: spare group $group"

proc spare {kind index} {
    global group by_name
    if {![dict exists $by_name ${group}_${kind}_$index]} { error "$group has no ${kind}_$index" }
    return [dict get $by_name ${group}_${kind}_$index]
}

# Of the group's two flops, the one nearer FRAME
lassign [$frame getLocation] fx fy
set flop ""
foreach index {0 1} {
    lassign [[spare flop $index] getLocation] x y
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$flop eq "" || $distance < [lindex $flop 1]} { set flop [list [spare flop $index] $distance] }
}
set flop [lindex $flop 0]
set missed [pin_net $flop Q]

# PLAN
# cell, output net, pin and net for each input
set plan [list \
    [spare nand2 0] status_select_n   [list A $status_access B $state_1] \
    [spare nand2 1] write_bit_2_n     [list A $access_write B $write_data_2] \
    [spare and2 0]  frame_event       [list A $event_toggle B $event_qualifier] \
    [spare nand2 2] missed_set_n      [list A frame_event B $frame_status] \
    [spare oai21 0] missed_keep_n     [list A1 status_select_n A2 write_bit_2_n B1 $missed] \
    [spare nand2 3] missed_next       [list A missed_set_n B missed_keep_n] \
    [spare nor2 0]  status_read       [list A status_select_n B $access_write] \
    [spare mux2 0]  read_data_2_next  [list A0 $read_data_next A1 $missed S status_read] \
    $flop           ""                [list D missed_next RESET_B $fabric_reset] \
    $read_data      ""                [list D read_data_2_next]]

# REWIRING
global_route -start_incremental
set touched [dict create]
set new_nets [dict create]
foreach {inst output inputs} $plan {
    if {$output eq ""} continue
    if {[$block findNet $output] ne "NULL"} { error "net $output already exists" }
    dict set new_nets $output [odb::dbNet_create $block $output]
}

# The spares and revision cells are held against repair, so the hold is lifted for the rewiring alone
set used {}
foreach {inst output inputs} $plan {
    set hold [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$output ne ""} {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            if {[$iterm getNet] ne "NULL"} { error "[$inst getName] already drives [[$iterm getNet] getName]" }
            $iterm connect [dict get $new_nets $output]
            dict set touched $output [dict get $new_nets $output]
        }
    }
    foreach {pin net} $inputs {
        if {[dict exists $new_nets $net]} { set net [dict get $new_nets $net] }
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            dict set touched [$old getName] $old
            $iterm disconnect
        }
        $iterm connect $net
        dict set touched [$net getName] $net
    }
    $inst setDoNotTouch $hold
    if {[string match spare_* [$inst getName]]} {
        lappend used [list [$inst getName] [master_of $inst] $group]
    }
}

# REVISION
# Each bit whose value differs moves its driver's input to the bit's other tie cell
set revision $::env(ECO_REVISION)
for {set index 0} {$index < 8} {incr index} {
    set driver [find_instance [format $revision_cell_format $index driver]]
    set high [find_instance [format $revision_cell_format $index high]]
    set low [find_instance [format $revision_cell_format $index low]]
    set input [$driver findITerm A]
    set source [driver [$input getNet]]
    set want [expr {($revision >> $index) & 1}]
    if {($want && $source eq $high) || (!$want && $source eq $low)} continue
    set tie [expr {$want ? [$high findITerm L_HI] : [$low findITerm L_LO]}]
    set old [$input getNet]
    set net [$tie getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block revision_${index}_[expr {$want ? "high" : "low"}]]
        $tie connect $net
    }
    $driver setDoNotTouch 0
    $input disconnect
    $input connect $net
    $driver setDoNotTouch 1
    dict set touched [$old getName] $old
    dict set touched [$net getName] $net
    puts "eco: revision bit $index moves to [expr {$want ? "its tie-high" : "its tie-low"}] cell"
}

# A tie net left without a load keeps its driver, so that the tie cell stays in the netlist as in the base
dict for {name net} $touched {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0} { puts "eco: net $name keeps its tie cell and no load" }
}

dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

# ROUTING
set_thread_count $threads
detailed_route -output_drc $final/eco_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -or_seed 1 -verbose 1

# CHANGE LIST
set channel [open $final/changes.txt w]
foreach row $used {
    puts $channel "used [join $row { }]"
}
foreach name [lsort [dict keys $touched]] {
    puts $channel "net $name"
}
close $channel
puts "eco: [llength $used] spare cells used, [dict size $touched] nets rewired and routed again"

source flow/final_report.tcl

# NEW PATHS
# Worst setup and hold slack through each net that the change made, and through MISSED itself
set channel [open $final/eco_paths.rpt w]
puts $channel [format "%-32s %11s %11s %11s %11s" net setup_slow hold_slow setup_fast hold_fast]
foreach name [concat [dict keys $new_nets] [list [$missed getName]]] {
    set row [list $name]
    foreach corner {slow fast} {
        foreach side {max min} {
            set worst ""
            foreach path [find_timing_paths -scenes $corner -path_delay $side -through [get_nets $name] -group_path_count 1] {
                set slack [sta::time_sta_ui [$path slack]]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
            if {$worst eq ""} { error "no timed path through $name at the $corner corner" }
            lappend row [format %.3f $worst]
        }
    }
    puts $channel [format "%-32s %11s %11s %11s %11s" {*}$row]
}
close $channel
