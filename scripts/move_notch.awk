$1 == "DIEAREA" {
    count = 0
    for (field = 2; field <= NF; field++) {
        if ($field == "(") {
            count++
            xs[count] = $(field + 1)
            ys[count] = $(field + 2)
        }
    }
    x_low = xs[1]; x_high = xs[1]; y_low = ys[1]; y_high = ys[1]
    for (point = 1; point <= count; point++) {
        if (xs[point] < x_low) x_low = xs[point]
        if (xs[point] > x_high) x_high = xs[point]
        if (ys[point] < y_low) y_low = ys[point]
        if (ys[point] > y_high) y_high = ys[point]
    }
    for (point = 1; point <= count; point++) {
        if (xs[point] > x_low && xs[point] < x_high && ys[point] > y_low && ys[point] < y_high) {
            corner_x = xs[point]
            corner_y = ys[point]
        }
    }
    if (corner_x == "") {
        print "move_notch: no notch corner in DIEAREA" > "/dev/stderr"
        exit 1
    }
    line = "DIEAREA"
    for (point = 1; point <= count; point++) {
        x = xs[point] == corner_x ? xs[point] + dx : xs[point]
        y = ys[point] == corner_y ? ys[point] + dy : ys[point]
        line = line " ( " x " " y " )"
    }
    print line " ;"
    moved = 1
    next
}
{ print }
END {
    if (!moved) {
        print "move_notch: no DIEAREA statement" > "/dev/stderr"
        exit 1
    }
}
