function fail(text) {
    print "drop_output: " text > "/dev/stderr"
    failed = 1
    exit 1
}

# PORT LIST
# The header is held back so that a dropped last port can take the comma off the one before
!header_done && /^module / { in_header = 1 }
in_header {
    line = $0
    if (line ~ "^[ \t]*" port "[,)]") {
        dropped_ports++
        if (line ~ /\);/) {
            sub(/,[ \t]*$/, ");", held)
            print held
            held = ""
            in_header = 0
            header_done = 1
        }
        next
    }
    if (held != "") print held
    held = line
    if (line ~ /\);/) {
        print held
        held = ""
        in_header = 0
        header_done = 1
    }
    next
}

# DECLARATION AND DRIVERS
# A port buffer that drives the output goes with it. Its statement is held until it ends.
$1 == "output" && $NF == port ";" { dropped_declarations++; next }
$1 == "assign" && index($2, port "[") == 1 { dropped_assigns++; next }
statement == "" && $1 ~ /^sg13g2_buf_[0-9]+$/ { statement = $0; if ($0 !~ /\);[ \t]*$/) next }
statement != "" && statement != $0 { statement = statement "\n" $0; if ($0 !~ /\);[ \t]*$/) next }
statement != "" {
    if (index(statement, ".X(" port "[")) {
        dropped_buffers++
    } else {
        print statement
    }
    statement = ""
    next
}
index($0, port) {
    if ($0 ~ "[^A-Za-z0-9_$]" port "[^A-Za-z0-9_$]") fail("the netlist still uses " port ": " $0)
}
{ print }

END {
    if (failed) exit 1
    if (dropped_ports != 1 || dropped_declarations != 1) fail("no single output " port " in the module header")
    if (dropped_assigns + dropped_buffers == 0) fail("no assign or buffer drives " port)
}
