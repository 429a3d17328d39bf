BEGIN {
    if (pin == "") {
        print "move_pin_track: no pin given (-v pin=NAME)" > "/dev/stderr"
        failed = 1
        exit 1
    }
    if (tracks == "") tracks = 1
}

$1 == "TRACKS" {
    for (field = 2; field <= NF; field++) {
        if ($field == "LAYER") {
            for (layer_field = field + 1; layer_field <= NF && $layer_field != ";"; layer_field++)
                step[$2, $layer_field] = $7
        }
    }
}

/^PINS / { in_pins = 1 }
/^END PINS/ { in_pins = 0 }

in_pins && $1 == "-" { current = $2; layer = "" }

# A pin stub is longer across its edge than along it, so the shorter side gives the axis of the move
in_pins && current == pin && $1 == "+" && $2 == "LAYER" && layer == "" {
    layer = $3
    width = $9 - $5
    height = $10 - $6
    axis = height > width ? "X" : "Y"
}

in_pins && current == pin && /\+ (PLACED|FIXED|COVER) \(/ {
    if (layer == "" || !((axis, layer) in step)) {
        print "move_pin_track: no shape or no " axis " tracks on layer " layer " for pin " pin > "/dev/stderr"
        failed = 1
        exit 1
    }
    for (field = 1; field <= NF; field++) {
        if ($field == "(") {
            if (axis == "X") $(field + 1) += tracks * step[axis, layer]
            else $(field + 2) += tracks * step[axis, layer]
            break
        }
    }
    $0 = "        " $0
    moved++
}

{ print }

END {
    if (failed) exit 1
    if (moved != 1) {
        print "move_pin_track: pin " pin " placed " moved + 0 " times, not once" > "/dev/stderr"
        exit 1
    }
}
