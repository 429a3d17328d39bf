import argparse
import json
import os
import sys
import time

import scan_chains

FORMAT = "marsabit-shb patterns 1"
CLOCKS = ("core_clk", "fabric_clk")
PULSES = {"core_clk": (1, 2, 3, 4), "fabric_clk": (1,)}
TABLE = "test_40ns"
PERIOD_NS, STROBE_NS, RISE_NS, FALL_NS = 40, 15, 20, 30
HELD = {"test_mode": "1", "fabric_rst_n": "1"}
LINE = 128


class PatternError(Exception):
    pass


def quoted(name):
    return '"' + name + '"'


def wrapped(data, indent):
    if len(data) <= LINE:
        return data
    return ("\n" + indent).join(data[start:start + LINE] for start in range(0, len(data), LINE))


# PATTERNS
def check_source(patterns, path, netlist_path):
    if patterns.get("format") != FORMAT:
        raise PatternError(f"{path} is not in the format {FORMAT!r}")
    digest = scan_chains.file_sha256(netlist_path)
    if patterns.get("netlist_sha256") != digest:
        raise PatternError(f"{path} was made from a netlist with SHA-256 {patterns.get('netlist_sha256')}, "
                           f"and {netlist_path} has {digest}")


def check_chains(patterns, chains):
    given = patterns["chains"]
    if [chain["index"] for chain in given] != [chain.index for chain in chains]:
        raise PatternError("the chains of the patterns are not those of the netlist")
    for chain, traced in zip(given, chains):
        fields = {
            "scan_in": traced.scan_in,
            "scan_out": traced.scan_out,
            "clock": traced.clock,
            "cells": traced.cells,
            "inverted": traced.inverted_out(),
        }
        for field, value in fields.items():
            if chain.get(field) != value:
                raise PatternError(f"chain {traced.index}: the field {field} in the patterns is not the netlist's")


def pulses_of(pattern):
    return pattern.get("pulses", None if pattern["kind"] == "chain" else 1)


def capture_name(clock, pulses):
    return f"capture_{clock}_{pulses}"


def check_pattern(pattern, patterns, chains, number):
    inputs, outputs = patterns["inputs"], patterns["outputs"]
    where = f"pattern {pattern.get('index')} (entry {number})"
    if len(pattern["load"]) != len(chains) or len(pattern["unload"]) != len(chains):
        raise PatternError(f"{where}: load or unload does not give every chain")
    for chain, load, unload in zip(chains, pattern["load"], pattern["unload"]):
        if len(load) != len(chain.cells) or set(load) - set("01"):
            raise PatternError(f"{where}: load of chain {chain.index} is not {len(chain.cells)} values of 0 and 1")
        if len(unload) != len(chain.cells) or set(unload) - set("01X"):
            raise PatternError(f"{where}: unload of chain {chain.index} is not {len(chain.cells)} values of 0, 1 and X")
    if pattern["kind"] == "chain":
        if number != 0 or pattern["capture_clock"] is not None or pattern["inputs"] is not None \
                or pattern["outputs"] is not None or pulses_of(pattern) is not None:
            raise PatternError(f"{where}: the chain test must come first, with no capture")
        for chain, load, unload in zip(chains, pattern["load"], pattern["unload"]):
            if any(load[position] != load[position + 4] or load[position] == load[position + 2]
                   for position in range(len(load) - 4)):
                raise PatternError(f"{where}: the load of chain {chain.index} is not the sequence 0011")
            if any(value not in ("X", expected) for value, expected in zip(unload, load)):
                raise PatternError(f"{where}: the unload of chain {chain.index} is not its load")
        return
    if pattern["kind"] != "capture" or pattern["capture_clock"] not in CLOCKS:
        raise PatternError(f"{where}: unknown kind {pattern['kind']!r} or capture clock {pattern['capture_clock']!r}")
    pulses = pulses_of(pattern)
    if type(pulses) is not int or pulses not in PULSES[pattern["capture_clock"]]:
        raise PatternError(f"{where}: {pulses!r} pulses of {pattern['capture_clock']}, not one of "
                           f"{', '.join(map(str, PULSES[pattern['capture_clock']]))}")
    if len(pattern["inputs"]) != len(inputs) or set(pattern["inputs"]) - set("01"):
        raise PatternError(f"{where}: inputs are not {len(inputs)} values of 0 and 1")
    if len(pattern["outputs"]) != len(outputs) or set(pattern["outputs"]) - set("01X"):
        raise PatternError(f"{where}: outputs are not {len(outputs)} values of 0, 1 and X")
    values = dict(zip(inputs, pattern["inputs"]))
    for name, value in list(HELD.items()) + [("scan_en", "0")]:
        if values[name] != value:
            raise PatternError(f"{where}: capture with {name} = {values[name]}")


def check_ports(patterns, netlist):
    inputs = [bit for bit in scan_chains.port_bits(netlist, "input") if bit not in CLOCKS]
    outputs = scan_chains.port_bits(netlist, "output")
    if sorted(patterns["inputs"]) != sorted(inputs) or len(set(patterns["inputs"])) != len(inputs):
        raise PatternError("the inputs of the patterns are not the netlist's non-clock inputs")
    if sorted(patterns["outputs"]) != sorted(outputs) or len(set(patterns["outputs"])) != len(outputs):
        raise PatternError("the outputs of the patterns are not the netlist's outputs")
    for clock in CLOCKS:
        if clock not in scan_chains.port_bits(netlist, "input"):
            raise PatternError(f"the netlist has no clock port {clock}")


# SCAN DATA
def load_stream(chain, load, shift):
    flips = chain.inverted_in()
    data = ["0"] * (shift - len(chain.cells))
    for position in reversed(range(len(chain.cells))):
        data.append("1" if (load[position] == "1") ^ flips[position] else "0")
    return "".join(data)


def unload_stream(chain, unload, shift):
    flips = chain.inverted_out()
    data = []
    for position in reversed(range(len(chain.cells))):
        value = unload[position]
        if value == "X":
            data.append("X")
        else:
            data.append("H" if (value == "1") ^ flips[position] else "L")
    return "".join(data) + "X" * (shift - len(chain.cells))


# STIL
def write_stil(handle, patterns, netlist, chains, netlist_path):
    inputs, outputs = patterns["inputs"], patterns["outputs"]
    scan_inputs = [chain.scan_in for chain in chains]
    scan_outputs = [chain.scan_out for chain in chains]
    shift = max(len(chain.cells) for chain in chains)
    write = handle.write

    write("STIL 1.0;\n\n")
    write("Header {\n")
    write(f'   Title "{netlist.module} scan patterns";\n')
    write(f'   Source "{os.path.basename(netlist_path)} SHA-256 {scan_chains.file_sha256(netlist_path)}";\n')
    write("}\n\n")

    # SIGNALS
    write("Signals {\n")
    for port in netlist.ports:
        direction = {"input": "In", "output": "Out", "inout": "InOut"}[netlist.directions[port]]
        for bit in scan_chains.bits_of_port(netlist, port):
            if bit in scan_inputs:
                write(f"   {quoted(bit)} {direction} {{ ScanIn; }}\n")
            elif bit in scan_outputs:
                write(f"   {quoted(bit)} {direction} {{ ScanOut; }}\n")
            else:
                write(f"   {quoted(bit)} {direction};\n")
    write("}\n\n")

    # SIGNAL GROUPS
    groups = {
        "all_inputs": list(CLOCKS) + inputs,
        "all_outputs": outputs,
        "capture_inputs": inputs,
        "clocks": list(CLOCKS),
        "scan_inputs": scan_inputs,
        "scan_outputs": scan_outputs,
    }
    write("SignalGroups {\n")
    for name, members in groups.items():
        lines = [" + ".join(quoted(member) for member in members[start:start + 6]) for start in range(0, len(members), 6)]
        write(f"   {quoted(name)} = '" + " +\n      ".join(lines) + "';\n")
    write("}\n\n")

    # SCAN STRUCTURES
    write("ScanStructures {\n")
    for chain in chains:
        cells = []
        for position, cell in enumerate(chain.cells):
            if chain.segments[position]:
                cells.append("!")
            cells.append(quoted(cell))
        if chain.segments[-1]:
            cells.append("!")
        write(f'   ScanChain "chain{chain.index}" {{\n')
        write(f"      ScanLength {len(chain.cells)};\n")
        write("      ScanCells\n")
        for item in cells:
            write(f"         {item}\n")
        write("      ;\n")
        write(f"      ScanIn {quoted(chain.scan_in)};\n")
        write(f"      ScanOut {quoted(chain.scan_out)};\n")
        write(f"      ScanMasterClock {quoted(chain.clock)};\n")
        write(f"      ScanInversion {sum(chain.segments) % 2};\n")
        write("   }\n")
    write("}\n\n")

    # TIMING
    write("Timing {\n")
    write(f"   WaveformTable {quoted(TABLE)} {{\n")
    write(f"      Period '{PERIOD_NS}ns';\n")
    write("      Waveforms {\n")
    write("         \"capture_inputs\" { 01 { '0ns' D/U; } }\n")
    write(f"         \"clocks\" {{ 0P {{ '0ns' D; '{RISE_NS}ns' D/U; '{FALL_NS}ns' D; }} }}\n")
    write(f"         \"all_outputs\" {{ LHX {{ '0ns' X; '{STROBE_NS}ns' L/H/X; }} }}\n")
    write("      }\n")
    write("   }\n")
    write("}\n\n")

    write('PatternBurst "burst" {\n   PatList { "patterns"; }\n}\n\n')
    write('PatternExec {\n   PatternBurst "burst";\n}\n\n')

    # PROCEDURES
    def held_inputs(scan_en):
        values = {name: "0" for name in inputs}
        values.update(HELD)
        values["core_rst_n"] = "1"
        values["scan_en"] = scan_en
        return "".join(values[name] for name in inputs)

    write("Procedures {\n")
    write('   "load_unload" {\n')
    write(f"      W {quoted(TABLE)};\n")
    write(f'      V {{ "clocks" = 00; "capture_inputs" = {wrapped(held_inputs("1"), "         ")};\n')
    write(f'         "all_outputs" = {wrapped("X" * len(outputs), "         ")}; }}\n')
    write("      Shift {\n")
    write(f'         V {{ "clocks" = PP; "scan_inputs" = {"#" * len(chains)}; "scan_outputs" = {"#" * len(chains)}; }}\n')
    write("      }\n")
    write("   }\n")
    # The capture vectors take their inputs from the settle vector, since a signal keeps its last waveform.
    # Only the first capture vector strobes, so the outputs go back to X for the later pulses.
    for clock, counts in PULSES.items():
        pulse = "".join("P" if name == clock else "0" for name in CLOCKS)
        for count in counts:
            write(f"   {quoted(capture_name(clock, count))} {{\n")
            write(f"      W {quoted(TABLE)};\n")
            write(f'      V {{ "clocks" = 00; "capture_inputs" = {"#" * len(inputs)};\n')
            write(f'         "all_outputs" = {wrapped("X" * len(outputs), "         ")}; }}\n')
            write(f'      V {{ "all_outputs" = {"#" * len(outputs)}; "clocks" = {pulse}; }}\n')
            for _ in range(count - 1):
                write(f'      V {{ "all_outputs" = {wrapped("X" * len(outputs), "         ")}; "clocks" = {pulse}; }}\n')
            write("   }\n")
    write("}\n\n")

    write("MacroDefs {\n")
    write('   "test_setup" {\n')
    write(f"      W {quoted(TABLE)};\n")
    write(f'      V {{ "clocks" = 00; "capture_inputs" = {wrapped(held_inputs("0"), "         ")};\n')
    write(f'         "all_outputs" = {wrapped("X" * len(outputs), "         ")}; }}\n')
    write("   }\n")
    write("}\n\n")

    # PATTERN
    # Every chain's data is written at the full shift length, with chain 0's leading zeros and trailing
    # don't-compares spelled out, so that no reader has to pad a short chain by its own rule.
    def load_unload(label, loads, unloads):
        write(f'   "{label}": Call "load_unload" {{\n')
        for chain, data in zip(chains, loads):
            write(f"      {quoted(chain.scan_in)} = {wrapped(data, '         ')};\n")
        for chain, data in zip(chains, unloads):
            write(f"      {quoted(chain.scan_out)} = {wrapped(data, '         ')};\n")
        write("   }\n")

    write('Pattern "patterns" {\n')
    write(f"   W {quoted(TABLE)};\n")
    write('   "setup": Macro "test_setup";\n')
    unloads = ["X" * shift for _ in chains]
    for pattern in patterns["patterns"]:
        loads = [load_stream(chain, load, shift) for chain, load in zip(chains, pattern["load"])]
        load_unload(f"pattern {pattern['index']}", loads, unloads)
        if pattern["kind"] == "capture":
            expected = "".join({"0": "L", "1": "H", "X": "X"}[value] for value in pattern["outputs"])
            write(f"   Call {quoted(capture_name(pattern['capture_clock'], pulses_of(pattern)))} {{\n")
            write(f'      "capture_inputs" = {wrapped(pattern["inputs"], "         ")};\n')
            write(f'      "all_outputs" = {wrapped(expected, "         ")};\n')
            write("   }\n")
        unloads = [unload_stream(chain, unload, shift) for chain, unload in zip(chains, pattern["unload"])]
    load_unload("unload", ["0" * shift for _ in chains], unloads)
    write("}\n")


def main():
    parser = argparse.ArgumentParser(description="STIL from the ATPG patterns")
    parser.add_argument("patterns", help="patterns.json")
    parser.add_argument("output", help="STIL file to write")
    parser.add_argument("--netlist", help="netlist to trace the chains in (the one named in the patterns by default)")
    parser.add_argument("--liberty", help="Liberty with the cells' functions (the kit's slow corner by default)")
    arguments = parser.parse_args()
    start = time.time()

    try:
        with open(arguments.patterns) as handle:
            patterns = json.load(handle)
        netlist_path = arguments.netlist or patterns["netlist"]
        check_source(patterns, arguments.patterns, netlist_path)
        netlist, chains = scan_chains.chains_of(netlist_path, arguments.liberty)
        check_ports(patterns, netlist)
        check_chains(patterns, chains)
        if not patterns["patterns"] or patterns["patterns"][0]["kind"] != "chain":
            raise PatternError("the patterns do not begin with the chain test")
        indices = [pattern["index"] for pattern in patterns["patterns"]]
        if len(set(indices)) != len(indices) or not all(isinstance(index, int) for index in indices):
            raise PatternError("the pattern indices are not distinct integers")
        # A file from before the memory patterns has no pulses at all and is read as single-pulse
        keyed = sum("pulses" in pattern for pattern in patterns["patterns"])
        if keyed not in (0, len(patterns["patterns"])):
            raise PatternError(f"{keyed} of the {len(patterns['patterns'])} patterns give their pulses, not all or none")
        for number, pattern in enumerate(patterns["patterns"]):
            check_pattern(pattern, patterns, chains, number)
    except KeyError as error:
        sys.exit(f"FAIL stil_write: a field {error} is missing")
    except TypeError as error:
        sys.exit(f"FAIL stil_write: a field has the wrong type ({error})")
    except (PatternError, scan_chains.TraceError, OSError, ValueError) as error:
        sys.exit(f"FAIL stil_write: {error}")

    partial = arguments.output + ".partial"
    with open(partial, "w") as handle:
        write_stil(handle, patterns, netlist, chains, netlist_path)
    os.replace(partial, arguments.output)
    captures = [pattern for pattern in patterns["patterns"] if pattern["kind"] == "capture"]
    counts = {count: sum(pulses_of(pattern) == count for pattern in captures) for count in PULSES["core_clk"]}
    spread = ", ".join(f"{number} with {count} pulse{'s' if count > 1 else ''}" for count, number in counts.items()
                       if number)
    print(f"stil_write: {len(patterns['patterns'])} patterns ({len(captures)} capture, {spread}) on {len(chains)} "
          f"chains to {arguments.output} in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
