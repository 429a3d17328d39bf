import sys


def statements(path):
    """Yields the words of each LEF line, with a statement that runs over several lines joined."""
    pending = []
    with open(path) as lef:
        for line in lef:
            words = line.split("#")[0].split()
            if not words:
                continue
            if pending or (words[0] in ("RECT", "POLYGON") and ";" not in words):
                pending += words
                if ";" not in words:
                    continue
                words, pending = pending, []
            yield [word for word in words if word != ";"]


def read_macro(path):
    macro = {"name": None, "size": None, "outline": None, "pins": []}
    pin = None
    layer = None
    in_obs = False
    for words in statements(path):
        keyword = words[0]
        if keyword == "MACRO":
            macro["name"] = words[1]
        elif keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
            macro["pins"].append(pin)
        elif keyword == "OBS":
            in_obs = True
        elif keyword == "END":
            if pin is not None and words[1:] == [pin["name"]]:
                pin = None
            elif in_obs and len(words) == 1:
                in_obs = False
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1].lower()
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT" and pin is not None and not in_obs:
            pin["shapes"].append((layer, tuple(float(value) for value in words[-4:])))
        elif keyword == "POLYGON" and in_obs and layer == "OVERLAP":
            values = [float(value) for value in words[1:]]
            macro["outline"] = list(zip(values[0::2], values[1::2]))
    if macro["name"] is None or macro["size"] is None:
        sys.exit(f"{path}: no macro with a size")
    if macro["outline"] is None:
        width, height = macro["size"]
        macro["outline"] = [(0.0, 0.0), (0.0, height), (width, height), (width, 0.0)]
    return macro


def edge_name(edge, outline):
    """Names an edge of the bounding box by its side and any other edge after the notch."""
    (xa, ya), (xb, yb) = edge
    xs = [x for x, y in outline]
    ys = [y for x, y in outline]
    if ya == yb:
        if ya == min(ys):
            return "bottom"
        if ya == max(ys):
            return "top"
        return "notch, horizontal"
    if xa == min(xs):
        return "left"
    if xa == max(xs):
        return "right"
    return "notch, vertical"


def facing_edge(box, outline):
    """Returns the nearest outline edge across from the box, with the box's position along it."""
    x1, y1, x2, y2 = box
    best = None
    for index, (xa, ya) in enumerate(outline):
        xb, yb = outline[(index + 1) % len(outline)]
        if ya == yb and min(xa, xb) <= x1 and x2 <= max(xa, xb):
            if ya <= y1:
                depth = y1 - ya
            elif ya >= y2:
                depth = ya - y2
            else:
                continue
            place = ("x", (x1 + x2) / 2)
        elif xa == xb and min(ya, yb) <= y1 and y2 <= max(ya, yb):
            if xa <= x1:
                depth = x1 - xa
            elif xa >= x2:
                depth = xa - x2
            else:
                continue
            place = ("y", (y1 + y2) / 2)
        else:
            continue
        if best is None or depth < best[0]:
            best = (depth, ((xa, ya), (xb, yb)), place)
    if best is None:
        return None, None
    return best[1], best[2]


def number(value):
    return f"{value:.2f}" if abs(value * 100 - round(value * 100)) < 1e-6 else f"{value:.3f}"


def simple_table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: pin_table.py LEF")
    macro = read_macro(sys.argv[1])
    outline = macro["outline"]
    order = {"bottom": 0, "notch, vertical": 1, "notch, horizontal": 2, "left": 3, "right": 4, "top": 5}

    signals = []
    supplies = []
    for pin in macro["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            layers = sorted({layer for layer, box in pin["shapes"]})
            widths = sorted({round(min(box[2] - box[0], box[3] - box[1]), 3) for layer, box in pin["shapes"]})
            supplies.append([pin["name"], ", ".join(layers), str(len(pin["shapes"])),
                             ", ".join(number(width) for width in widths), pin["use"].lower()])
            continue
        for layer, box in pin["shapes"]:
            edge, place = facing_edge(box, outline)
            if edge is None:
                sys.exit(f"pin {pin['name']} faces no edge of the outline")
            name = edge_name(edge, outline)
            signals.append((order.get(name, 9), place[1], [pin["name"], layer, name,
                            f"{place[0]} {number(place[1])}", pin["direction"]]))
    signals.sort(key=lambda item: (item[0], item[1]))

    lines = [f".. Generated from the hand-off LEF of {macro['name']} by scripts/pin_table.py (make pin-table).", ""]
    lines += simple_table(["pin", "layer", "edge", "position (um)", "direction"], [row for _, _, row in signals])
    lines += [""]
    lines += simple_table(["supply", "layer", "straps", "width (um)", "use"], supplies)
    print("\n".join(lines))


main()
