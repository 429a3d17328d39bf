proc iterm_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return NULL }
    return [$iterm getNet]
}

proc connect_pin {inst pin net} {
    if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
    }
}

# SWAP
# Every register becomes the scan flop under its own name. SCE joins scan_en at once, SCD waits for
# the stitch after the first global placement.
proc swap_scan_flops {} {
    global scan_master plain_flop_masters tie_high_master
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan [$db findMaster $scan_master]
    set tie [$db findMaster $tie_high_master]
    set scan_en [$block findNet scan_en]
    if {$scan_en eq "NULL"} {
        error "no net scan_en to drive the scan flops"
    }

    set swapped 0
    set tied 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] ni $plain_flop_masters} continue
        set name [$inst getName]
        set nets [dict create]
        foreach pin {D CLK RESET_B Q} {
            dict set nets $pin [iterm_net $inst $pin]
        }
        odb::dbInst_destroy $inst

        set flop [odb::dbInst_create $block $scan $name]
        dict for {pin net} $nets {
            connect_pin $flop $pin $net
        }
        connect_pin $flop SCE $scan_en
        # A register without a reset gets a tie of its own, so the tie stays beside it
        if {[dict get $nets RESET_B] eq "NULL"} {
            set net [odb::dbNet_create $block ${name}_reset_tie]
            set cell [odb::dbInst_create $block $tie ${name}_reset_tie]
            [$cell findITerm L_HI] connect $net
            connect_pin $flop RESET_B $net
            incr tied
        }
        incr swapped
    }

    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] eq $scan_master} continue
        if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"} {
            error "[$inst getName] ([$master getName]) is a register that the scan swap does not know"
        }
    }
    puts "Scan swap: $swapped flops, $tied reset ties"
}

# CLOCK OF A REGISTER
# Walks back from the clock pin through clock gates, buffers and inverters to the clock port
proc clock_port {inst} {
    set net [iterm_net $inst CLK]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { return "" }
        set next NULL
        foreach pin {CLK A} {
            if {[$driver findITerm $pin] ne "NULL"} {
                set next [iterm_net $driver $pin]
                break
            }
        }
        set net $next
    }
    return ""
}

# SYNCHRONIZER STAGES
# The register, if any, that drives a flop's D directly or through up to two buffers or inverters.
# A clock port's name stands for an input port.
proc d_source {inst} {
    set net [iterm_net $inst D]
    for {set depth 0} {$net ne "NULL" && $depth < 3} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[$driver findITerm CLK] ne "NULL"} { return $driver }
            set inputs [lmap term [$driver getITerms] { if {[$term isInputSignal]} { set term } else continue }]
            if {[llength $inputs] == 1} { set next [[lindex $inputs 0] getNet] }
        }
        set net $next
    }
    return ""
}

# Stages of every synchronizer: a flop fed by the other clock or by core_rst_n, and each flop that
# such a stage feeds directly. None of them may end a chain, where scan_out would become a second load.
proc synchronizer_stages {clock_of} {
    set source [dict create]
    set found [dict create]
    dict for {inst clock} $clock_of {
        set from [d_source $inst]
        dict set source $inst $from
        if {$from eq "core_rst_n" || ([dict exists $clock_of $from] && [dict get $clock_of $from] ne $clock)} {
            dict set found $inst 1
        }
    }
    set grown 1
    while {$grown} {
        set grown 0
        dict for {inst from} $source {
            if {![dict exists $found $inst] && [dict exists $found $from]} {
                dict set found $inst 1
                set grown 1
            }
        }
    }
    return $found
}

# Flops of one chain in a U: up the left half of their strip and down the right, so both ends lie low
proc chain_order {flops} {
    set block [ord::get_db_block]
    set located [lmap inst $flops {
        lassign [$inst getLocation] x y
        list $inst $x $y
    }]
    set by_x [lsort -integer -index 1 $located]
    set half [expr {[llength $by_x] / 2}]
    set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    return [lmap item [concat $up $down] { lindex $item 0 }]
}

proc scan_net {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "no port $port" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    return $net
}

proc q_net {block inst} {
    set net [iterm_net $inst Q]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan_q]
        [$inst findITerm Q] connect $net
    }
    return $net
}

# STITCH
proc stitch_scan_chains {report} {
    global scan_master_family scan_chains fabric_chain
    set block [ord::get_db_block]

    # Timing-driven placement may have resized a scan flop already
    set clock_of [dict create]
    foreach inst [$block getInsts] {
        if {![string match ${scan_master_family}* [[$inst getMaster] getName]]} continue
        set clock [clock_port $inst]
        if {$clock ni {core_clk fabric_clk}} {
            error "[$inst getName] is clocked by '$clock', not by a clock port"
        }
        dict set clock_of $inst $clock
    }
    set with_scan_pin 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr with_scan_pin }
    }
    if {$with_scan_pin != [dict size $clock_of]} {
        error "[dict size $clock_of] scan flops to stitch, but $with_scan_pin cells have a scan input"
    }
    set stages [synchronizer_stages $clock_of]

    # Chain 0 takes the fabric flops; chains 1 to 7 split the core flops into strips of equal count
    set fabric {}
    set core {}
    dict for {inst clock} $clock_of {
        if {$clock eq "fabric_clk"} { lappend fabric $inst } else { lappend core $inst }
    }
    set chains [dict create $fabric_chain [chain_order $fabric]]
    set core [lmap item [lsort -integer -index 1 [lmap inst $core { list $inst [lindex [$inst getLocation] 0] }]] { lindex $item 0 }]
    set strips [expr {$scan_chains - 1}]
    set count [llength $core]
    for {set strip 0} {$strip < $strips} {incr strip} {
        set from [expr {$strip * $count / $strips}]
        set to [expr {($strip + 1) * $count / $strips - 1}]
        dict set chains [expr {$strip + 1}] [chain_order [lrange $core $from $to]]
    }

    set channel [open $report w]
    dict for {chain flops} $chains {
        set last [expr {[llength $flops] - 1}]
        while {$last >= 0 && [dict exists $stages [lindex $flops $last]]} { incr last -1 }
        if {$last < 0} { error "chain $chain holds only synchronizer stages" }
        set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

        set previous [scan_net $block "scan_in\[$chain\]"]
        foreach inst $flops {
            [$inst findITerm SCD] connect $previous
            set previous [q_net $block $inst]
        }

        # scan_out leaves its tie-low in the RTL for the chain's last Q
        set bterm [$block findBTerm "scan_out\[$chain\]"]
        set old [$bterm getNet]
        $bterm disconnect
        $bterm connect $previous
        if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
            set loads [lmap iterm [$old getITerms] { expr {[$iterm isInputSignal] ? 1 : 0} }]
            if {1 ni $loads} {
                foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
                odb::dbNet_destroy $old
            }
        }
        set clocks [lsort -unique [lmap inst $flops { dict get $clock_of $inst }]]
        puts $channel "chain $chain flops [llength $flops] clock [join $clocks ,] first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"
    }
    close $channel
    puts "Scan chains: [join [lmap {chain flops} $chains { llength $flops }] { }] flops"
}
