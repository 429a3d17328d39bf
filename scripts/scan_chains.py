import argparse
import hashlib
import os
import re
import sys


class TraceError(Exception):
    pass


def kit_liberty():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise TraceError("PDK_ROOT is not set, so the kit's Liberty can't be read")
    return os.path.join(root, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")


def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# LIBERTY
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\s*\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)
LIBERTY_MARKS = ("(", ")", "{", "}", ":", ";", ",")


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise TraceError(f"{path}:{line}: unreadable Liberty text {text[position:position + 20]!r}")
        token = match.group()
        position = match.end()
        if token[0].isspace() or token.startswith("/*") or token.startswith("\\"):
            continue
        if token[0] == '"':
            token = ("string", re.sub(r"\\\s*\n\s*", "", token[1:-1]))
        else:
            token = (token if token in LIBERTY_MARKS else "word", token)
        tokens.append(token)
    return tokens


def read_liberty(path):
    with open(path) as handle:
        tokens = liberty_tokens(handle.read(), path)
    index = 0

    def peek():
        if index >= len(tokens):
            raise TraceError(f"{path}: Liberty ends inside a statement")
        return tokens[index][0]

    def take(kind=None):
        nonlocal index
        peek()
        token = tokens[index]
        if kind is not None and token[0] != kind:
            raise TraceError(f"{path}: expected {kind!r} in Liberty, found {token[1]!r}")
        index += 1
        return token

    def body(group):
        nonlocal index
        while peek() != "}":
            name = take()[1]
            mark = take()[0]
            if mark == ":":
                value = take()[1]
                take(";")
                group.attributes[name] = value
            elif mark == "(":
                arguments = []
                while peek() != ")":
                    token = take()
                    if token[0] in ("word", "string"):
                        arguments.append(token[1])
                    elif token[0] != ",":
                        raise TraceError(f"{path}: unexpected {token[1]!r} in the arguments of {name}")
                take(")")
                if peek() == "{":
                    take("{")
                    child = Group(name, arguments)
                    body(child)
                    take("}")
                    group.groups.append(child)
                else:
                    take(";")
                    group.attributes.setdefault(name, arguments)
            else:
                raise TraceError(f"{path}: unexpected {mark!r} after {name} in Liberty")

    take("word")
    take("(")
    name = take()[1]
    take(")")
    take("{")
    library = Group("library", [name])
    body(library)
    take("}")
    return library


class CellKind:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.role = "logic"
        self.scan_in = None
        self.scan_out = None
        self.clock = None
        self.through = None


def cell_kinds(library):
    kinds = {}
    for cell in library.children("cell"):
        kind = CellKind(cell.arguments[0])
        for pin in cell.children("pin"):
            kind.directions[pin.arguments[0]] = pin.attributes.get("direction")
            if "function" in pin.attributes:
                kind.functions[pin.arguments[0]] = pin.attributes["function"].replace(" ", "")
        inputs = [name for name, direction in kind.directions.items() if direction == "input"]
        outputs = [name for name, direction in kind.directions.items() if direction == "output"]

        tests = cell.children("test_cell")
        flops = cell.children("ff")
        gating = cell.attributes.get("clock_gating_integrated_cell")
        if tests and flops:
            pins = {pin.arguments[0]: pin.attributes for pin in tests[0].children("pin")}
            scan_in = [name for name, attributes in pins.items() if attributes.get("signal_type") == "test_scan_in"]
            scan_out = [name for name, attributes in pins.items() if attributes.get("signal_type") == "test_scan_out"]
            if len(scan_in) == 1 and len(scan_out) == 1:
                kind.role = "scan_flop"
                kind.scan_in = scan_in[0]
                kind.scan_out = scan_out[0]
                kind.clock = flops[0].attributes.get("clocked_on")
        elif gating:
            clock = [pin.arguments[0] for pin in cell.children("pin") if pin.attributes.get("clock_gate_clock_pin") == "true"]
            gated = [pin.arguments[0] for pin in cell.children("pin") if pin.attributes.get("clock_gate_out_pin") == "true"]
            if len(clock) == 1 and len(gated) == 1:
                kind.role = "clock_gate"
                kind.through = (clock[0], gated[0], False)
        elif len(inputs) == 1 and len(outputs) == 1 and not flops and not cell.children("latch"):
            function = kind.functions.get(outputs[0], "")
            while function.startswith("(") and function.endswith(")"):
                function = function[1:-1]
            if function == inputs[0]:
                kind.role = "buffer"
                kind.through = (inputs[0], outputs[0], False)
            elif function in (f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'"):
                kind.role = "inverter"
                kind.through = (inputs[0], outputs[0], True)
        kinds[kind.name] = kind
    return kinds


# NETLIST
VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;:.=#]",
    re.S)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []


def verilog_tokens(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise TraceError(f"{path}:{line}: unreadable Verilog text {text[position:position + 20]!r}")
        token = match.group()
        position = match.end()
        if token[0].isspace() or token.startswith("//") or token.startswith("/*") or token.startswith("(*"):
            continue
        tokens.append(token)
    return tokens


def constant_bits(token):
    size, value = token.split("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    if base != "b":
        if any(digit in "xz?" for digit in digits):
            raise TraceError(f"constant {token} has unknown digits outside binary")
        number = int(digits, {"o": 8, "d": 10, "h": 16}[base])
        width = int(size) if size else 32
        return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(width))]
    width = int(size) if size else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return [f"1'b{digit}" for digit in digits]


def read_netlist(path):
    with open(path) as handle:
        tokens = verilog_tokens(handle.read(), path)
    netlist = Netlist(path)
    index = 0

    def peek():
        if index >= len(tokens):
            raise TraceError(f"{path}: the netlist ends inside a statement")
        return tokens[index]

    def take(expected=None):
        nonlocal index
        token = peek()
        if expected is not None and token != expected:
            raise TraceError(f"{path}: expected {expected!r}, found {token!r} after {' '.join(tokens[max(0, index - 6):index])}")
        index += 1
        return token

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def number():
        token = take()
        if not token.isdigit():
            raise TraceError(f"{path}: expected a number, found {token!r}")
        return int(token)

    def bits_of(base):
        width = netlist.widths.get(base)
        if width is None:
            return [base]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{base}[{bit}]" for bit in range(msb, lsb + step, step)]

    def expression():
        token = peek()
        if token == ")":
            return []
        if token == "{":
            take("{")
            bits = expression()
            while peek() == ",":
                take(",")
                bits += expression()
            take("}")
            return bits
        if "'" in token:
            take()
            return constant_bits(token)
        base = name(take())
        if peek() != "[":
            return bits_of(base)
        take("[")
        high = number()
        if peek() == ":":
            take(":")
            low = number()
            take("]")
            step = -1 if high >= low else 1
            return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
        take("]")
        return [f"{base}[{high}]"]

    def declaration(direction):
        width = None
        if peek() == "[":
            take("[")
            msb = number()
            take(":")
            lsb = number()
            take("]")
            width = (msb, lsb)
        while True:
            base = name(take())
            if width is not None:
                netlist.widths[base] = width
            if direction is not None:
                netlist.directions[base] = direction
            separator = take()
            if separator == ";":
                return
            if separator != ",":
                raise TraceError(f"{path}: expected ',' or ';' in the declaration of {base}, found {separator!r}")

    take("module")
    netlist.module = name(take())
    take("(")
    while peek() != ")":
        token = take()
        if token != ",":
            netlist.ports.append(name(token))
    take(")")
    take(";")
    while peek() != "endmodule":
        keyword = take()
        if keyword in ("input", "output", "inout"):
            declaration(keyword)
        elif keyword == "wire":
            declaration(None)
        elif keyword == "assign":
            target = expression()
            take("=")
            source = expression()
            take(";")
            if len(target) != len(source):
                raise TraceError(f"{path}: assign of {len(source)} bits to {len(target)}")
            netlist.instances.append(("assign", "assign", {"A": source, "X": target}))
        else:
            cell = name(keyword)
            instance = name(take())
            take("(")
            pins = {}
            while peek() != ")":
                if peek() == ",":
                    take(",")
                    continue
                take(".")
                pin = take()
                take("(")
                pins[pin] = expression()
                take(")")
            take(")")
            take(";")
            netlist.instances.append((cell, instance, pins))
    take("endmodule")
    if index != len(tokens):
        raise TraceError(f"{path}: text after endmodule (only one flat module is read)")
    missing = [port for port in netlist.ports if port not in netlist.directions]
    if missing:
        raise TraceError(f"{path}: ports without a direction: {', '.join(missing)}")
    return netlist


def bits_of_port(netlist, port):
    width = netlist.widths.get(port)
    if width is None:
        return [port]
    msb, lsb = width
    return [f"{port}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]


def port_bits(netlist, direction):
    return [bit for port in netlist.ports if netlist.directions[port] == direction for bit in bits_of_port(netlist, port)]


# TRACE
CLOCK_PORTS = ("core_clk", "fabric_clk")


class Chain:
    def __init__(self, index, scan_in, scan_out):
        self.index = index
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.clock = None
        self.cells = []
        self.segments = []

    def inverted_out(self):
        flags = []
        parity = 0
        for segment in reversed(self.segments[1:]):
            parity ^= segment
            flags.append(parity)
        return flags[::-1]

    def inverted_in(self):
        flags = []
        parity = 0
        for segment in self.segments[:-1]:
            parity ^= segment
            flags.append(parity)
        return flags


def trace_chains(netlist, kinds):
    drivers = {}
    flops = {}
    for cell, instance, pins in netlist.instances:
        if cell == "assign":
            for source, target in zip(pins["A"], pins["X"]):
                drivers[target] = ("assign", instance, source)
            continue
        kind = kinds.get(cell)
        if kind is None:
            continue
        for pin, bits in pins.items():
            if kind.directions.get(pin) == "output" and bits:
                if len(bits) != 1:
                    raise TraceError(f"{instance}/{pin} connects {len(bits)} bits")
                if bits[0] in drivers:
                    raise TraceError(f"net {bits[0]} has two drivers ({instance}/{pin} and another)")
                drivers[bits[0]] = (kind, instance, pins, pin)
        if kind.role == "scan_flop":
            flops[instance] = (kind, pins)
    for bit in port_bits(netlist, "input"):
        drivers[bit] = ("port", bit, None)

    def single(pins, pin, instance):
        bits = pins.get(pin, [])
        if len(bits) != 1:
            raise TraceError(f"{instance}/{pin} is not connected to one net")
        return bits[0]

    def back(net, stop):
        inversion = 0
        for _ in range(10000):
            driver = drivers.get(net)
            if net.startswith("1'b"):
                raise TraceError(f"the path back ends at the constant {net}")
            if driver is None:
                raise TraceError(f"net {net} has no driver")
            if driver[0] == "port":
                return ("port", driver[1]), inversion
            if driver[0] == "assign":
                net = driver[2]
                continue
            kind, instance, pins, pin = driver
            if stop(kind, pin):
                return (kind, instance), inversion
            if kind.through is None or kind.through[1] != pin:
                raise TraceError(f"net {net} is driven by {instance} ({kind.name}), which passes no single input")
            inversion ^= kind.through[2]
            net = single(pins, kind.through[0], instance)
        raise TraceError(f"the path back from {net} does not end")

    # CHAINS FROM SCAN_OUT BACK TO SCAN_IN
    # A scan path may share the functional logic's inverters, so each segment keeps its own parity
    def at_flop(kind, pin):
        return kind.role == "scan_flop" and pin == kind.scan_out

    outputs = [bit for bit in port_bits(netlist, "output") if bit.startswith("scan_out[")]
    if not outputs:
        raise TraceError(f"{netlist.path}: no scan_out port")
    chains = []
    placed = {}
    for scan_out in sorted(outputs, key=lambda bit: int(bit[9:-1])):
        index = int(scan_out[9:-1])
        chain = Chain(index, f"scan_in[{index}]", scan_out)
        cells = []
        segments = []
        net = scan_out
        while True:
            try:
                end, inversion = back(net, at_flop)
            except TraceError as error:
                after = f"the SCD pin of {cells[-1]}" if cells else scan_out
                raise TraceError(f"chain {index}, back from {after}: {error}")
            segments.append(inversion)
            if end[0] == "port":
                if end[1] != chain.scan_in:
                    raise TraceError(f"chain {index} from {scan_out} starts at port {end[1]}, not {chain.scan_in}")
                break
            instance = end[1]
            if instance in placed:
                raise TraceError(f"{instance} lies on chain {placed[instance]} and on chain {index}")
            placed[instance] = index
            cells.append(instance)
            kind, pins = flops[instance]
            net = single(pins, kind.scan_in, instance)
        chain.cells = cells[::-1]
        chain.segments = segments[::-1]
        chains.append(chain)
    outside = sorted(set(flops) - set(placed))
    if outside:
        raise TraceError(f"{len(outside)} scan flops lie on no chain, the first {outside[0]}")

    # CLOCK OF EACH CHAIN
    def at_clock_port(kind, pin):
        return False

    for chain in chains:
        clocks = set()
        for instance in chain.cells:
            kind, pins = flops[instance]
            end, _ = back(single(pins, kind.clock, instance), at_clock_port)
            if end[1] not in CLOCK_PORTS:
                raise TraceError(f"the clock of {instance} comes from port {end[1]}")
            clocks.add(end[1])
        if len(clocks) != 1:
            raise TraceError(f"chain {chain.index} mixes the clocks {', '.join(sorted(clocks))}")
        chain.clock = clocks.pop()
    return chains


def chains_of(netlist_path, liberty_path=None):
    kinds = cell_kinds(read_liberty(liberty_path or kit_liberty()))
    netlist = read_netlist(netlist_path)
    return netlist, trace_chains(netlist, kinds)


# DESCRIPTION
def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def description(netlist, chains, netlist_path):
    design = netlist.module
    shift = max(len(chain.cells) for chain in chains)
    lines = [f"{design} scan chains", "=" * len(f"{design} scan chains"), ""]
    lines += [
        f"The chains were traced from the netlist {os.path.basename(netlist_path)} "
        f"(SHA-256 {file_sha256(netlist_path)}). Each chain runs from its scan_in port through the SCD "
        "pin and Q output of every cell to its scan_out port. Position 0 is the cell nearest scan_in.",
        "",
        "The chains shift with scan_en, test_mode and fabric_rst_n high, one position for each 40 ns pulse "
        f"of core_clk and fabric_clk, which pulse together. A load takes {shift} shift cycles. A shorter chain "
        "is padded with 0 at scan_in ahead of its data, and its scan_out is compared in as many of the first "
        "cycles as it has cells.",
        "",
        "Summary",
        "-------",
        "",
    ]
    rows = []
    for chain in chains:
        rows.append([chain.index, chain.scan_in, chain.scan_out, chain.clock, len(chain.cells),
                     sum(chain.segments), sum(chain.segments) % 2])
    lines += rst_table(["chain", "scan_in", "scan_out", "clock", "length", "inversions", "scan_in to scan_out inverted"], rows)
    lines += [
        "",
        "The column \"from scan_in\" is 1 where the path from scan_in to the cell's SCD pin inverts, and \"to "
        "scan_out\" is 1 where the path from the cell's Q output to scan_out inverts.",
    ]
    for chain in chains:
        title = f"Chain {chain.index}"
        lines += ["", title, "-" * len(title), "",
                  f"{chain.scan_in} to {chain.scan_out}, clock {chain.clock}, {len(chain.cells)} cells.", ""]
        into, out = chain.inverted_in(), chain.inverted_out()
        rows = [[position, cell, into[position], out[position]] for position, cell in enumerate(chain.cells)]
        lines += rst_table(["position", "cell", "from scan_in", "to scan_out"], rows)
    return "\n".join(lines) + "\n"


def read_description(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    chains = {}
    summary = {}
    section = None
    rules = 0
    for number, line in enumerate(lines, 1):
        words = line.split()
        if line.startswith("Summary"):
            section, rules = "summary", 0
        elif line.startswith("Chain ") and len(words) == 2:
            section, rules = int(words[1]), 0
            chains[section] = {"cells": [], "from": [], "to": []}
        elif words and set(line.replace(" ", "")) == {"="} and section is not None:
            rules += 1
        elif section is not None and rules == 2 and words:
            if section == "summary":
                if len(words) != 7:
                    raise TraceError(f"{path}:{number}: summary row of {len(words)} fields")
                summary[int(words[0])] = {"scan_in": words[1], "scan_out": words[2], "clock": words[3],
                                          "length": int(words[4])}
            else:
                if len(words) != 4 or int(words[0]) != len(chains[section]["cells"]):
                    raise TraceError(f"{path}:{number}: unexpected row in chain {section}")
                chains[section]["cells"].append(words[1])
                chains[section]["from"].append(int(words[2]))
                chains[section]["to"].append(int(words[3]))
    if not summary or set(summary) != set(chains):
        raise TraceError(f"{path}: the summary and the chain sections list different chains")
    for index, chain in chains.items():
        chain.update(summary[index])
        if chain["length"] != len(chain["cells"]):
            raise TraceError(f"{path}: chain {index} gives length {chain['length']} and lists {len(chain['cells'])} cells")
    return chains


def main():
    parser = argparse.ArgumentParser(description="scan chain description traced from the netlist")
    parser.add_argument("netlist")
    parser.add_argument("output", help="reStructuredText file to write")
    parser.add_argument("--liberty", help="Liberty with the cells' functions (the kit's slow corner by default)")
    arguments = parser.parse_args()
    try:
        netlist, chains = chains_of(arguments.netlist, arguments.liberty)
    except (TraceError, OSError) as error:
        sys.exit(f"FAIL scan_chains: {error}")
    with open(arguments.output, "w") as handle:
        handle.write(description(netlist, chains, arguments.netlist))
    for chain in chains:
        print(f"scan_chains: chain {chain.index} {chain.scan_in} to {chain.scan_out} {chain.clock} "
              f"{len(chain.cells)} cells, {sum(chain.segments)} inverting segments")


if __name__ == "__main__":
    main()
