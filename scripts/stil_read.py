import argparse
import json
import re
import sys
import time

import scan_chains

CLOCKS = ("core_clk", "fabric_clk")
PULSES = {"core_clk": (1, 2, 3, 4), "fabric_clk": (1,)}
PERIOD_NS, STROBE_NS, RISE_NS, FALL_NS = 40.0, 15.0, 20.0, 30.0
LOAD_UNLOAD = "load_unload"
HELD = {"test_mode": "1", "fabric_rst_n": "1"}
SHIFT_HELD = {"core_rst_n": "1", "scan_en": "1"}
SETUP_VECTORS = 1
FIGURE_NAMES = {"total": "patterns", "chain": "chain test patterns", "capture": "capture patterns",
                "loads": "load_unload operations", "core_clk": "core_clk captures", "fabric_clk": "fabric_clk captures"}


class StilError(Exception):
    pass


# TOKENS
TOKEN = re.compile(
    r"(?P<space>\s+)|(?P<comment>//[^\n]*|/\*.*?\*/)|(?P<string>\"[^\"\n]*\")"
    r"|(?P<expression>'[^']*')|(?P<mark>[{};=:/+!])|(?P<word>[A-Za-z0-9_.#%]+)", re.S)


class Tokens:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.path = path
        self.items = []
        position = 0
        while position < len(self.text):
            match = TOKEN.match(self.text, position)
            if not match:
                self.fail(f"unexpected character {self.text[position]!r}", position)
            kind = match.lastgroup
            if kind not in ("space", "comment"):
                value = match.group()
                if kind in ("string", "expression"):
                    value = value[1:-1]
                self.items.append((kind, value, position))
            position = match.end()
        self.index = 0

    def fail(self, message, position=None):
        if position is None:
            position = self.items[self.index][2] if self.index < len(self.items) else len(self.text)
        line = self.text.count("\n", 0, position) + 1
        raise StilError(f"{self.path}:{line}: {message}")

    def peek(self, offset=0):
        if self.index + offset < len(self.items):
            return self.items[self.index + offset]
        return ("end", "", len(self.text))

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] == "end":
            self.fail("the file ends inside a block")
        if (kind is not None and token[0] != kind) or (value is not None and token[1] != value):
            self.fail(f"expected {value or kind}, found {token[1]!r}")
        self.index += 1
        return token[1]

    def word(self, value=None):
        return self.take("word", value)

    def mark(self, value):
        return self.take("mark", value)

    def string(self):
        return self.take("string")

    def at(self, kind, value=None):
        token = self.peek()
        return token[0] == kind and (value is None or token[1] == value)

    def data(self):
        parts = []
        while not self.at("mark", ";"):
            parts.append(self.word())
        self.mark(";")
        return "".join(parts)


def nanoseconds(text, tokens):
    match = re.fullmatch(r"\s*([0-9.]+)\s*(ps|ns|us|ms)\s*", text)
    if not match:
        tokens.fail(f"time expression {text!r} is not a number with a unit")
    return float(match.group(1)) * {"ps": 1e-3, "ns": 1.0, "us": 1e3, "ms": 1e6}[match.group(2)]


# BLOCKS
class Stil:
    def __init__(self):
        self.title = None
        self.sources = []
        self.signals = {}
        self.scan_attributes = {}
        self.groups = {}
        self.chains = []
        self.tables = {}
        self.bursts = {}
        self.exec_burst = None
        self.procedures = {}
        self.macros = {}
        self.pattern_name = None
        self.pattern_body = None


def read_header(tokens, stil):
    tokens.mark("{")
    while not tokens.at("mark", "}"):
        keyword = tokens.word()
        if keyword == "Title":
            stil.title = tokens.string()
        elif keyword == "Source":
            stil.sources.append(tokens.string())
        else:
            tokens.fail(f"unknown Header statement {keyword}")
        tokens.mark(";")
    tokens.mark("}")


def read_signals(tokens, stil):
    tokens.mark("{")
    while not tokens.at("mark", "}"):
        name = tokens.string()
        direction = tokens.word()
        if direction not in ("In", "Out", "InOut"):
            tokens.fail(f"unknown direction {direction} of {name}")
        if name in stil.signals:
            tokens.fail(f"signal {name} is defined twice")
        stil.signals[name] = direction
        if tokens.at("mark", "{"):
            tokens.mark("{")
            attribute = tokens.word()
            if attribute not in ("ScanIn", "ScanOut"):
                tokens.fail(f"unknown signal attribute {attribute}")
            tokens.mark(";")
            tokens.mark("}")
            stil.scan_attributes[name] = attribute
        else:
            tokens.mark(";")
    tokens.mark("}")


def signal_list(text, tokens, stil):
    names = []
    for part in text.split("+"):
        match = re.fullmatch(r'\s*"([^"]+)"\s*', part)
        if not match:
            tokens.fail(f"signal expression part {part.strip()!r} is not a quoted signal name")
        if match.group(1) not in stil.signals:
            tokens.fail(f"signal {match.group(1)} is not defined in Signals")
        names.append(match.group(1))
    if len(set(names)) != len(names):
        tokens.fail("a signal appears twice in one group")
    return names


def read_groups(tokens, stil):
    tokens.mark("{")
    while not tokens.at("mark", "}"):
        name = tokens.string()
        tokens.mark("=")
        if name in stil.signals or name in stil.groups:
            tokens.fail(f"group {name} is defined twice or names a signal")
        stil.groups[name] = signal_list(tokens.take("expression"), tokens, stil)
        tokens.mark(";")
    tokens.mark("}")


def read_scan_structures(tokens, stil):
    tokens.mark("{")
    while not tokens.at("mark", "}"):
        tokens.word("ScanChain")
        chain = {"name": tokens.string(), "cells": [], "segments": []}
        tokens.mark("{")
        while not tokens.at("mark", "}"):
            keyword = tokens.word()
            if keyword in chain:
                tokens.fail(f"{keyword} given twice in chain {chain['name']}")
            if keyword == "ScanLength":
                chain[keyword] = tokens.word()
                if not chain[keyword].isdigit():
                    tokens.fail(f"ScanLength {chain[keyword]} is not a number")
                chain[keyword] = int(chain[keyword])
            elif keyword in ("ScanIn", "ScanOut", "ScanMasterClock"):
                chain[keyword] = tokens.string()
                if chain[keyword] not in stil.signals:
                    tokens.fail(f"{keyword} {chain[keyword]} is not a signal")
            elif keyword == "ScanInversion":
                chain[keyword] = tokens.word()
                if chain[keyword] not in ("0", "1"):
                    tokens.fail(f"ScanInversion {chain[keyword]} is neither 0 nor 1")
            elif keyword == "ScanCells":
                chain[keyword] = True
                inverting = 0
                while not tokens.at("mark", ";"):
                    if tokens.at("mark", "!"):
                        tokens.mark("!")
                        inverting ^= 1
                    else:
                        chain["cells"].append(tokens.string())
                        chain["segments"].append(inverting)
                        inverting = 0
                chain["segments"].append(inverting)
            else:
                tokens.fail(f"unknown ScanChain statement {keyword}")
            tokens.mark(";")
        tokens.mark("}")
        for keyword in ("ScanLength", "ScanCells", "ScanIn", "ScanOut", "ScanMasterClock"):
            if keyword not in chain:
                tokens.fail(f"chain {chain['name']} has no {keyword}")
        if chain["ScanLength"] != len(chain["cells"]):
            tokens.fail(f"chain {chain['name']} has ScanLength {chain['ScanLength']} and {len(chain['cells'])} cells")
        stil.chains.append(chain)
    tokens.mark("}")


def read_timing(tokens, stil):
    tokens.mark("{")
    while not tokens.at("mark", "}"):
        tokens.word("WaveformTable")
        name = tokens.string()
        table = {"period": None, "waveforms": {}}
        tokens.mark("{")
        tokens.word("Period")
        table["period"] = nanoseconds(tokens.take("expression"), tokens)
        tokens.mark(";")
        tokens.word("Waveforms")
        tokens.mark("{")
        while not tokens.at("mark", "}"):
            target = tokens.string()
            members = stil.groups.get(target, [target] if target in stil.signals else None)
            if members is None:
                tokens.fail(f"waveform for unknown signal or group {target}")
            tokens.mark("{")
            while not tokens.at("mark", "}"):
                characters = tokens.word()
                events = [[] for _ in characters]
                tokens.mark("{")
                while not tokens.at("mark", "}"):
                    at = nanoseconds(tokens.take("expression"), tokens)
                    kinds = [tokens.word()]
                    while tokens.at("mark", "/"):
                        tokens.mark("/")
                        kinds.append(tokens.word())
                    tokens.mark(";")
                    if len(kinds) == 1:
                        kinds = kinds * len(characters)
                    if len(kinds) != len(characters):
                        tokens.fail(f"{len(kinds)} events for the {len(characters)} characters {characters}")
                    for position, kind in enumerate(kinds):
                        if kind not in ("D", "U", "L", "H", "X"):
                            tokens.fail(f"unknown event {kind}")
                        events[position].append((at, kind))
                tokens.mark("}")
                for signal in members:
                    for character, timeline in zip(characters, events):
                        if character in table["waveforms"].setdefault(signal, {}):
                            tokens.fail(f"character {character} of {signal} is defined twice")
                        table["waveforms"][signal][character] = timeline
            tokens.mark("}")
        tokens.mark("}")
        tokens.mark("}")
        stil.tables[name] = table
    tokens.mark("}")


def read_body(tokens, stil, in_shift=False):
    statements = []
    tokens.mark("{")
    while not tokens.at("mark", "}"):
        label = None
        if tokens.at("string") and tokens.peek(1)[:2] == ("mark", ":"):
            label = tokens.string()
            tokens.mark(":")
        keyword = tokens.word()
        if keyword == "W":
            statements.append(("W", label, tokens.string()))
            tokens.mark(";")
        elif keyword in ("V", "C"):
            statements.append((keyword, label, read_assignments(tokens, stil)))
        elif keyword == "Shift" and not in_shift:
            body = read_body(tokens, stil, True)
            if len(body) != 1 or body[0][0] != "V":
                tokens.fail("a Shift block must hold exactly one V statement")
            statements.append(("Shift", label, body[0][2]))
        elif keyword in ("Call", "Macro"):
            name = tokens.string()
            if tokens.at("mark", ";"):
                tokens.mark(";")
                statements.append((keyword, label, name, []))
            else:
                statements.append((keyword, label, name, read_assignments(tokens, stil)))
        else:
            tokens.fail(f"unknown statement {keyword}")
    tokens.mark("}")
    return statements


def read_assignments(tokens, stil):
    assignments = []
    tokens.mark("{")
    while not tokens.at("mark", "}"):
        target = tokens.string()
        members = stil.groups.get(target, [target] if target in stil.signals else None)
        if members is None:
            tokens.fail(f"assignment to unknown signal or group {target}")
        tokens.mark("=")
        assignments.append((members, tokens.data()))
    tokens.mark("}")
    return assignments


def read_definitions(tokens, stil, into):
    tokens.mark("{")
    while not tokens.at("mark", "}"):
        name = tokens.string()
        if name in into:
            tokens.fail(f"{name} is defined twice")
        into[name] = read_body(tokens, stil)
    tokens.mark("}")


def read_stil(path):
    tokens = Tokens(path)
    stil = Stil()
    tokens.word("STIL")
    if tokens.word() != "1.0":
        tokens.fail("only STIL 1.0 is read")
    tokens.mark(";")
    order = ["Header", "Signals", "SignalGroups", "ScanStructures", "Timing", "PatternBurst", "PatternExec",
             "Procedures", "MacroDefs", "Pattern"]
    seen = []
    while not tokens.at("end"):
        keyword = tokens.word()
        if keyword not in order or keyword in seen or any(order.index(block) > order.index(keyword) for block in seen):
            tokens.fail(f"block {keyword} is unknown, repeated or out of order")
        seen.append(keyword)
        if keyword == "Header":
            read_header(tokens, stil)
        elif keyword == "Signals":
            read_signals(tokens, stil)
        elif keyword == "SignalGroups":
            read_groups(tokens, stil)
        elif keyword == "ScanStructures":
            read_scan_structures(tokens, stil)
        elif keyword == "Timing":
            read_timing(tokens, stil)
        elif keyword == "PatternBurst":
            name = tokens.string()
            tokens.mark("{")
            tokens.word("PatList")
            tokens.mark("{")
            stil.bursts[name] = []
            while not tokens.at("mark", "}"):
                stil.bursts[name].append(tokens.string())
                tokens.mark(";")
            tokens.mark("}")
            tokens.mark("}")
        elif keyword == "PatternExec":
            tokens.mark("{")
            tokens.word("PatternBurst")
            stil.exec_burst = tokens.string()
            tokens.mark(";")
            tokens.mark("}")
        elif keyword == "Procedures":
            read_definitions(tokens, stil, stil.procedures)
        elif keyword == "MacroDefs":
            read_definitions(tokens, stil, stil.macros)
        elif keyword == "Pattern":
            stil.pattern_name = tokens.string()
            stil.pattern_body = read_body(tokens, stil)
    missing = [block for block in order if block not in seen]
    if missing:
        tokens.fail(f"no {', '.join(missing)} block")
    if stil.bursts.get(stil.exec_burst) != [stil.pattern_name]:
        tokens.fail("PatternExec does not run the one Pattern block through its burst")
    return stil


# EXECUTION
class Run:
    def __init__(self, stil, path):
        self.stil = stil
        self.path = path
        self.state = {}
        self.table = None
        self.meaning = {}
        self.trace = None
        self.vectors = 0

    def fail(self, message):
        raise StilError(f"{self.path}: {message}")

    def use_table(self, name):
        table = self.stil.tables.get(name)
        if table is None:
            self.fail(f"unknown WaveformTable {name}")
        if table["period"] != PERIOD_NS:
            self.fail(f"WaveformTable {name} has a period of {table['period']} ns, not {PERIOD_NS:g} ns")
        self.table = name
        if name not in self.meaning:
            self.meaning[name] = {signal: {character: self.classify(signal, character, events)
                                           for character, events in characters.items()}
                                  for signal, characters in table["waveforms"].items()}

    def classify(self, signal, character, events):
        direction = self.stil.signals[signal]
        if direction == "In":
            if events == [(0.0, "D")]:
                return "0"
            if events == [(0.0, "U")]:
                return "1"
            if signal in CLOCKS and events == [(0.0, "D"), (RISE_NS, "D"), (FALL_NS, "D")]:
                return "0"
            if signal in CLOCKS and events == [(0.0, "D"), (RISE_NS, "U"), (FALL_NS, "D")]:
                return "P"
        elif direction == "Out":
            if events in ([(0.0, "X")], [(0.0, "X"), (STROBE_NS, "X")]):
                return "X"
            if events == [(0.0, "X"), (STROBE_NS, "L")]:
                return "0"
            if events == [(0.0, "X"), (STROBE_NS, "H")]:
                return "1"
        self.fail(f"waveform {character} of {signal} ({events}) is not one of the test procedure's")

    def value(self, signal, character):
        meaning = self.meaning[self.table].get(signal, {}).get(character)
        if meaning is None:
            self.fail(f"no waveform {character!r} for {signal} in {self.table}")
        return meaning

    def apply(self, assignments, parameters, count=1):
        for members, data in assignments:
            if len(data) != len(members):
                self.fail(f"{len(data)} characters for the {len(members)} signals of {members[0]}...")
            for signal, character in zip(members, data):
                if character == "#":
                    queue = parameters.get(signal)
                    if queue is None or queue[1] + count > len(queue[0]):
                        self.fail(f"no data left for {signal}")
                    text = queue[0][queue[1]:queue[1] + count]
                    queue[1] += count
                    self.state[signal] = text
                else:
                    self.state[signal] = character

    def emit(self, count):
        if self.table is None:
            self.fail("a vector before any W statement")
        self.vectors += count
        if self.trace is None:
            return
        for signal in self.stil.signals:
            current = self.state.get(signal)
            if current is None:
                self.fail(f"{signal} has no value in a vector")
            if len(current) == count and count > 1:
                characters = "".join(set(current))
                text = "".join(self.value(signal, character) for character in characters)
                meaning = current.translate(str.maketrans(characters, text))
            elif len(current) == 1:
                meaning = self.value(signal, current) * count
            else:
                self.fail(f"{signal} holds shift data of another length")
            self.trace[signal].append(meaning)
        for signal, current in list(self.state.items()):
            self.state[signal] = current[-1]

    def run_body(self, body, parameters):
        for statement in body:
            keyword = statement[0]
            if keyword == "W":
                self.use_table(statement[2])
            elif keyword in ("V", "C"):
                self.apply(statement[2], parameters)
                if keyword == "V":
                    self.emit(1)
            elif keyword == "Shift":
                # The one V of a Shift repeats once per data character, so it is applied as a block of vectors
                lengths = {len(parameters[signal][0]) - parameters[signal][1]
                           for members, data in statement[2] for signal, character in zip(members, data)
                           if character == "#" and signal in parameters}
                if len(lengths) != 1 or 0 in lengths:
                    self.fail("the data of a Shift differ in length or are missing")
                count = lengths.pop()
                self.apply(statement[2], parameters, count)
                self.emit(count)
            else:
                self.fail(f"{keyword} inside a procedure or macro")

    def call(self, keyword, name, assignments):
        body = (self.stil.procedures if keyword == "Call" else self.stil.macros).get(name)
        if body is None:
            self.fail(f"{keyword} of unknown {name}")
        parameters = {}
        for members, data in assignments:
            if len(data) % len(members):
                self.fail(f"{keyword} {name}: {len(data)} characters do not divide among {len(members)} signals")
            for position, signal in enumerate(members):
                if signal in parameters:
                    self.fail(f"{keyword} {name}: {signal} is given twice")
                parameters[signal] = [data[position::len(members)], 0]
        saved = self.table
        self.trace = {signal: [] for signal in self.stil.signals}
        self.run_body(body, parameters)
        self.table = saved
        unused = [signal for signal, queue in parameters.items() if queue[1] != len(queue[0])]
        if unused:
            self.fail(f"{keyword} {name}: data for {unused[0]} are not all used")
        trace = {signal: "".join(parts) for signal, parts in self.trace.items()}
        self.trace = None
        return trace


# TEST PROCEDURE
def chain_flips(segments):
    into, out = [], []
    parity = 0
    for segment in segments[:-1]:
        parity ^= segment
        into.append(parity)
    parity = 0
    for segment in reversed(segments[1:]):
        parity ^= segment
        out.append(parity)
    return into, out[::-1]


def read_patterns(stil, path):
    run = Run(stil, path)
    chains = []
    for chain in stil.chains:
        into, out = chain_flips(chain["segments"])
        chains.append(dict(chain, into=into, out=out))
    inputs = [signal for signal, direction in stil.signals.items() if direction == "In" and signal not in CLOCKS]
    outputs = [signal for signal, direction in stil.signals.items() if direction == "Out"]
    patterns = []
    loaded = None
    finished = False
    setup = 0

    def held(trace, values, where):
        for signal, value in values.items():
            if set(trace[signal]) != {value}:
                run.fail(f"{where}: {signal} is not held at {value}")

    for statement in stil.pattern_body:
        keyword, label = statement[0], statement[1]
        if keyword == "W":
            run.use_table(statement[2])
            continue
        if keyword != "Call" and keyword != "Macro":
            run.fail(f"{keyword} at the top of the Pattern block")
        if finished:
            run.fail("statements after the last unload")
        name = statement[2]
        where = f"{keyword} {name}" + (f" ({label})" if label else "")
        try:
            trace = run.call(keyword, name, statement[3])
        except StilError as error:
            raise StilError(f"{error} in {where}") from None
        length = len(trace[outputs[0]])
        held(trace, HELD, where)
        if keyword == "Macro":
            if patterns or loaded:
                run.fail(f"{where} after the first load")
            if any(set(trace[clock]) - {"0"} for clock in CLOCKS) or any(set(trace[signal]) - {"X"} for signal in outputs):
                run.fail(f"{where} pulses a clock or compares an output")
            setup += length
            continue

        if name == LOAD_UNLOAD:
            # LOAD AND UNLOAD
            held(trace, SHIFT_HELD, where)
            if any(trace[clock][0] != "0" or set(trace[clock][1:]) != {"P"} for clock in CLOCKS):
                run.fail(f"{where}: the clocks do not rest in the first vector and pulse in every other")
            for signal in inputs:
                value = HELD.get(signal, SHIFT_HELD.get(signal, "0"))
                if signal not in stil.scan_attributes and set(trace[signal]) != {value}:
                    run.fail(f"{where}: {signal} is not held at {value} during the shift")
            for signal in outputs:
                if signal not in stil.scan_attributes and set(trace[signal]) != {"X"}:
                    run.fail(f"{where}: {signal} is compared during the shift")
            shift = length - 1
            loads, unloads = [], []
            for chain in chains:
                cells = len(chain["cells"])
                if shift < cells:
                    run.fail(f"{where}: {shift} shift vectors for the {cells} cells of chain {chain['name']}")
                stream, seen = trace[chain["ScanIn"]][1:], trace[chain["ScanOut"]]
                if seen[0] != "X" or set(stream[:shift - cells]) - {"0"} or set(seen[1 + cells:]) - {"X"}:
                    run.fail(f"{where}: chain {chain['name']} is not padded with 0 at scan_in and X at scan_out")
                load = [stream[shift - 1 - position] for position in range(cells)]
                loads.append("".join(str(int(value) ^ flip) for value, flip in zip(load, chain["into"])))
                unload = ["X"] * cells
                for step in range(cells):
                    position = cells - 1 - step
                    value = seen[1 + step]
                    unload[position] = value if value == "X" else str(int(value) ^ chain["out"][position])
                unloads.append("".join(unload))
            if loaded is None:
                if any(set(unload) - {"X"} for unload in unloads):
                    run.fail(f"{where}: the first load compares scan_out")
            else:
                loaded["unload"] = unloads
                if loaded["kind"] is None:
                    loaded["kind"], loaded["capture_clock"] = "chain", None
            match = re.fullmatch(r"pattern (\d+)", label or "")
            if match:
                loaded = {"index": int(match.group(1)), "kind": None, "capture_clock": None, "pulses": None,
                          "load": loads, "inputs": None, "outputs": None, "unload": None, "shift": shift}
                patterns.append(loaded)
            else:
                finished = True
                loaded = None
            continue

        # CAPTURE
        if loaded is None or loaded["kind"] is not None:
            run.fail(f"{where} does not follow a load")
        pulsed = [clock for clock in CLOCKS if "P" in trace[clock]]
        if len(pulsed) != 1 or trace[pulsed[0]] != "0" + "P" * (length - 1) or any(
                set(trace[clock]) != {"0"} for clock in CLOCKS if clock != pulsed[0]):
            run.fail(f"{where}: a capture is a rest vector and then vectors that each pulse the same one clock")
        clock, pulses = pulsed[0], length - 1
        if pulses not in PULSES[clock]:
            run.fail(f"{where}: {pulses} pulses of {clock}, the test procedure allows "
                     f"{' or '.join(map(str, PULSES[clock]))}")
        if any(len(set(trace[signal])) != 1 for signal in inputs):
            run.fail(f"{where}: an input changes between the capture's vectors")
        if any(trace[signal][0] != "X" or set(trace[signal][2:]) - {"X"} for signal in outputs):
            run.fail(f"{where}: outputs are compared in another vector than the first capture vector")
        if set(trace["scan_en"]) != {"0"}:
            run.fail(f"{where}: scan_en is not low")
        loaded["kind"] = "capture"
        loaded["capture_clock"] = clock
        loaded["pulses"] = pulses
        loaded["inputs"] = {signal: trace[signal][1] for signal in inputs}
        loaded["outputs"] = {signal: trace[signal][1] for signal in outputs}
    if not finished:
        run.fail("the Pattern block does not end with an unload")
    return chains, patterns, run.vectors, setup


# CHECK
def coverage_figures(path):
    figures, times = {}, []
    labels = (("chain", r"chain test patterns"), ("capture", r"capture patterns"), ("total", r"patterns|pattern count"),
              ("loads", r"load_unload operations"), ("core_clk", r"on core_clk"), ("fabric_clk", r"on fabric_clk"))
    with open(path) as handle:
        for line in handle:
            lowered = line.lower()
            for name, label in labels:
                match = re.match(rf"\s*(?:{label})\W+(\d[\d,]*)\b", lowered)
                if match:
                    if name in figures:
                        raise StilError(f"{path}: two lines give the {name} count")
                    figures[name] = int(match.group(1).replace(",", ""))
                    break
            if "test time" in lowered:
                for value, unit in re.findall(r"(\d[\d,]*(?:\.\d+)?)\s*(ms|us|ns|s)\b", lowered):
                    scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0}[unit]
                    decimals = len(value.partition(".")[2])
                    times.append((float(value.replace(",", "")) * scale, 0.5 * 10 ** -decimals * scale))
    if "total" not in figures and "chain" in figures and "capture" in figures:
        figures["total"] = figures["chain"] + figures["capture"]
    return figures, times


def pulses_of(pattern):
    return pattern.get("pulses", None if pattern["kind"] == "chain" else 1)


def pulse_count(pulses):
    return f"{pulses} pulse" + ("" if pulses == 1 else "s")


def compare_chain(name, got, traced):
    into, out = traced.inverted_in(), traced.inverted_out()
    fields = [("scan_in", got["scan_in"], traced.scan_in), ("scan_out", got["scan_out"], traced.scan_out),
              ("clock", got["clock"], traced.clock), ("length", got["length"], len(traced.cells))]
    failures = [f"FAIL {name} chain {traced.index}: {field} {mine} differs from the netlist's {theirs}"
                for field, mine, theirs in fields if mine != theirs]
    for field, mine, theirs in (("cells", got["cells"], traced.cells), ("inversions from scan_in", got["into"], into),
                                ("inversions to scan_out", got["out"], out)):
        if mine != theirs:
            position = next((position for position, (a, b) in enumerate(zip(mine, theirs)) if a != b),
                            min(len(mine), len(theirs)))
            failures.append(f"FAIL {name} chain {traced.index}: {field} differ from the netlist's from position {position}"
                            + (f" ({mine[position]} against {theirs[position]})"
                               if position < min(len(mine), len(theirs)) else ""))
    return failures


def check(arguments):
    failures = []
    start = time.time()
    stil = read_stil(arguments.stil)
    chains, patterns, vectors, setup = read_patterns(stil, arguments.stil)
    read_time = time.time() - start
    print(f"stil_read: {arguments.stil} parsed, {len(chains)} chains, {len(patterns)} patterns, "
          f"{vectors} vectors, in {read_time:.1f} s")

    # NETLIST AND ITS CHAINS
    digest = scan_chains.file_sha256(arguments.netlist)
    if not any(digest in source for source in stil.sources):
        failures.append(f"FAIL the STIL names no netlist with the SHA-256 {digest} of {arguments.netlist}")
    netlist, traced = scan_chains.chains_of(arguments.netlist, arguments.liberty)
    by_port = {chain["ScanIn"]: chain for chain in chains}
    if sorted(by_port) != sorted(chain.scan_in for chain in traced) or len(by_port) != len(chains):
        failures.append(f"FAIL the STIL's chains start at {sorted(by_port)}, the netlist's at "
                        f"{sorted(chain.scan_in for chain in traced)}")
    for chain in traced:
        got = by_port.get(chain.scan_in)
        if got is None:
            continue
        if got.get("ScanInversion") != str(sum(chain.segments) % 2):
            failures.append(f"FAIL STIL chain {chain.index}: ScanInversion {got.get('ScanInversion')} is not the "
                            f"netlist's {sum(chain.segments) % 2}")
        failures += compare_chain("STIL", {"scan_in": got["ScanIn"], "scan_out": got["ScanOut"],
                                           "clock": got["ScanMasterClock"], "length": got["ScanLength"],
                                           "cells": got["cells"], "into": got["into"], "out": got["out"]}, chain)
    if arguments.chains:
        described = scan_chains.read_description(arguments.chains)
        for chain in traced:
            got = described.get(chain.index)
            if got is None:
                failures.append(f"FAIL the chain description has no chain {chain.index}")
                continue
            failures += compare_chain("description", {"scan_in": got["scan_in"], "scan_out": got["scan_out"],
                                                      "clock": got["clock"], "length": got["length"],
                                                      "cells": got["cells"], "into": got["from"], "out": got["to"]}, chain)
        if set(described) != {chain.index for chain in traced}:
            failures.append("FAIL the chain description lists other chains than the netlist")
    if not failures:
        print(f"stil_read: chains of the STIL{' and the description' if arguments.chains else ''} equal the "
              f"netlist's: " + ", ".join(f"{chain.scan_in} {chain.clock} {len(chain.cells)}" for chain in traced))

    # COVERAGE REPORT
    # The report's test time covers the load_unload and capture vectors only. The STIL runs the one vector
    # of test_setup ahead of them, so its vector count must be the test time over 40 ns plus one.
    # A load is one settle vector and one shift vector per cell of the netlist's longest chain
    reported = len(failures)
    vectors_per_load = 1 + max(len(chain.cells) for chain in traced)
    captures = [pattern for pattern in patterns if pattern["kind"] == "capture"]
    loads = len(patterns) + 1
    shifts = {pattern["shift"] for pattern in patterns}
    if shifts != {vectors_per_load - 1}:
        failures.append(f"FAIL the loads take {sorted(shifts)} shift vectors, not {vectors_per_load - 1}")
    if setup != SETUP_VECTORS:
        failures.append(f"FAIL test_setup takes {setup} vectors, not {SETUP_VECTORS}")
    test_vectors = vectors - SETUP_VECTORS
    counted = loads * vectors_per_load + sum(1 + pattern["pulses"] for pattern in captures)
    if test_vectors != counted:
        failures.append(f"FAIL the STIL runs {vectors} vectors, and its {loads} loads and {len(captures)} captures "
                        f"with test_setup take {counted + SETUP_VECTORS}")
    expected_ns = test_vectors * PERIOD_NS
    figures, times = coverage_figures(arguments.coverage)
    stil_figures = {"total": len(patterns), "chain": len(patterns) - len(captures), "capture": len(captures),
                    "loads": loads}
    stil_figures.update({clock: sum(pattern["capture_clock"] == clock for pattern in patterns) for clock in CLOCKS})
    if "total" not in figures:
        failures.append(f"FAIL {arguments.coverage} gives no pattern count")
    for name, value in stil_figures.items():
        if name in figures and figures[name] != value:
            failures.append(f"FAIL {arguments.coverage} counts {figures[name]} {FIGURE_NAMES[name]}, the STIL holds {value}")
    if not times:
        failures.append(f"FAIL {arguments.coverage} gives no test time")
    elif not any(abs(value - expected_ns) <= tolerance * 1.000001 for value, tolerance in times):
        failures.append(f"FAIL {arguments.coverage} gives a test time of {times[0][0] / 1e6:.6g} ms, and the STIL's "
                        f"{vectors} vectors less {SETUP_VECTORS} of test_setup take {expected_ns / 1e6:.6f} ms")
    if not failures[reported:]:
        counts = {count: sum(pattern["pulses"] == count for pattern in captures) for count in PULSES["core_clk"]}
        spread = ", ".join(f"{number} with {pulse_count(count)}" for count, number in counts.items() if number)
        print(f"stil_read: {len(patterns)} patterns ({len(captures)} capture, {spread}) as the coverage report counts")
        print(f"stil_read: {vectors} vectors in the STIL, {SETUP_VECTORS} of test_setup and {test_vectors} in the "
              f"report's test time of {expected_ns / 1e6:.3f} ms at 25 MHz")

    # PATTERNS
    with open(arguments.patterns) as handle:
        reference = json.load(handle)
    if reference.get("netlist_sha256") != digest:
        failures.append(f"FAIL {arguments.patterns} was made from another netlist than {arguments.netlist}")
    for chain in traced:
        given = next((item for item in reference["chains"] if item.get("scan_in") == chain.scan_in), None)
        if given is None:
            failures.append(f"FAIL {arguments.patterns} has no chain at {chain.scan_in}")
            continue
        failures += compare_chain("patterns", {"scan_in": given["scan_in"], "scan_out": given["scan_out"],
                                               "clock": given["clock"], "length": len(given["cells"]),
                                               "cells": given["cells"], "into": chain.inverted_in(),
                                               "out": given["inverted"]}, chain)
    if arguments.faults:
        with open(arguments.faults) as handle:
            first = handle.readline()
        if not first.startswith("#") or digest not in first:
            failures.append(f"FAIL the first line of {arguments.faults} does not name the netlist's SHA-256")
    order = {chain["ScanIn"]: position for position, chain in enumerate(chains)}
    wrong = []
    given = reference["patterns"]
    if len(given) != len(patterns):
        failures.append(f"FAIL the STIL holds {len(patterns)} patterns and {arguments.patterns} {len(given)}")
    given_pulses = [pulses_of(pattern) for pattern in given if pattern["kind"] == "capture"]
    if any(type(pulses) is not int for pulses in given_pulses):
        failures.append(f"FAIL {arguments.patterns} has a capture pattern without a whole number of pulses")
    else:
        given_vectors = (len(given) + 1) * vectors_per_load + len(given_pulses) + sum(given_pulses)
        if given_vectors != test_vectors:
            failures.append(f"FAIL the patterns of {arguments.patterns} take {given_vectors} vectors, the STIL "
                            f"{test_vectors} besides test_setup")
    for mine, theirs in zip(patterns, given):
        where = f"pattern {theirs['index']}"
        if mine["index"] != theirs["index"]:
            wrong.append(f"{where}: the STIL has pattern {mine['index']} in its place")
            continue
        if (mine["kind"], mine["capture_clock"]) != (theirs["kind"], theirs["capture_clock"]):
            wrong.append(f"{where}: {mine['kind']} on {mine['capture_clock']}, not {theirs['kind']} on "
                         f"{theirs['capture_clock']}")
        elif mine["pulses"] != pulses_of(theirs):
            wrong.append(f"{where}: the STIL captures with {pulse_count(mine['pulses'])}, the patterns with "
                         f"{pulse_count(pulses_of(theirs))}")
        for chain, load, unload in zip(reference["chains"], theirs["load"], theirs["unload"]):
            position = order.get(chain["scan_in"])
            if position is None:
                wrong.append(f"{where}: the STIL has no chain at {chain['scan_in']}")
                continue
            for field, data, text in (("load", mine["load"][position], load), ("unload", mine["unload"][position], unload)):
                if data != text:
                    bit = next((bit for bit, (a, b) in enumerate(zip(data, text)) if a != b), min(len(data), len(text)))
                    wrong.append(f"{where}: {field} of chain {chain['index']} differs at position {bit}")
        if theirs["kind"] == "capture" and mine["kind"] == "capture":
            for field, names in (("inputs", reference["inputs"]), ("outputs", reference["outputs"])):
                text = "".join(mine[field].get(name, "?") for name in names)
                if text != theirs[field]:
                    bit = next(bit for bit, (a, b) in enumerate(zip(text, theirs[field])) if a != b)
                    wrong.append(f"{where}: {field} differ at {names[bit]} (STIL {text[bit]}, patterns {theirs[field][bit]})")
    for line in wrong[:20]:
        failures.append(f"FAIL {line}")
    if len(wrong) > 20:
        failures.append(f"FAIL {len(wrong) - 20} more differences")
    if not wrong and len(given) == len(patterns):
        print(f"stil_read: every load, capture clock and pulse count, input, expected output and unload of the "
              f"{len(patterns)} patterns equals {arguments.patterns}")

    for line in failures:
        print(line)
    print(f"stil_read: {'FAIL' if failures else 'PASS'} in {time.time() - start:.1f} s")
    return not failures


def main():
    parser = argparse.ArgumentParser(description="reads a STIL file back and compares it with its sources")
    parser.add_argument("stil")
    parser.add_argument("--patterns", required=True, help="patterns.json the STIL was written from")
    parser.add_argument("--netlist", required=True, help="netlist to trace the chains in")
    parser.add_argument("--coverage", required=True, help="coverage report with the pattern count")
    parser.add_argument("--chains", help="scan chain description to compare with the netlist too")
    parser.add_argument("--faults", help="fault list whose first line names the netlist")
    parser.add_argument("--liberty", help="Liberty with the cells' functions (the kit's slow corner by default)")
    arguments = parser.parse_args()
    try:
        passed = check(arguments)
    except (StilError, scan_chains.TraceError, OSError, ValueError) as error:
        print(f"FAIL stil_read: {error}")
        passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
