BEGIN {
    if (period !~ /^[0-9]+(\.[0-9]+)?$/ || period <= 0) { print "grade_sdc: give period in ns" > "/dev/stderr"; failed = 1; exit 1 }
}

# GRADE BLOCK
# The block from its heading to the line that takes the period from the environment gives way to the
# grade's period, so that the SDC reads the same in any environment
$0 == "# GRADE" { inside = 1; blocks++; next }
inside && $0 == "set core_period $::env(CORE_PERIOD_NS)" {
    print "# GRADE"
    printf "set core_period %s ;# %.0f MHz\n", period, 1000 / period
    inside = 0
    next
}
inside { next }

/CORE_PERIOD_NS|::env/ { print "grade_sdc: environment left at line " NR ": " $0 > "/dev/stderr"; failed = 1 }
{ print }

END {
    if (failed) { exit 1 }
    if (blocks != 1 || inside) { print "grade_sdc: expected one grade block ending in set core_period" > "/dev/stderr"; exit 1 }
}
