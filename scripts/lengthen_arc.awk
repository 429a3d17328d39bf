BEGIN {
    if (pin == "" || add == "") { print "lengthen_arc: give pin and add" > "/dev/stderr"; failed = 1; exit 1 }
}

function lengthen(line,    out, value) {
    out = ""
    while (match(line, /-?[0-9]+(\.[0-9]+)?(e[-+]?[0-9]+)?/)) {
        value = substr(line, RSTART, RLENGTH) + add
        out = out substr(line, 1, RSTART - 1) sprintf("%.5f", value)
        line = substr(line, RSTART + RLENGTH)
        values++
    }
    return out line
}

# SETUP TABLES OF ONE PIN
$0 ~ /^ *(pin|bus)\(/ { inside = ($0 ~ "^ *pin\\(\"" pin "\"\\)") }
/^ *timing\(\)/ { setup = 0 }
inside && /timing_type :/ { setup = ($0 ~ /timing_type : setup_/) }
inside && setup && /^ *(values\()?"/ { $0 = lengthen($0) }
{ print }

END {
    if (failed) { exit 1 }
    if (!values) { print "lengthen_arc: no setup table of " pin > "/dev/stderr"; exit 1 }
}
