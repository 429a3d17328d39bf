BEGIN {
    if (factor == "" || factor <= 0) { print "scale_spef: give factor" > "/dev/stderr"; exit 1 }
}

$1 == "*D_NET" {
    if (NF != 3) { print "scale_spef: unread line " NR ": " $0 > "/dev/stderr"; failed = 1; exit 1 }
    $3 = sprintf("%.6g", $3 * factor)
    section = ""
    nets++
    print
    next
}

/^\*(CAP|RES|CONN)$/ { section = $1; print; next }
/^\*END$/ { section = ""; print; next }

section == "*CAP" && NF >= 3 {
    if (NF != 3 && NF != 4) { print "scale_spef: unread line " NR ": " $0 > "/dev/stderr"; failed = 1; exit 1 }
    $NF = sprintf("%.6g", $NF * factor)
    print
    next
}

{ print }

END {
    if (failed) exit 1
    if (nets == 0) { print "scale_spef: no net" > "/dev/stderr"; exit 1 }
}
