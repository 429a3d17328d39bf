source flow/read.tcl
read_db $::env(CI_DB)
set block [ord::get_db_block]
set reports [file dirname $::env(CI_DB)]
set mode [file rootname [file tail $::env(CI_SDC)]]
set failures 0

proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

# SDC OBJECTS
# Every query of the constraints must find something
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command ::ci_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [::ci_COMMAND {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            fail "COMMAND $args matches nothing"
        }
        return $found
    }]
}
read_sdc $::env(CI_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command {}
    rename ::ci_$command $command
}

# CONSTRAINED ENDPOINTS
estimate_parasitics -placement
check_setup -verbose > $reports/check_setup_$mode.rpt
set channel [open $reports/check_setup_$mode.rpt]
set text [string trim [read $channel]]
close $channel
if {$text ne ""} { fail "check_setup in $mode: [lindex [split $text \n] 0] (see check_setup_$mode.rpt)" }
report_checks -unconstrained -format end -group_path_count 1000 > $reports/unconstrained_$mode.rpt
set channel [open $reports/unconstrained_$mode.rpt]
set unconstrained [regexp -all -line {\(unconstrained\)|unconstrained$} [read $channel]]
close $channel
if {$unconstrained > 0} { fail "$unconstrained unconstrained paths in $mode" }

# MACROS
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [[$inst getBBox] getBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed" }
    if {[$inst getOrient] ni {R0 MX}} { fail "$name is [$inst getOrient]" }
    if {![$die contains $box]} { fail "$name leaves the die" }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { fail "$name is off the manufacturing grid" }
    foreach other $macros {
        if {[$box overlaps [[$other getBBox] getBox]]} { fail "$name overlaps [$other getName]" }
    }
    lappend macros $inst
}

# PLACEMENT
if {[catch {check_placement -verbose -report_file_name $reports/check_placement.rpt} message]} {
    fail "check_placement: $message"
}

# SUPPLIES
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            if {[incr loose] <= 10} { fail "[$inst getName]/[[$iterm getMTerm] getName] joins no supply" }
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $reports/power_grid_$net.rpt} message]} {
        fail "check_power_grid $net: $message"
    }
}

if {$failures > 0} {
    puts "ci_checks: $failures failures in $mode"
    exit 1
}
puts "ci_checks: $mode passed"
