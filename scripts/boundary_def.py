import argparse
import filecmp
import hashlib
import os
import re
import sys
import tempfile

RELEASE = "1.0"
COMMIT = "925477a"
OUTPUT = "signoff/release_1.0_boundary.def"

# Sections left out of the boundary view, read only to their END line
SKIPPED = {"VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "BLOCKAGES", "SLOTS", "FILLS",
           "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "PINPROPERTIES", "PROPERTYDEFINITIONS"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
DIRECTIONS = {"INPUT", "OUTPUT", "INOUT", "FEEDTHRU"}
USES = {"SIGNAL", "POWER", "GROUND", "CLOCK", "TIEOFF", "ANALOG", "SCAN", "RESET"}
TOKEN = re.compile(r'"[^"]*"|[^\s"]+')
INTEGER = re.compile(r"-?\d+$")
NAME = re.compile(r"[^\s;+()\"#]+$")


class DefError(Exception):
    pass


def fail(line_number, message):
    raise DefError(f"line {line_number}: {message}")


def tokens_of(line):
    words = []
    for word in TOKEN.findall(line):
        if word.startswith("#"):
            break
        words.append(word)
    return words


def integer(words, index, line_number):
    if index >= len(words) or not INTEGER.match(words[index]):
        fail(line_number, f"expected an integer at '{' '.join(words[index:index + 3])}'")
    return int(words[index])


def name(words, index, line_number):
    if index >= len(words) or not NAME.match(words[index]):
        fail(line_number, f"expected a name at '{' '.join(words[index:index + 3])}'")
    return words[index]


def point(words, index, line_number):
    if words[index:index + 1] != ["("] or words[index + 3:index + 4] != [")"]:
        fail(line_number, f"expected a point at '{' '.join(words[index:index + 4])}'")
    return integer(words, index + 1, line_number), integer(words, index + 2, line_number), index + 4


def expect(words, expected, line_number):
    if words != expected:
        fail(line_number, f"expected '{' '.join(expected)}', found '{' '.join(words)}'")


def statements(lines):
    """Yields the first line number and the words of each statement, passing over the SKIPPED sections."""
    pending = []
    start = 0
    skipping = None
    for line_number, line in enumerate(lines, 1):
        if skipping:
            if line.split() == ["END", skipping]:
                skipping = None
            continue
        words = tokens_of(line)
        if not words:
            continue
        if not pending and words[0] == "END":
            if len(words) != 2:
                fail(line_number, f"unexpected '{line.strip()}'")
            yield line_number, words
            continue
        if not pending:
            start = line_number
        pending += words
        if pending[-1] != ";":
            if ";" in pending:
                fail(line_number, "a statement ends inside the line")
            continue
        words, pending = pending[:-1], []
        if ";" in words:
            fail(start, "two statements on one line")
        if words[0] in SKIPPED and len(words) == 2:
            skipping = words[0]
        yield start, words
    if skipping:
        raise DefError(f"end of file inside {skipping}")
    if pending:
        raise DefError(f"line {start}: statement without ';' at the end of the file")


def read_pin(words, line_number):
    if words[0] != "-":
        fail(line_number, f"expected a pin, found '{' '.join(words[:4])}'")
    pin = {"name": name(words, 1, line_number), "net": None, "special": False, "direction": None,
           "use": None, "ports": []}
    port = None
    index = 2
    while index < len(words):
        if words[index] != "+":
            fail(line_number, f"pin {pin['name']}: expected '+' at '{' '.join(words[index:index + 3])}'")
        keyword = words[index + 1] if index + 1 < len(words) else ""
        index += 2
        if keyword == "NET":
            pin["net"] = name(words, index, line_number)
            index += 1
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "DIRECTION":
            if index >= len(words) or words[index] not in DIRECTIONS:
                fail(line_number, f"pin {pin['name']}: unknown direction")
            pin["direction"] = words[index]
            index += 1
        elif keyword == "USE":
            if index >= len(words) or words[index] not in USES:
                fail(line_number, f"pin {pin['name']}: unknown use")
            pin["use"] = words[index]
            index += 1
        elif keyword == "PORT":
            port = {"keyword": True, "shapes": [], "placement": None}
            pin["ports"].append(port)
        elif keyword == "LAYER":
            if port is None or port["placement"] is not None:
                port = {"keyword": False, "shapes": [], "placement": None}
                pin["ports"].append(port)
            layer = name(words, index, line_number)
            index += 1
            mask = None
            if words[index:index + 1] == ["MASK"]:
                mask = integer(words, index + 1, line_number)
                index += 2
            x1, y1, index = point(words, index, line_number)
            x2, y2, index = point(words, index, line_number)
            port["shapes"].append((layer, mask, x1, y1, x2, y2))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if port is None or not port["shapes"] or port["placement"] is not None:
                fail(line_number, f"pin {pin['name']}: placement without shapes")
            x, y, index = point(words, index, line_number)
            if index >= len(words) or words[index] not in ORIENTS:
                fail(line_number, f"pin {pin['name']}: unknown orientation")
            port["placement"] = (keyword, x, y, words[index])
            index += 1
        else:
            fail(line_number, f"pin {pin['name']}: '+ {keyword}' is not copied by this script")
    if pin["net"] is None or pin["direction"] is None:
        fail(line_number, f"pin {pin['name']}: no net or no direction")
    if not pin["ports"]:
        fail(line_number, f"pin {pin['name']}: no shapes")
    for port in pin["ports"]:
        if port["placement"] is None:
            fail(line_number, f"pin {pin['name']}: a port is not placed")
    return pin


def read_component(words, line_number):
    """Returns the statement of a FIXED component, None for any other, after reading either in full."""
    if words[0] != "-" or len(words) < 3:
        fail(line_number, f"expected a component, found '{' '.join(words[:4])}'")
    name(words, 1, line_number)
    name(words, 2, line_number)
    fixed = False
    index = 3
    while index < len(words):
        if words[index] != "+":
            fail(line_number, f"component {words[1]}: expected '+' at '{' '.join(words[index:index + 3])}'")
        keyword = words[index + 1] if index + 1 < len(words) else ""
        index += 2
        if keyword in ("SOURCE", "WEIGHT"):
            name(words, index, line_number)
            index += 1
        elif keyword == "UNPLACED":
            continue
        elif keyword in ("FIXED", "PLACED", "COVER"):
            index = point(words, index, line_number)[2]
            if index >= len(words) or words[index] not in ORIENTS:
                fail(line_number, f"component {words[1]}: unknown orientation")
            index += 1
            fixed = fixed or keyword == "FIXED"
        elif keyword == "HALO":
            if words[index:index + 1] == ["SOFT"]:
                index += 1
            for offset in range(4):
                integer(words, index + offset, line_number)
            index += 4
        else:
            fail(line_number, f"component {words[1]}: '+ {keyword}' is not read by this script")
    return " ".join(words) if fixed else None


def pin_lines(pin):
    head = f"    - {pin['name']} + NET {pin['net']}"
    if pin["special"]:
        head += " + SPECIAL"
    head += f" + DIRECTION {pin['direction']}"
    if pin["use"]:
        head += f" + USE {pin['use']}"
    lines = [head]
    for port in pin["ports"]:
        if port["keyword"]:
            lines.append("      + PORT")
        for layer, mask, x1, y1, x2, y2 in port["shapes"]:
            masked = f" MASK {mask}" if mask is not None else ""
            lines.append(f"        + LAYER {layer}{masked} ( {x1} {y1} ) ( {x2} {y2} )")
        kind, x, y, orient = port["placement"]
        lines.append(f"        + {kind} ( {x} {y} ) {orient}")
    lines[-1] += " ;"
    return lines


def read_def(path):
    view = {"header": {}, "diearea": None, "rows": [], "tracks": [], "gcells": [], "fixed": [], "pins": None}
    section = None
    declared = 0
    components = 0
    names = set()
    done = False
    with open(path) as source:
        for line_number, words in statements(source):
            keyword = words[0]
            if done:
                fail(line_number, "text after END DESIGN")
            if section == "COMPONENTS":
                if words == ["END", "COMPONENTS"]:
                    if components != declared:
                        fail(line_number, f"COMPONENTS declares {declared} components, {components} found")
                    section = None
                    continue
                fixed = read_component(words, line_number)
                components += 1
                if fixed:
                    view["fixed"].append(fixed)
                continue
            if section == "PINS":
                if words == ["END", "PINS"]:
                    if len(view["pins"]) != declared:
                        fail(line_number, f"PINS declares {declared} pins, {len(view['pins'])} found")
                    section = None
                    continue
                pin = read_pin(words, line_number)
                if pin["name"] in names:
                    fail(line_number, f"pin {pin['name']} twice")
                names.add(pin["name"])
                view["pins"].append(pin)
                continue

            # HEADER
            if keyword == "VERSION":
                if len(words) != 2 or not re.match(r"\d+\.\d+$", words[1]):
                    fail(line_number, "unreadable VERSION")
                view["header"]["VERSION"] = words[1]
            elif keyword in ("DIVIDERCHAR", "BUSBITCHARS"):
                width = 1 if keyword == "DIVIDERCHAR" else 2
                if len(words) != 2 or not re.match(r'"[^"\s]{%d}"$' % width, words[1]):
                    fail(line_number, f"unreadable {keyword}")
                view["header"][keyword] = words[1]
            elif keyword == "DESIGN":
                if len(words) != 2:
                    fail(line_number, "unreadable DESIGN")
                view["header"]["DESIGN"] = name(words, 1, line_number)
            elif keyword == "UNITS":
                if words[:3] != ["UNITS", "DISTANCE", "MICRONS"] or len(words) != 4:
                    fail(line_number, "unreadable UNITS")
                view["header"]["UNITS"] = integer(words, 3, line_number)

            # OUTLINE, ROWS AND GRIDS
            elif keyword == "DIEAREA":
                points = []
                index = 1
                while index < len(words):
                    x, y, index = point(words, index, line_number)
                    points.append((x, y))
                if len(points) < 2 or (len(points) == 3):
                    fail(line_number, "DIEAREA is neither a rectangle nor a polygon")
                view["diearea"] = points
            elif keyword == "ROW":
                if len(words) not in (6, 10, 13) or (len(words) > 6 and words[6] != "DO"):
                    fail(line_number, f"unreadable ROW '{' '.join(words[:3])}'")
                row = [name(words, 1, line_number), name(words, 2, line_number),
                       integer(words, 3, line_number), integer(words, 4, line_number)]
                if words[5] not in ORIENTS:
                    fail(line_number, f"ROW {words[1]}: unknown orientation")
                row.append(words[5])
                if len(words) > 6:
                    expect(words[8:9], ["BY"], line_number)
                    row += ["DO", integer(words, 7, line_number), "BY", integer(words, 9, line_number)]
                if len(words) == 13:
                    expect(words[10:11], ["STEP"], line_number)
                    row += ["STEP", integer(words, 11, line_number), integer(words, 12, line_number)]
                view["rows"].append(row)
            elif keyword == "TRACKS":
                if len(words) < 9 or words[1] not in ("X", "Y") or words[3] != "DO" or words[5] != "STEP" \
                        or words[7] != "LAYER":
                    fail(line_number, "unreadable TRACKS")
                layers = [name(words, index, line_number) for index in range(8, len(words))]
                view["tracks"].append([words[1], integer(words, 2, line_number), "DO", integer(words, 4, line_number),
                                       "STEP", integer(words, 6, line_number), "LAYER"] + layers)
            elif keyword == "GCELLGRID":
                if len(words) != 7 or words[1] not in ("X", "Y") or words[3] != "DO" or words[5] != "STEP":
                    fail(line_number, "unreadable GCELLGRID")
                view["gcells"].append([words[1], integer(words, 2, line_number), "DO", integer(words, 4, line_number),
                                       "STEP", integer(words, 6, line_number)])

            # SECTIONS
            elif keyword == "COMPONENTS":
                if section or len(words) != 2:
                    fail(line_number, "unreadable COMPONENTS section")
                declared = integer(words, 1, line_number)
                section = "COMPONENTS"
            elif keyword == "PINS":
                if view["pins"] is not None or len(words) != 2:
                    fail(line_number, "a second or unreadable PINS section")
                declared = integer(words, 1, line_number)
                view["pins"] = []
                section = "PINS"
            elif keyword in SKIPPED and len(words) == 2:
                continue
            elif words == ["END", "DESIGN"]:
                done = True
            else:
                fail(line_number, f"'{' '.join(words[:3])}' is not read by this script")
    if section or not done:
        raise DefError("no END PINS or no END DESIGN")
    missing = [key for key in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS")
               if key not in view["header"]]
    if missing or view["diearea"] is None or not view["rows"] or view["pins"] is None:
        raise DefError(f"missing {', '.join(missing + ['DIEAREA, ROW or PINS'])}")
    return view


def boundary_lines(view, digest):
    header = view["header"]
    lines = [f"# Generated by scripts/boundary_def.py from the final DEF of release {RELEASE} (commit {COMMIT}).",
             "# Do not edit: regenerate it from that DEF.",
             f"# Source sha256 {digest}",
             f"VERSION {header['VERSION']} ;",
             f"DIVIDERCHAR {header['DIVIDERCHAR']} ;",
             f"BUSBITCHARS {header['BUSBITCHARS']} ;",
             f"DESIGN {header['DESIGN']} ;",
             f"UNITS DISTANCE MICRONS {header['UNITS']} ;",
             "DIEAREA " + " ".join(f"( {x} {y} )" for x, y in view["diearea"]) + " ;"]
    lines += ["ROW " + " ".join(str(word) for word in row) + " ;" for row in view["rows"]]
    lines += ["TRACKS " + " ".join(str(word) for word in track) + " ;" for track in view["tracks"]]
    lines += ["GCELLGRID " + " ".join(str(word) for word in grid) + " ;" for grid in view["gcells"]]

    # The fixed macros stay in because sign-off's frozen check refuses a start view without cells
    lines += [f"COMPONENTS {len(view['fixed'])} ;"]
    lines += [f"    {component} ;" for component in view["fixed"]]
    lines += ["END COMPONENTS", f"PINS {len(view['pins'])} ;"]
    for pin in view["pins"]:
        lines += pin_lines(pin)
    lines += ["END PINS"]

    # Without SPECIALNETS entries read_def makes VDD and VSS plain signal nets
    supplies = sorted({pin["net"] for pin in view["pins"] if pin["special"]})
    signals = sorted({pin["net"] for pin in view["pins"] if not pin["special"]} - set(supplies))
    lines += [f"SPECIALNETS {len(supplies)} ;"]
    for net in supplies:
        users = [pin for pin in view["pins"] if pin["net"] == net]
        lines += [f"    - {net} " + " ".join(f"( PIN {pin['name']} )" for pin in users) +
                  (f" + USE {users[0]['use']}" if users[0]["use"] else "") + " ;"]
    lines += ["END SPECIALNETS", f"NETS {len(signals)} ;"]
    for net in signals:
        users = [pin for pin in view["pins"] if pin["net"] == net]
        lines += [f"    - {net} " + " ".join(f"( PIN {pin['name']} )" for pin in users) + " ;"]
    lines += ["END NETS", "END DESIGN"]
    return lines


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def write(source, target):
    view = read_def(source)
    with open(target, "w") as output:
        output.write("\n".join(boundary_lines(view, sha256(source))) + "\n")
    return view


def main():
    parser = argparse.ArgumentParser(description="Writes the boundary view (outline, rows and pins) of a final DEF.")
    parser.add_argument("source", help="final DEF of the release")
    parser.add_argument("output", nargs="?", default=OUTPUT)
    parser.add_argument("--check", action="store_true", help="compare a fresh copy with the committed output")
    arguments = parser.parse_args()

    try:
        if arguments.check:
            handle, scratch = tempfile.mkstemp(suffix=".def")
            os.close(handle)
            try:
                view = write(arguments.source, scratch)
                same = os.path.exists(arguments.output) and filecmp.cmp(scratch, arguments.output, shallow=False)
            finally:
                os.unlink(scratch)
            if not same:
                sys.exit(f"boundary_def: {arguments.output} differs from the view of {arguments.source}")
            print(f"boundary_def: {arguments.output} matches {arguments.source} ({len(view['pins'])} pins)")
        else:
            view = write(arguments.source, arguments.output)
            print(f"boundary_def: wrote {arguments.output}: {len(view['diearea'])} outline points, "
                  f"{len(view['rows'])} rows, {len(view['fixed'])} fixed components, {len(view['pins'])} pins")
    except (DefError, OSError) as error:
        sys.exit(f"boundary_def: {arguments.source}: {error}")


main()
