#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import os
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"
CELL_MODELS = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
PRIMITIVES = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"
SRAM_MODELS = KIT / "sg13g2_sram" / "verilog"
SRAM_CORE = SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"

CLOCKS = ("core_clk", "fabric_clk")
# The kit's model selects the BIST port's pins where A_BIST_EN is 1, so the benches read the selected values
SRAM_SELECTED = ("ADDR_MUX", "MEN_MUX", "WEN_MUX", "REN_MUX")
SRAM_ENABLE_PINS = ("A_MEN", "A_REN", "A_BIST_MEN", "A_BIST_REN")
PULSES = {"core_clk": (1, 2, 3, 4), "fabric_clk": (1,)}
HELD = {"test_mode": "1", "fabric_rst_n": "1"}
SIM_TIMEOUT_S = 900
# A simulator run takes about 1.3 cores, so three side by side keep within four
MAX_JOBS = 3


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def grouped(number):
    return f"{number:,}"


def shift_count(chains):
    """Shift vectors of one load_unload, the length of the longest chain."""
    return max(len(chain["cells"]) for chain in chains)


# LIBERTY

def read_liberty(path):
    if not path.is_file():
        fail(f"missing file {path}")
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    for line in path.read_text().splitlines():
        match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", line)
        if match and cell is None:
            cell = cells.setdefault(match.group(1), {})
            cell_depth = depth
        match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", line)
        if match and cell is not None and pin is None and depth == cell_depth + 1:
            pin = cell.setdefault(match.group(1), {})
            pin_depth = depth
        if pin is not None and depth == pin_depth + 1:
            match = re.match(r"\s*(direction|function|state_function)\s*:\s*\"?([^\";]*)\"?\s*;", line)
            if match:
                pin[match.group(1)] = match.group(2).strip()
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    return cells


def sram_directions(cell):
    path = SRAM_MODELS / f"{cell}.v"
    if not path.is_file():
        fail(f"missing file {path}")
    directions = {}
    for match in re.finditer(r"^\s*(input|output)\s*(\[[^\]]*\])?\s*(\w+)\s*;", path.read_text(), re.M):
        directions[match.group(3)] = match.group(1)
    return directions


# NETLIST

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][\w]+)|(\d+)|(\S)")


def net_key(kind, text, index=None):
    if kind == "escaped":
        return "\\" + text + " "
    if index is not None:
        return f"{text}[{index}]"
    return text


def display(key):
    return key[1:-1] if key.startswith("\\") else key


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self, path):
        if not Path(path).is_file():
            fail(f"missing file {path}")
        self.path = str(path)
        self.sha256 = sha256(path)
        self.text = Path(path).read_text()
        self.ports = {}
        self.port_order = []
        self.instances = []
        self.by_name = {}
        self.module = None
        self._parse()

    def _parse(self):
        tokens = []
        for match in TOKEN.finditer(self.text):
            escaped, name, constant, number, other = match.groups()
            if escaped is not None:
                tokens.append(("escaped", escaped))
            elif name is not None:
                tokens.append(("name", name))
            elif constant is not None:
                tokens.append(("constant", constant))
            elif number is not None:
                tokens.append(("number", number))
            else:
                tokens.append(("punct", other))
        self.tokens = tokens
        position = 0

        def expect(value):
            nonlocal position
            if tokens[position][1] != value:
                fail(f"netlist: expected '{value}', found '{tokens[position][1]}'")
            position += 1

        def expression():
            nonlocal position
            kind, text = tokens[position]
            if text == "{" and kind == "punct":
                position += 1
                bits = []
                while True:
                    bits.extend(expression())
                    if tokens[position][1] == ",":
                        position += 1
                        continue
                    expect("}")
                    return bits
            if kind == "constant":
                position += 1
                return [text]
            if kind in ("name", "escaped"):
                position += 1
                if kind == "name" and tokens[position][1] == "[":
                    index = tokens[position + 1][1]
                    if tokens[position + 2][1] != "]":
                        fail(f"netlist: part select of {text} is not handled")
                    position += 3
                    return [net_key(kind, text, index)]
                if kind == "name" and text in self.ports and self.ports[text][1] is not None:
                    high, low = self.ports[text][1]
                    step = -1 if high >= low else 1
                    return [net_key(kind, text, bit) for bit in range(high, low + step, step)]
                return [net_key(kind, text)]
            fail(f"netlist: unexpected '{text}' in a connection")

        while position < len(tokens):
            kind, text = tokens[position]
            if text == "module":
                self.module = tokens[position + 1][1]
                while tokens[position][1] != ";":
                    position += 1
                position += 1
            elif text in ("input", "output", "wire"):
                position += 1
                span = None
                if tokens[position][1] == "[":
                    span = (int(tokens[position + 1][1]), int(tokens[position + 3][1]))
                    position += 5
                while True:
                    name = tokens[position][1]
                    position += 1
                    if text != "wire":
                        self.ports[name] = (text, span)
                        self.port_order.append(name)
                    if tokens[position][1] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif text == "endmodule":
                position += 1
            elif text == "assign":
                fail("netlist: assign statements are not handled")
            elif kind in ("name", "escaped") and tokens[position + 1][0] in ("name", "escaped"):
                instance = Instance(tokens[position + 1][1], text)
                position += 2
                expect("(")
                while tokens[position][1] != ")":
                    expect(".")
                    pin = tokens[position][1]
                    position += 1
                    expect("(")
                    instance.pins[pin] = [] if tokens[position][1] == ")" else expression()
                    expect(")")
                    if tokens[position][1] == ",":
                        position += 1
                position += 1
                expect(";")
                if instance.name in self.by_name:
                    fail(f"netlist: instance {instance.name} appears twice")
                self.by_name[instance.name] = instance
                self.instances.append(instance)
            else:
                fail(f"netlist: unparsed token '{text}'")

    def port_bits(self, direction):
        bits = []
        for name in self.port_order:
            kind, span = self.ports[name]
            if kind != direction:
                continue
            if span is None:
                bits.append(name)
            else:
                low, high = min(span), max(span)
                bits.extend(f"{name}[{bit}]" for bit in range(low, high + 1))
        return bits

    def connect(self, liberty):
        self.liberty = liberty
        self.direction = {}
        self.drivers = {}
        self.loads = {}
        for name in self.port_bits("input"):
            self.drivers[name] = ("port", name)
        for name in self.port_bits("output"):
            self.loads.setdefault(name, []).append(("port", name))
        for instance in self.instances:
            if instance.cell in liberty:
                pins = {pin: data.get("direction") for pin, data in liberty[instance.cell].items()}
            elif instance.cell.startswith("RM_IHPSG13_"):
                pins = sram_directions(instance.cell)
            else:
                fail(f"netlist: cell {instance.cell} of {instance.name} is in no library")
            self.direction[instance.cell] = pins
            for pin, nets in instance.pins.items():
                direction = pins.get(pin)
                if direction not in ("input", "output"):
                    fail(f"netlist: pin {pin} of {instance.cell} has no direction")
                for net in nets:
                    if "'" in net:
                        continue
                    if direction == "output":
                        if net in self.drivers:
                            fail(f"netlist: net {display(net)} has two drivers")
                        self.drivers[net] = (instance, pin)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin))

    def function(self, instance, pin):
        return self.liberty.get(instance.cell, {}).get(pin, {}).get("function")

    def inputs_of(self, instance):
        return [pin for pin in instance.pins if self.direction[instance.cell].get(pin) == "input"]

    def through_buffers(self, net):
        """Walks back from a net through buffers and inverters, returning the source and the parity."""
        parity = 0
        for _ in range(1000):
            driver = self.drivers.get(net)
            if driver is None:
                fail(f"netlist: net {display(net)} has no driver")
            if driver[0] == "port":
                return driver, parity
            instance, pin = driver
            function = re.sub(r"[\s()]", "", self.function(instance, pin) or "")
            inputs = self.inputs_of(instance)
            if len(inputs) == 1 and function in (inputs[0], "!" + inputs[0]):
                parity ^= function.startswith("!")
                net = instance.pins[inputs[0]][0]
                continue
            return driver, parity
        fail(f"netlist: buffer loop at {display(net)}")


def is_scan_flop(instance):
    return instance.cell.startswith("sg13g2_sdfrbpq_")


def clock_of(netlist, instance):
    net = instance.pins["CLK"][0]
    for _ in range(100):
        driver, _ = netlist.through_buffers(net)
        if driver[0] == "port":
            return driver[1]
        gate, pin = driver
        if gate.cell.startswith("sg13g2_slgcp_") and pin == "GCLK":
            net = gate.pins["CLK"][0]
            continue
        fail(f"netlist: clock of {instance.name} comes from {gate.cell} {gate.name}")
    fail(f"netlist: clock of {instance.name} not traced")


def trace_chains(netlist, count=8):
    chains = []
    for index in range(count):
        scan_out = f"scan_out[{index}]"
        driver, parity = netlist.through_buffers(scan_out)
        cells = []
        parities = []
        seen = set()
        while driver[0] != "port":
            flop, pin = driver
            if not is_scan_flop(flop) or pin != "Q":
                fail(f"chain {index}: reached {flop.cell} {flop.name}/{pin}, not a scan flop Q")
            if flop.name in seen:
                fail(f"chain {index}: loop at {flop.name}")
            seen.add(flop.name)
            cells.append(flop)
            parities.append(parity)
            driver, step = netlist.through_buffers(flop.pins["SCD"][0])
            parity ^= step
        if driver[1] != f"scan_in[{index}]":
            fail(f"chain {index}: starts at port {driver[1]}, not scan_in[{index}]")
        cells.reverse()
        parities.reverse()
        clocks = {clock_of(netlist, cell) for cell in cells}
        if len(clocks) != 1:
            fail(f"chain {index}: flops on clocks {sorted(clocks)}")
        chains.append({
            "index": index,
            "scan_in": f"scan_in[{index}]",
            "scan_out": scan_out,
            "clock": clocks.pop(),
            "cells": [cell.name for cell in cells],
            "inverted": parities,
            "through": parity,
        })
    names = [name for chain in chains for name in chain["cells"]]
    if len(set(names)) != len(names):
        fail("chains: a flop sits on two chains")
    flops = [instance.name for instance in netlist.instances if is_scan_flop(instance)]
    missing = set(flops) - set(names)
    if missing:
        fail(f"chains: {len(missing)} scan flops on no chain, for example {sorted(missing)[0]}")
    return chains


def load_design(path):
    netlist = Netlist(path)
    netlist.connect(read_liberty(LIBERTY))
    return netlist


# PATTERNS

def read_patterns(path, netlist, chains):
    if not Path(path).is_file():
        fail(f"missing file {path}")
    try:
        data = json.loads(Path(path).read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: not JSON ({error})")
    if data.get("format") != "marsabit-shb patterns 1":
        fail(f"{path}: format is {data.get('format')!r}")
    if data.get("netlist_sha256") != netlist.sha256:
        fail(f"{path}: netlist_sha256 {data.get('netlist_sha256')} differs from {netlist.path} ({netlist.sha256})")
    inputs = [bit for bit in netlist.port_bits("input") if bit not in CLOCKS]
    outputs = netlist.port_bits("output")
    if sorted(data.get("inputs", [])) != sorted(inputs) or len(set(data["inputs"])) != len(inputs):
        fail(f"{path}: inputs are not the block's {len(inputs)} non-clock input bits")
    if sorted(data.get("outputs", [])) != sorted(outputs) or len(set(data["outputs"])) != len(outputs):
        fail(f"{path}: outputs are not the block's {len(outputs)} output bits")
    given = data.get("chains", [])
    if len(given) != len(chains):
        fail(f"{path}: {len(given)} chains, the netlist has {len(chains)}")
    for chain, traced in zip(given, chains):
        for field in ("index", "scan_in", "scan_out", "clock", "cells", "inverted"):
            if chain.get(field) != traced[field]:
                wrong = field
                if field == "cells" and isinstance(chain.get("cells"), list):
                    for position, (cell, net) in enumerate(zip(chain["cells"], traced["cells"])):
                        if cell != net:
                            wrong = f"cells at position {position} ({cell}, netlist {net})"
                            break
                fail(f"{path}: chain {traced['index']} {wrong} differs from the netlist trace")
    lengths = [len(chain["cells"]) for chain in chains]
    patterns = data.get("patterns")
    if not patterns:
        fail(f"{path}: no patterns")
    # A file from before the memory patterns gives no pulses and is read as single-pulse
    keyed = sum("pulses" in pattern for pattern in patterns)
    if keyed not in (0, len(patterns)):
        fail(f"{path}: {keyed} of {len(patterns)} patterns give their pulses, not all or none")
    for number, pattern in enumerate(patterns):
        where = f"{path}: pattern {pattern.get('index')}"
        if pattern.get("index") != number:
            fail(f"{where}: index is not {number}")
        kind = pattern.get("kind")
        if kind not in ("chain", "capture"):
            fail(f"{where}: kind {kind!r}")
        load, unload = pattern.get("load"), pattern.get("unload")
        if not isinstance(load, list) or len(load) != len(chains) or not isinstance(unload, list) or len(unload) != len(chains):
            fail(f"{where}: load or unload does not hold one string per chain")
        for chain, length in enumerate(lengths):
            if len(load[chain]) != length or set(load[chain]) - set("01"):
                fail(f"{where}: load of chain {chain} is not {length} characters of 0 and 1")
            if len(unload[chain]) != length or set(unload[chain]) - set("01X"):
                fail(f"{where}: unload of chain {chain} is not {length} characters of 0, 1 and X")
        if kind == "chain":
            if pattern.get("capture_clock") is not None or pattern.get("inputs") is not None \
                    or pattern.get("outputs") is not None or pattern.get("pulses") is not None:
                fail(f"{where}: the chain test has a capture clock, inputs, outputs or pulses")
            continue
        if pattern.get("capture_clock") not in CLOCKS:
            fail(f"{where}: capture_clock {pattern.get('capture_clock')!r}")
        pulses = pulses_of(pattern)
        if type(pulses) is not int or pulses not in PULSES[pattern["capture_clock"]]:
            fail(f"{where}: {pulses!r} pulses of {pattern['capture_clock']}, the procedure allows "
                 f"{', '.join(map(str, PULSES[pattern['capture_clock']]))}")
        values = pattern.get("inputs")
        if not isinstance(values, str) or len(values) != len(inputs) or set(values) - set("01"):
            fail(f"{where}: inputs are not {len(inputs)} characters of 0 and 1")
        held = dict(HELD, scan_en="0")
        for name, value in held.items():
            if values[data["inputs"].index(name)] != value:
                fail(f"{where}: {name} is {values[data['inputs'].index(name)]} in capture, the procedure holds {value}")
        expected = pattern.get("outputs")
        if not isinstance(expected, str) or len(expected) != len(outputs) or set(expected) - set("01X"):
            fail(f"{where}: outputs are not {len(outputs)} characters of 0, 1 and X")
    return data


def pulses_of(pattern):
    return pattern.get("pulses", None if pattern["kind"] == "chain" else 1)


def memory_patterns(data):
    return [pattern["index"] for pattern in data["patterns"] if (pulses_of(pattern) or 0) > 1]


def select_patterns(data, first, last, memory=0):
    count = len(data["patterns"])
    if first is None and last is None:
        return list(range(count))
    chosen = set(range(min(first or 0, count))) | set(range(max(count - (last or 0), 0), count))
    return sorted(chosen | set(memory_patterns(data)[:memory]))


# BENCH

def vector_literal(bits):
    return "".join(reversed(bits.replace("X", "x")))


def sv_name(key):
    return "dut." + key


def port_signals(netlist):
    lines = []
    connections = []
    for name in netlist.port_order:
        direction, span = netlist.ports[name]
        width = "" if span is None else f"[{max(span)}:{min(span)}] "
        if name in CLOCKS:
            lines.append(f"    logic {name} = 1'b0;")
        else:
            lines.append(f"    wire {width}{name};")
        connections.append(f".{name}({name})")
    return lines, ",\n        ".join(connections)


BENCH = r"""`timescale 1ns/10ps
module tb;
    localparam int CELLS = @CELLS@;
    localparam int INPUTS = @INPUTS@;
    localparam int OUTPUTS = @OUTPUTS@;
    localparam int PATTERNS = @PATTERNS@;
    localparam int CHAINS = @CHAINS@;
    localparam int SHIFTS = @SHIFTS@;
    localparam int CHAIN_START [CHAINS + 1] = '{@CHAIN_START@};
    localparam int SCAN_IN_BIT [CHAINS] = '{@SCAN_IN_BIT@};
    localparam int SCAN_OUT_BIT [CHAINS] = '{@SCAN_OUT_BIT@};
    localparam logic [INPUTS-1:0] SHIFT_INPUTS = @SHIFT_INPUTS@;
    localparam int LISTED = 2000;

    // PORTS
@PORTS@

    marsabit_shb dut (
        @CONNECTIONS@
    );

    logic [INPUTS-1:0] stimulus;
    wire [OUTPUTS-1:0] observed_raw;
    wire [OUTPUTS-1:0] observed;
    logic [CELLS-1:0] state;
    logic [CELLS-1:0] load_value;
    logic [OUTPUTS-1:0] output_fault_on = '0;
    logic [OUTPUTS-1:0] output_fault_value = '0;

@INPUT_ASSIGNS@
@OUTPUT_ASSIGNS@

    for (genvar bit_index = 0; bit_index < OUTPUTS; bit_index++)
        assign observed[bit_index] = output_fault_on[bit_index] ? output_fault_value[bit_index] : observed_raw[bit_index];

    // PATTERN DATA
    logic [CELLS-1:0] load_memory [PATTERNS];
    logic [CELLS-1:0] unload_memory [PATTERNS];
    logic [INPUTS-1:0] input_memory [PATTERNS];
    logic [OUTPUTS-1:0] output_memory [PATTERNS];
    int pattern_number [PATTERNS];
    int pattern_kind [PATTERNS];
    int pattern_pulses [PATTERNS];

    int mismatches = 0;
    longint compared = 0;
    int loads = 0;
    longint load_errors = 0;
    logic [OUTPUTS-1:0] strobed;

    // SRAM OUTPUTS
    // The macros are black boxes in single-pulse capture and in shift, so every net they drive is held
    // unknown from time 0 on. A forced X is the harder test of the ATPG's X handling there. A memory
    // pattern instead runs the kit's models, which are cleared to X first, because the ATPG takes the
    // contents as unknown and calls a bit known only where the capture's own writes make it so.

    // Development runs can write the accesses before each pulse of a memory capture, hold the macros as
    // in single-pulse capture, start them from zeros instead of X, make one macro's enables X for one
    // pulse and switch off the rule for unknown accesses below
    int sram_trace = 0;
    int sram_held = 0;
    int sram_filled = 0;
    int sram_optimistic = 0;
    int unknown_macro = -1;
    int unknown_pulse = -1;

    task automatic sram_enables(input int macro, input logic unknown);
@SRAM_ENABLES@
    endtask

    task automatic sram_hold();
@SRAM_FORCES@
    endtask

    task automatic sram_run();
@SRAM_CLEAR@
@SRAM_RELEASES@
    endtask

    initial sram_hold();

    // The kit's model skips a write whose enable or address is X and keeps its read data when the read
    // enable is X. Such an access is taken to write X to the word, or to every word, and to read X, so
    // that no bit stays known through it. The values that A_BIST_EN selects are sampled before the pulse
    // and the contents changed after it, when no register samples the macro.
    localparam int MACROS = @MACROS@;
    logic sram_word_unknown [MACROS];
    logic sram_words_unknown [MACROS];
    logic sram_read_unknown [MACROS];
    int sram_word [MACROS];
    int sram_unknowns = 0;

    task automatic sram_sample();
@SRAM_SAMPLE@
    endtask

    task automatic sram_unknown();
@SRAM_UNKNOWN@
    endtask

    task automatic sram_accesses(input int slot, input int pulse);
@SRAM_TRACE@
    endtask

    function automatic int chain_of(int flop);
        for (int chain = 0; chain < CHAINS; chain++)
            if (flop < CHAIN_START[chain + 1])
                return chain;
        return -1;
    endfunction

    task automatic mismatch(input string text);
        mismatches++;
        if (mismatches <= LISTED)
            $display("pattern_check mismatch %s", text);
    endtask

    // Read on demand, since a vector wire over every Q cost the simulator more than the netlist in shift
    task automatic sample_state();
@STATE_READS@
    endtask

    task automatic force_load();
@FORCE_LOAD@
    endtask

    task automatic release_load();
@RELEASE_LOAD@
    endtask

    // VECTORS
    // Inputs are applied at 0 ns, outputs strobed at 15 ns and a pulsing clock is high from 20 to 30 ns.
    task automatic vector(input logic core_pulse, input logic fabric_pulse);
        #15;
        strobed = observed;
        #5;
        core_clk = core_pulse;
        fabric_clk = fabric_pulse;
        #10;
        core_clk = 1'b0;
        fabric_clk = 1'b0;
        #10;
    endtask

    task automatic fault_on(input int fault);
        case (fault)
@FAULT_ON@
            default: $display("pattern_check data_error no fault %0d", fault);
        endcase
    endtask

    task automatic fault_off(input int fault);
        case (fault)
@FAULT_OFF@
            default: $display("pattern_check data_error no fault %0d", fault);
        endcase
    endtask

    // Every scan cell takes its load value through SCD with one pulse of both clocks and scan_en high.
    // A fault is switched on while the clocks are still high after that edge, so that a stuck clock
    // makes no edge of its own and the load stays in place.
    task automatic direct_load(input int slot, input int fault);
        stimulus = SHIFT_INPUTS;
        load_value = load_memory[slot];
        force_load();
        #20;
        core_clk = 1'b1;
        fabric_clk = 1'b1;
        #5;
        release_load();
        #2;
        if (fault >= 0)
            fault_on(fault);
        #3;
        core_clk = 1'b0;
        fabric_clk = 1'b0;
        #10;
        if (fault >= 0)
            return;
        sample_state();
        loads++;
        if (state !== load_value) begin
            for (int flop = 0; flop < CELLS; flop++)
                if (state[flop] !== load_value[flop]) begin
                    load_errors++;
                    if (load_errors <= 20)
                        $display("pattern_check load_error pattern=%0d cell=%0d expected=%b got=%b",
                                 pattern_number[slot], flop, load_value[flop], state[flop]);
                end
        end
    endtask

    // CAPTURE
    // A settle vector, then one capture vector a pulse with the inputs held. Only the first capture
    // vector strobes the outputs.
    task automatic capture(input int slot);
        logic [OUTPUTS-1:0] first;
        stimulus = input_memory[slot];
        if (pattern_pulses[slot] > 1 && sram_held == 0)
            sram_run();
        vector(1'b0, 1'b0);
        for (int pulse = 0; pulse < pattern_pulses[slot]; pulse++) begin
            if (sram_trace != 0 && pattern_pulses[slot] > 1)
                sram_accesses(slot, pulse);
            // The kit's port select follows the forced pins a delta cycle later, so the sample waits for it
            if (pattern_pulses[slot] > 1 && pulse == unknown_pulse) begin
                sram_enables(unknown_macro, 1'b1);
                #0;
            end
            if (pattern_pulses[slot] > 1 && sram_held == 0 && sram_optimistic == 0)
                sram_sample();
            vector(pattern_kind[slot] == 1, pattern_kind[slot] == 2);
            if (pattern_pulses[slot] > 1 && sram_held == 0 && sram_optimistic == 0)
                sram_unknown();
            if (pattern_pulses[slot] > 1 && pulse == unknown_pulse)
                sram_enables(unknown_macro, 1'b0);
            if (pulse == 0)
                first = strobed;
        end
        strobed = first;
        if (pattern_pulses[slot] > 1 && sram_held == 0)
            sram_hold();
    endtask

    task automatic compare_outputs(input int slot);
        logic [OUTPUTS-1:0] expected;
        expected = output_memory[slot];
        for (int bit_index = 0; bit_index < OUTPUTS; bit_index++) begin
            if (expected[bit_index] === 1'bx)
                continue;
            compared++;
            if (strobed[bit_index] !== expected[bit_index])
                mismatch($sformatf("pattern=%0d at=out:%0d expected=%b got=%b", pattern_number[slot], bit_index,
                                   expected[bit_index], strobed[bit_index]));
        end
    endtask

    task automatic compare_state(input int slot);
        logic [CELLS-1:0] expected;
        logic [CELLS-1:0] care;
        expected = unload_memory[slot];
        sample_state();
        for (int flop = 0; flop < CELLS; flop++)
            care[flop] = expected[flop] !== 1'bx;
        compared += $countones(care);
        if ((state & care) !== (expected & care))
            for (int flop = 0; flop < CELLS; flop++)
                if (care[flop] && state[flop] !== expected[flop])
                    mismatch($sformatf("pattern=%0d at=chain%0d.%0d expected=%b got=%b", pattern_number[slot],
                                       chain_of(flop), flop - CHAIN_START[chain_of(flop)], expected[flop], state[flop]));
    endtask

@PROCEDURE@
endmodule
"""


def bench_text(netlist, chains, data, slots, procedure, sram_nets, direct=True, fault_on=(), fault_off=()):
    inputs = data["inputs"]
    outputs = data["outputs"]
    cells = [netlist.by_name[name] for chain in chains for name in chain["cells"]]
    macros = sram_macros(netlist)
    starts = [0]
    for chain in chains:
        starts.append(starts[-1] + len(chain["cells"]))
    shift_inputs = "".join("1" if name in ("scan_en", "core_rst_n") or HELD.get(name) == "1" else "0" for name in inputs)
    ports, connections = port_signals(netlist)
    replacements = {
        "CELLS": str(len(cells)),
        "INPUTS": str(len(inputs)),
        "OUTPUTS": str(len(outputs)),
        "PATTERNS": str(len(slots)),
        "CHAINS": str(len(chains)),
        "SHIFTS": str(shift_count(chains)),
        "CHAIN_START": ", ".join(map(str, starts)),
        "SCAN_IN_BIT": ", ".join(str(inputs.index(chain["scan_in"])) for chain in chains),
        "SCAN_OUT_BIT": ", ".join(str(outputs.index(chain["scan_out"])) for chain in chains),
        "SHIFT_INPUTS": f"{len(inputs)}'b{vector_literal(shift_inputs)}",
        "PORTS": "\n".join(ports),
        "CONNECTIONS": connections,
        "INPUT_ASSIGNS": "\n".join(f"    assign {name} = stimulus[{index}];" for index, name in enumerate(inputs)),
        "OUTPUT_ASSIGNS": "\n".join(f"    assign observed_raw[{index}] = {name};" for index, name in enumerate(outputs)),
        "STATE_READS": "\n".join(f"        state[{index}] = {sv_name(cell.pins['Q'][0])};" for index, cell in enumerate(cells)),
        "SRAM_FORCES": "\n".join(f"        force {sv_name(net)} = 1'bx;" for net in sram_nets),
        "SRAM_RELEASES": "\n".join(f"        release {sv_name(net)};" for net in sram_nets),
        "SRAM_CLEAR": "\n".join(
            f"        for (int word = 0; word < {macro['words']}; word++)\n"
            f"            if (sram_filled != 0)\n"
            f"                {macro['model']}.memory[word] = '0;\n"
            f"            else\n"
            f"                {macro['model']}.memory[word] = 'x;\n"
            f"        if (sram_filled != 0)\n"
            f"            {macro['model']}.dr_r = '0;\n"
            f"        else\n"
            f"            {macro['model']}.dr_r = 'x;" for macro in macros),
        "MACROS": str(max(len(macros), 1)),
        "SRAM_SAMPLE": "\n".join(
            f"        sram_word_unknown[{number}] = 1'b0;\n"
            f"        sram_words_unknown[{number}] = 1'b0;\n"
            f"        sram_read_unknown[{number}] = 1'b0;\n"
            f"        if ({model}.MEN_MUX !== 1'b0 && {model}.WEN_MUX !== 1'b0) begin\n"
            f"            if ((^{model}.ADDR_MUX) === 1'bx)\n"
            f"                sram_words_unknown[{number}] = 1'b1;\n"
            f"            else if ({model}.MEN_MUX === 1'bx || {model}.WEN_MUX === 1'bx) begin\n"
            f"                sram_word_unknown[{number}] = 1'b1;\n"
            f"                sram_word[{number}] = {model}.ADDR_MUX;\n"
            f"            end\n"
            f"        end\n"
            f"        if ({model}.MEN_MUX !== 1'b0 && {model}.REN_MUX !== 1'b0\n"
            f"                && ({model}.MEN_MUX === 1'bx || {model}.REN_MUX === 1'bx || {model}.WEN_MUX === 1'bx))\n"
            f"            sram_read_unknown[{number}] = 1'b1;"
            for number, model in enumerate(macro["model"] for macro in macros)),
        "SRAM_UNKNOWN": "\n".join(
            f"        if (sram_words_unknown[{number}])\n"
            f"            for (int word = 0; word < {macro['words']}; word++)\n"
            f"                {macro['model']}.memory[word] = 'x;\n"
            f"        if (sram_word_unknown[{number}])\n"
            f"            {macro['model']}.memory[sram_word[{number}]] = 'x;\n"
            f"        if (sram_read_unknown[{number}])\n"
            f"            {macro['model']}.dr_r = 'x;\n"
            f"        sram_unknowns += sram_words_unknown[{number}] + sram_word_unknown[{number}] + sram_read_unknown[{number}];"
            for number, macro in enumerate(macros)),
        "SRAM_ENABLES": "\n".join(
            f"        if (macro == {number} && unknown) begin\n"
            + "".join(f"            force {macro['pins']}.{pin} = 1'bx;\n" for pin in SRAM_ENABLE_PINS)
            + f"        end else if (macro == {number}) begin\n"
            + "".join(f"            release {macro['pins']}.{pin};\n" for pin in SRAM_ENABLE_PINS)
            + "        end" for number, macro in enumerate(macros)),
        "SRAM_TRACE": "\n".join(
            f"        $display(\"pattern_check sram pattern=%0d pulse=%0d macro={display(macro['key'])} bist=%b men=%b "
            f"wen=%b ren=%b address=%b\", pattern_number[slot], pulse, {macro['pins']}.A_BIST_EN, "
            f"{macro['model']}.MEN_MUX, {macro['model']}.WEN_MUX, {macro['model']}.REN_MUX, {macro['model']}.ADDR_MUX);"
            for macro in macros),
        "FORCE_LOAD": "\n".join(f"        force {sv_name(cell.pins['SCD'][0])} = load_value[{index}];"
                                for index, cell in enumerate(cells) if direct),
        "RELEASE_LOAD": "\n".join(f"        release {sv_name(cell.pins['SCD'][0])};" for index, cell in enumerate(cells) if direct),
        "PROCEDURE": procedure,
        "FAULT_ON": "\n".join(fault_on),
        "FAULT_OFF": "\n".join(fault_off),
    }
    text = BENCH
    for key, value in replacements.items():
        text = text.replace(f"@{key}@", value)
    if re.search(r"@[A-Z_]+@", text):
        fail("bench: a placeholder is left")
    return text


def sram_macros(netlist):
    """Names each macro's instance and the behavioral model inside it, with its number of words."""
    macros = []
    if any(instance.cell.startswith("RM_IHPSG13_") for instance in netlist.instances):
        core = SRAM_CORE.read_text() if SRAM_CORE.is_file() else ""
        for wire in SRAM_SELECTED:
            if not re.search(r"^\s*assign\s+" + wire + r"\s*=", core, re.M):
                fail(f"{SRAM_CORE}: no port select {wire}, which the rule for unknown accesses reads")
    for instance in netlist.instances:
        if not instance.cell.startswith("RM_IHPSG13_"):
            continue
        text = (SRAM_MODELS / f"{instance.cell}.v").read_text()
        inner = re.findall(r"^\s*SRAM_1P_behavioral_bm_bist\s*#\s*\((?:[^()]|\([^()]*\))*\)\s*(\w+)\s*\(", text, re.M)
        words = re.search(r"\.P_ADDR_WIDTH\s*\(\s*(\d+)\s*\)", text)
        if not inner or len(set(inner)) != 1 or words is None:
            fail(f"{instance.cell}: the behavioral model instance is not found in its kit file")
        key = net_key("escaped", instance.name) if not re.fullmatch(r"[A-Za-z_]\w*", instance.name) else instance.name
        macros.append({"key": key, "cell": instance.cell, "pins": sv_name(key), "model": f"{sv_name(key)}.{inner[0]}",
                       "words": 2 ** int(words.group(1))})
    return macros


def sram_output_nets(netlist):
    nets = []
    for instance in netlist.instances:
        if instance.cell.startswith("RM_IHPSG13_"):
            for pin, connected in instance.pins.items():
                if netlist.direction[instance.cell][pin] == "output":
                    nets.extend(net for net in connected if "'" not in net)
    return nets


def write_memories(folder, data, slots):
    patterns = data["patterns"]
    kinds = {"chain": 0, "core_clk": 1, "fabric_clk": 2}
    with open(folder / "load.mem", "w") as load, open(folder / "unload.mem", "w") as unload, \
            open(folder / "inputs.mem", "w") as inputs, open(folder / "outputs.mem", "w") as outputs, \
            open(folder / "info.mem", "w") as info:
        for slot in slots:
            pattern = patterns[slot]
            load.write(vector_literal("".join(pattern["load"])) + "\n")
            unload.write(vector_literal("".join(pattern["unload"])) + "\n")
            inputs.write(vector_literal(pattern["inputs"] or "0" * len(data["inputs"])) + "\n")
            outputs.write(vector_literal(pattern["outputs"] or "X" * len(data["outputs"])) + "\n")
            kind = kinds["chain"] if pattern["kind"] == "chain" else kinds[pattern["capture_clock"]]
            info.write(f"{pattern['index']:x} {kind:x} {pulses_of(pattern) or 0:x}\n")


READ_MEMORIES = r"""        $readmemb("load.mem", load_memory);
        $readmemb("unload.mem", unload_memory);
        $readmemb("inputs.mem", input_memory);
        $readmemb("outputs.mem", output_memory);
        begin
            int file;
            int number;
            int kind;
            int pulses;
            file = $fopen("info.mem", "r");
            for (int slot = 0; slot < PATTERNS; slot++) begin
                if ($fscanf(file, "%h %h %h", number, kind, pulses) != 3)
                    $display("pattern_check data_error info.mem line %0d", slot + 1);
                pattern_number[slot] = number;
                pattern_kind[slot] = kind;
                pattern_pulses[slot] = pulses;
            end
            $fclose(file);
        end
"""

DIRECT = r"""    // DIRECT APPLICATION
    int record;

    initial begin
@READ@
        record = 0;
        if ($test$plusargs("record"))
            record = $fopen("record.txt", "w");
        if ($test$plusargs("sram_trace"))
            sram_trace = 1;
        if ($test$plusargs("sram_held"))
            sram_held = 1;
        if ($test$plusargs("sram_optimistic"))
            sram_optimistic = 1;
        if ($test$plusargs("sram_filled"))
            sram_filled = 1;
        if (!$value$plusargs("unknown_macro=%d", unknown_macro))
            unknown_macro = -1;
        if (!$value$plusargs("unknown_pulse=%d", unknown_pulse))
            unknown_pulse = -1;
        stimulus = SHIFT_INPUTS;
        for (int slot = 0; slot < PATTERNS; slot++) begin
            direct_load(slot, -1);
            if (pattern_kind[slot] != 0) begin
                capture(slot);
                compare_outputs(slot);
            end
            compare_state(slot);
            if (record != 0)
                $fdisplay(record, "%0d %b %b", pattern_number[slot], state, strobed);
        end
        if (record != 0)
            $fclose(record);
        $display("pattern_check loads count=%0d errors=%0d", loads, load_errors);
        $display("pattern_check sram_unknowns count=%0d", sram_unknowns);
        $display("pattern_check summary patterns=%0d bits=%0d mismatches=%0d", PATTERNS, compared, mismatches);
        $display("pattern_check end");
        $finish;
    end
"""

SERIAL_TASKS = r"""    // SERIAL APPLICATION
    localparam int OPERATIONS = @OPERATIONS@;
    logic [SHIFTS-1:0] scan_in_memory [OPERATIONS * CHAINS];
    logic [SHIFTS-1:0] scan_out_memory [OPERATIONS * CHAINS];
    int unloaded [OPERATIONS];
    int strobes = 0;
    int chain_hits [CHAINS] = '{default: 0};
    logic [SHIFTS-1:0] unload_seen [CHAINS];

    // A settle vector with scan_en high, then one shift per vector with scan_out strobed before the pulse
    task automatic load_unload(input int operation);
        logic expected;
        stimulus = SHIFT_INPUTS;
        vector(1'b0, 1'b0);
        for (int shift = 0; shift < SHIFTS; shift++) begin
            stimulus = SHIFT_INPUTS;
            for (int chain = 0; chain < CHAINS; chain++)
                stimulus[SCAN_IN_BIT[chain]] = scan_in_memory[operation * CHAINS + chain][shift];
            vector(1'b1, 1'b1);
            for (int chain = 0; chain < CHAINS; chain++) begin
                unload_seen[chain][shift] = strobed[SCAN_OUT_BIT[chain]];
                expected = scan_out_memory[operation * CHAINS + chain][shift];
                if (expected === 1'bx)
                    continue;
                compared++;
                strobes++;
                if (strobed[SCAN_OUT_BIT[chain]] === !expected)
                    chain_hits[chain]++;
                if (strobed[SCAN_OUT_BIT[chain]] !== expected)
                    mismatch($sformatf("pattern=%0d at=scan_out[%0d] shift=%0d expected=%b got=%b",
                                       unloaded[operation], chain, shift, expected, strobed[SCAN_OUT_BIT[chain]]));
            end
        end
    endtask

"""

SERIAL_RUN = r"""    localparam int STEPS = @STEPS@;
    int step_kind [STEPS];
    int step_argument [STEPS];

    initial begin
@READ@
        $readmemb("scan_in.mem", scan_in_memory);
        $readmemb("scan_out.mem", scan_out_memory);
        begin
            int file;
            file = $fopen("steps.mem", "r");
            for (int step = 0; step < STEPS; step++)
                if ($fscanf(file, "%d %d", step_kind[step], step_argument[step]) != 2)
                    $display("pattern_check data_error steps.mem line %0d", step + 1);
            for (int operation = 0; operation < OPERATIONS; operation++)
                if ($fscanf(file, "%d", unloaded[operation]) != 1)
                    $display("pattern_check data_error steps.mem operation %0d", operation);
            $fclose(file);
        end
        stimulus = SHIFT_INPUTS;
        for (int step = 0; step < STEPS; step++) begin
            if (step_kind[step] == 0) begin
                load_unload(step_argument[step]);
            end else begin
                capture(step_argument[step]);
                compare_outputs(step_argument[step]);
            end
        end
        $display("pattern_check strobes scan_out=%0d vectors=%0d", strobes, $time / 40);
        $display("pattern_check sram_unknowns count=%0d", sram_unknowns);
        $display("pattern_check summary patterns=%0d bits=%0d mismatches=%0d", PATTERNS, compared, mismatches);
        $display("pattern_check end");
        $finish;
    end
"""


def serial_streams(chains, pattern_load, pattern_unload):
    scan_in = []
    scan_out = []
    shifts = shift_count(chains)
    for chain_index, chain in enumerate(chains):
        length = len(chain["cells"])
        inverted = chain["inverted"]
        bits = []
        for shift in range(shifts):
            position = shifts - 1 - shift
            if pattern_load is None or position >= length:
                bits.append("0")
            else:
                bits.append(str(int(pattern_load[chain_index][position]) ^ chain["through"] ^ inverted[position]))
        scan_in.append("".join(bits))
        expected = []
        for shift in range(shifts):
            position = length - 1 - shift
            if pattern_unload is None or position < 0:
                expected.append("X")
            else:
                value = pattern_unload[chain_index][position]
                expected.append(value if value == "X" else str(int(value) ^ inverted[position]))
        scan_out.append("".join(expected))
    return scan_in, scan_out


def write_serial(folder, data, chains, slots):
    patterns = data["patterns"]
    steps = []
    operations = []
    previous = None
    for slot in slots + [None]:
        load = patterns[slot]["load"] if slot is not None else None
        unload = patterns[previous]["unload"] if previous is not None else None
        operations.append((load, unload, patterns[previous]["index"] if previous is not None else -1))
        steps.append((0, len(operations) - 1))
        if slot is not None and patterns[slot]["kind"] == "capture":
            steps.append((1, slots.index(slot)))
        previous = slot
    with open(folder / "scan_in.mem", "w") as scan_in, open(folder / "scan_out.mem", "w") as scan_out:
        for load, unload, _ in operations:
            streams_in, streams_out = serial_streams(chains, load, unload)
            for stream in streams_in:
                scan_in.write(vector_literal(stream) + "\n")
            for stream in streams_out:
                scan_out.write(vector_literal(stream) + "\n")
    with open(folder / "steps.mem", "w") as handle:
        for kind, argument in steps:
            handle.write(f"{kind} {argument}\n")
        for _, _, number in operations:
            handle.write(f"{number}\n")
    return len(steps), len(operations)


# SIMULATION

def simulator_files(folder, netlist_path, netlist):
    macros = sorted({instance.cell for instance in netlist.instances if instance.cell.startswith("RM_IHPSG13_")})
    files = [(folder / "tb.sv").resolve(), Path(netlist_path).resolve(), PRIMITIVES, CELL_MODELS]
    files += [SRAM_MODELS / f"{macro}.v" for macro in macros] + [SRAM_CORE]
    for path in files:
        if not Path(path).is_file():
            fail(f"missing file {path}")
    (folder / "files.f").write_text("".join(f"{path}\n" for path in files))
    return folder / "files.f"


def simulate(folder, plusargs=(), log_name="sim.log", variable="PATTERN_SIM"):
    command = os.environ.get(variable)
    if not command:
        fail(f"{variable} names no simulator")
    arguments = shlex.split(command) + ["-f", "files.f", "--top", "tb"] + list(plusargs)
    start = time.time()
    with open(folder / log_name, "w") as log:
        try:
            status = subprocess.run(arguments, cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=SIM_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
        except OSError as error:
            status = f"not started ({error})"
    return status, time.time() - start


LINE = re.compile(r"pattern_check (mismatch|load_error|data_error|loads|summary|strobes|end|fault|chain_hits|unload|sram|"
                  r"sram_unknowns|clock_edges)\b(.*)")


def read_log(path, status):
    """Returns the bench's lines by kind, and every problem with the run."""
    problems = []
    lines = {}
    if status != 0:
        problems.append(f"simulator exit {status}")
    if not Path(path).is_file():
        problems.append(f"missing log {path}")
        return lines, problems
    unparsed = 0
    for text in Path(path).read_text(errors="replace").splitlines():
        match = LINE.fullmatch(text.strip())
        if match is None:
            unparsed += 1
            if unparsed <= 10:
                problems.append(f"unparsed line in {path}: {text.strip()}")
            continue
        lines.setdefault(match.group(1), []).append(match.group(2).strip())
    if unparsed > 10:
        problems.append(f"{unparsed - 10} more unparsed lines in {path}")
    if "end" not in lines:
        problems.append(f"{path.name}: the bench did not reach its end")
    for text in lines.get("data_error", []):
        problems.append(f"data error: {text}")
    return lines, problems


def fields(text):
    return dict(item.split("=", 1) for item in text.split() if "=" in item)


# PATTERN RUNS

def point_name(point, data):
    if point.startswith("out:"):
        if point[4:].isdigit() and int(point[4:]) < len(data["outputs"]):
            return "out:" + data["outputs"][int(point[4:])]
        return point
    match = re.fullmatch(r"chain(\d+)\.(\d+)", point)
    if match:
        chain, position = int(match.group(1)), int(match.group(2))
        return f"{point} ({data['chains'][chain]['cells'][position]})"
    match = re.fullmatch(r"scan_out\[(\d+)\]", point)
    if match:
        return point
    return point


def ranges(numbers):
    spans = []
    for number in numbers:
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ", ".join(str(low) if low == high else f"{low} to {high}" for low, high in spans)


def split(items, parts):
    parts = max(1, min(parts, len(items)))
    size = -(-len(items) // parts)
    return [items[start:start + size] for start in range(0, len(items), size)]


def prepare_part(folder, mode, netlist, chains, data, slots, sram_nets):
    folder.mkdir(parents=True, exist_ok=True)
    write_memories(folder, data, slots)
    if mode == "direct":
        procedure = DIRECT.replace("@READ@", READ_MEMORIES)
    else:
        steps, operations = write_serial(folder, data, chains, slots)
        procedure = (SERIAL_TASKS + SERIAL_RUN).replace("@READ@", READ_MEMORIES).replace("@STEPS@", str(steps)) \
            .replace("@OPERATIONS@", str(operations))
    (folder / "tb.sv").write_text(bench_text(netlist, chains, data, slots, procedure, sram_nets, direct=mode == "direct"))
    simulator_files(folder, netlist.path, netlist)


def run_parallel(jobs, workers):
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(workers, MAX_JOBS)) as pool:
        return list(pool.map(lambda job: simulate(*job), jobs))


def pattern_run(args, mode):
    started = time.time()
    netlist = load_design(args.netlist)
    chains = trace_chains(netlist)
    data = read_patterns(args.patterns, netlist, chains)
    slots = select_patterns(data, args.first, args.last, getattr(args, "memory", 0))
    folder = Path(args.out)
    sram_nets = sram_output_nets(netlist)
    parts = split(slots, args.jobs)
    folders = [folder / f"part{number}" for number in range(len(parts))]
    for part_folder, part in zip(folders, parts):
        prepare_part(part_folder, mode, netlist, chains, data, part, sram_nets)
    plusargs = ["+record"] if getattr(args, "record", False) else []
    plusargs += ["+sram_trace"] if getattr(args, "trace", False) else []
    plusargs += ["+sram_held"] if getattr(args, "held", False) else []
    plusargs += getattr(args, "plusargs", [])
    results = run_parallel([(part_folder, plusargs) for part_folder in folders], args.jobs)

    problems = []
    compared = mismatches = loads = load_errors = strobes = unknowns = 0
    listed = []
    for part_folder, part, (status, seconds) in zip(folders, parts, results):
        lines, part_problems = read_log(part_folder / "sim.log", status)
        problems += part_problems
        summary = fields(lines.get("summary", [""])[-1])
        if "bits" not in summary:
            problems.append(f"{part_folder.name}: no summary line")
            continue
        if int(summary["patterns"]) != len(part):
            problems.append(f"{part_folder.name}: {summary['patterns']} patterns run, {len(part)} given")
        compared += int(summary["bits"])
        mismatches += int(summary["mismatches"])
        if "sram_unknowns" not in lines:
            problems.append(f"{part_folder.name}: no count of unknown SRAM accesses")
        else:
            unknowns += int(fields(lines["sram_unknowns"][-1])["count"])
        listed += lines.get("mismatch", [])
        if mode == "direct":
            counts = fields(lines.get("loads", [""])[-1])
            loads += int(counts.get("count", 0))
            load_errors += int(counts.get("errors", 0))
            problems += [f"direct load failed: {text}" for text in lines.get("load_error", [])]
        else:
            strobes += int(fields(lines.get("strobes", [""])[-1]).get("scan_out", 0))
        print(f"pattern_check {mode}: {part_folder.name} patterns {ranges(part)}, {seconds:.0f} s")
    if mode == "direct":
        if loads != len(slots) or load_errors:
            problems.append(f"direct load: {load_errors} of {grouped(loads * sum(len(c['cells']) for c in chains))} "
                            f"cell loads wrong in {loads} loads")
        else:
            print(f"pattern_check direct load: {loads} loads, {grouped(loads * sum(len(c['cells']) for c in chains))} "
                  f"cells read back as loaded")
    for text in listed:
        item = fields(text)
        where = point_name(item.get("at", "?"), data)
        if "shift" in item:
            chain = int(item["at"][len("scan_out["):-1])
            position = len(chains[chain]["cells"]) - 1 - int(item["shift"])
            where += f", shift {item['shift']} (chain{chain}.{position} {chains[chain]['cells'][position]})"
        print(f"pattern_check {mode} mismatch: pattern {item.get('pattern')}, {where}, "
              f"expected {item.get('expected')}, got {item.get('got')}")
    if mismatches > len(listed):
        print(f"pattern_check {mode}: {mismatches - len(listed)} more mismatches not listed")
    if getattr(args, "record", False) and not problems:
        merge_records(folders, Path(args.out) / "record.txt")
    shown = "" if mode == "direct" else f" ({grouped(strobes)} at scan_out)"
    memory = [slot for slot in slots if (pulses_of(data["patterns"][slot]) or 0) > 1]
    print(f"pattern_check {mode}: {len(memory)} of the {len(slots)} patterns are memory patterns"
          + (f" ({ranges(memory)}), with {grouped(unknowns)} SRAM accesses of unknown enable or address made unknown"
             if memory else ""))
    print(f"pattern_check {mode}: {len(slots)} patterns, {grouped(compared)} bits compared{shown}, "
          f"{grouped(mismatches)} mismatches, {time.time() - started:.0f} s")
    for problem in problems:
        print(f"pattern_check {mode}: FAIL {problem}")
    if compared == 0:
        problems.append("no bit compared")
        print(f"pattern_check {mode}: FAIL no bit compared")
    return 1 if problems or mismatches else 0


def merge_records(folders, path):
    with open(path, "w") as merged:
        for folder in folders:
            record = folder / "record.txt"
            if not record.is_file():
                fail(f"missing file {record}")
            merged.write(record.read_text())


# FAULTS

CLASSES = ("DS", "DC", "UT", "UU", "UR", "AU", "PD", "ND")
UNTESTABLE = ("UT", "UU", "UR", "AU")


class Fault:
    def __init__(self, line, number):
        parts = line.split(None, 6)
        if len(parts) < 6:
            fail(f"faults line {number}: unparsed: {line}")
        self.line = line
        self.number = number
        self.kind, self.site, self.polarity, self.domain, self.unit, equivalents = parts[:6]
        self.detail = parts[6] if len(parts) == 7 else ""
        if self.kind not in CLASSES:
            fail(f"faults line {number}: class {self.kind}")
        if self.polarity not in ("sa0", "sa1"):
            fail(f"faults line {number}: polarity {self.polarity}")
        # A site that reaches flops of both clocks is counted under both
        if self.domain not in CLOCKS + ("none", "both"):
            fail(f"faults line {number}: domain {self.domain}")
        if not equivalents.isdigit() or int(equivalents) < 1:
            fail(f"faults line {number}: equivalents {equivalents}")
        if "/" not in self.site:
            fail(f"faults line {number}: site {self.site}")
        self.instance, self.pin = self.site.rsplit("/", 1)
        self.value = 0 if self.polarity == "sa0" else 1
        self.pattern = self.point = self.by = None
        if self.kind in ("DS", "PD", "DC"):
            # The ATPG ends a DC detail with the way it found the fault
            match = re.fullmatch(r"pattern=(\d+) at=(chain\d+\.\d+|out:\S+|scan_out\[\d+\])"
                                 + (r"(?: by=(simulation|constant_unload))?" if self.kind == "DC" else ""), self.detail)
            if match is None:
                fail(f"faults line {number}: detail of a {self.kind} fault: {self.detail}")
            self.pattern, self.point = int(match.group(1)), match.group(2)
            self.by = match.group(3) if self.kind == "DC" else None
            # A PD fault of the chain test is named by its scan_out as a DC fault is
            chain_test = self.point.startswith("scan_out[")
            if (self.kind == "DC" and not chain_test) or (self.kind == "DS" and chain_test) \
                    or (chain_test and self.pattern != 0):
                fail(f"faults line {number}: {self.kind} fault observed at {self.point} in pattern {self.pattern}")
            if self.kind == "DC" and self.pattern != 0:
                fail(f"faults line {number}: DC fault in pattern {self.pattern}, not the chain test")
        if self.kind in UNTESTABLE and not self.detail.startswith("proof="):
            fail(f"faults line {number}: {self.kind} fault without proof: {self.detail}")

    def __str__(self):
        return f"{self.site} {self.polarity}"

    hits = None


def read_faults(path, netlist):
    if not Path(path).is_file():
        fail(f"missing file {path}")
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("#") or netlist.sha256 not in lines[0]:
        fail(f"{path}: the first line does not name the netlist's SHA-256 {netlist.sha256}")
    faults = []
    seen = set()
    for number, line in enumerate(lines[1:], start=2):
        if line.startswith("#"):
            continue
        fault = Fault(line, number)
        if fault.instance == "port":
            if fault.pin not in netlist.port_bits("input") + netlist.port_bits("output"):
                fail(f"{path} line {number}: no port {fault.pin}")
        else:
            instance = netlist.by_name.get(fault.instance)
            if instance is None:
                fail(f"{path} line {number}: no instance {fault.instance}")
            if fault.pin not in netlist.direction[instance.cell]:
                fail(f"{path} line {number}: {instance.cell} has no pin {fault.pin}")
            if instance.cell.startswith("RM_IHPSG13_"):
                fail(f"{path} line {number}: an SRAM pin is not a fault site")
        key = (fault.site, fault.polarity)
        if key in seen:
            fail(f"{path} line {number}: {fault} listed twice")
        seen.add(key)
        faults.append(fault)
    if not faults:
        fail(f"{path}: no faults")
    return faults


def stratified(faults, count, generator):
    strata = {}
    for fault in faults:
        strata.setdefault((fault.unit, fault.domain), []).append(fault)
    for members in strata.values():
        generator.shuffle(members)
    chosen = []
    keys = sorted(strata)
    while len(chosen) < min(count, len(faults)):
        for key in keys:
            if strata[key] and len(chosen) < count:
                chosen.append(strata[key].pop())
    return chosen


def on_clock_network(fault, netlist):
    if fault.instance == "port":
        return fault.pin in CLOCKS
    cell = netlist.by_name[fault.instance].cell
    return fault.unit == "clock_tree" or fault.pin in ("CLK", "GCLK") or cell.startswith("sg13g2_slgcp_")


def sample_faults(faults, args, clocks, memory=(), netlist=None):
    generator = random.Random(args.seed)
    if args.pick:
        if not Path(args.pick).is_file():
            fail(f"missing file {args.pick}")
        wanted = [line.strip() for line in Path(args.pick).read_text().splitlines() if line.strip()]
        by_key = {str(fault): fault for fault in faults}
        missing = [key for key in wanted if key not in by_key]
        if missing:
            fail(f"{args.pick}: {missing[0]} is not in the fault list")
        picked = [by_key[key] for key in wanted]
        return [fault for fault in picked if fault.kind == "DS"], [fault for fault in picked if fault.kind == "DC"], \
            [fault for fault in picked if fault.kind not in ("DS", "DC")]
    by_class = {kind: [fault for fault in faults if fault.kind == kind] for kind in CLASSES}
    detected = stratified(by_class["DS"], args.ds, generator)
    # Faults that only a memory pattern detects are added until the sample holds enough of them
    memory = set(memory)
    short = args.memory_ds - sum(fault.pattern in memory for fault in detected)
    if short > 0:
        chosen = {id(fault) for fault in detected}
        detected += stratified([fault for fault in by_class["DS"] if fault.pattern in memory
                                and id(fault) not in chosen], short, generator)
    # One DC fault a chain, the chains drawn in turn from each clock domain
    by_point = {}
    for fault in by_class["DC"]:
        by_point.setdefault(fault.point, []).append(fault)
    turns = {}
    for point in sorted(by_point):
        turns.setdefault(clocks.get(point), []).append(point)
    for points in turns.values():
        generator.shuffle(points)
    order = []
    while any(turns.values()):
        for domain in sorted(turns, key=str):
            if turns[domain]:
                order.append(turns[domain].pop())
    chain_test = []
    while len(chain_test) < min(args.dc, len(by_class["DC"])):
        for point in order:
            if by_point[point] and len(chain_test) < args.dc:
                chain_test.append(by_point[point].pop(generator.randrange(len(by_point[point]))))
    # Faults on the clock network, which the ATPG finds by the constant unload of a chain
    clocked = [fault for members in by_point.values() for fault in members if on_clock_network(fault, netlist)]
    generator.shuffle(clocked)
    chain_test += clocked[:args.dc_clock]
    # DC faults that an earlier list holds in another class, so that a change of the chain-test simulation is
    # checked where it adds detections
    if args.dc_new:
        if not args.baseline or not Path(args.baseline).is_file():
            fail(f"--dc-new needs an earlier fault list, not {args.baseline}")
        lines = Path(args.baseline).read_text().splitlines()
        if not lines or netlist.sha256 not in lines[0]:
            fail(f"{args.baseline}: the first line does not name the netlist's SHA-256 {netlist.sha256}")
        before = {}
        for number, line in enumerate(lines[1:], start=2):
            if line.startswith("#"):
                continue
            parts = line.split()
            if len(parts) < 6 or parts[0] not in CLASSES or parts[2] not in ("sa0", "sa1"):
                fail(f"{args.baseline} line {number}: unparsed: {line}")
            before[(parts[1], parts[2])] = parts[0]
        chosen = {id(fault) for fault in chain_test}
        added = [fault for fault in by_class["DC"] if before.get((fault.site, fault.polarity)) not in (None, "DC")
                 and id(fault) not in chosen]
        if len(added) < args.dc_new:
            fail(f"{len(added)} DC faults are in another class in {args.baseline}, {args.dc_new} asked")
        generator.shuffle(added)
        chain_test += added[:args.dc_new]
    listed = []
    for kind in UNTESTABLE:
        listed += stratified(by_class[kind], args.untestable, generator)
    return detected, chain_test, listed



# STRUCTURAL CLAIMS
# UT and UU claims are checked on the netlist: a tied site must carry its stuck value as a constant from
# the tie cells, and an unused site must have no path to a scan cell or an output. A memory pattern can
# write a word and read it back, so a path goes on from every input of a macro to every output of it.

def evaluate(function, values):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()]", function)
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            value = primary()
            return None if value is None else 1 - value
        if token == "(":
            value = expression()
            position += 1
            return value
        if token in "01":
            return int(token)
        return values.get(token)

    def term():
        nonlocal position
        value = primary()
        while position < len(tokens) and tokens[position] == "*":
            position += 1
            other = primary()
            value = 0 if 0 in (value, other) else (None if None in (value, other) else 1)
        return value

    def exclusive():
        nonlocal position
        value = term()
        while position < len(tokens) and tokens[position] == "^":
            position += 1
            other = term()
            value = None if None in (value, other) else value ^ other
        return value

    def expression():
        nonlocal position
        value = exclusive()
        while position < len(tokens) and tokens[position] == "+":
            position += 1
            other = exclusive()
            value = 1 if 1 in (value, other) else (None if None in (value, other) else 0)
        return value

    return expression()


def combinational(netlist, instance):
    pins = netlist.liberty.get(instance.cell, {})
    outputs = {pin: data.get("function") for pin, data in pins.items() if data.get("direction") == "output"}
    if not outputs or any(function is None or "IQ" in function for function in outputs.values()):
        return None
    return outputs


def constants(netlist):
    value = {}
    pending = [instance for instance in netlist.instances if combinational(netlist, instance)]
    while pending:
        touched = []
        for instance in pending:
            inputs = {pin: value.get(nets[0]) for pin, nets in instance.pins.items()
                      if netlist.direction[instance.cell].get(pin) == "input" and nets}
            for pin, function in combinational(netlist, instance).items():
                nets = instance.pins.get(pin)
                if not nets or nets[0] in value:
                    continue
                result = evaluate(function, inputs)
                if result is not None:
                    value[nets[0]] = result
                    touched.append(nets[0])
        pending = list({id(load): load for net in touched for load, _ in netlist.loads.get(net, [])
                        if load != "port" and combinational(netlist, load)}.values())
    return value


def used_nets(netlist, through_sram=True):
    used = set()
    work = []
    for net, loads in netlist.loads.items():
        for load, pin in loads:
            if load == "port" or is_scan_flop(load):
                work.append(net)
                break
    while work:
        net = work.pop()
        if net in used:
            continue
        used.add(net)
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] == "port" or is_scan_flop(driver[0]):
            continue
        instance = driver[0]
        if instance.cell.startswith("RM_IHPSG13_") and not through_sram:
            continue
        for pin, nets in instance.pins.items():
            if netlist.direction[instance.cell].get(pin) == "input":
                work.extend(net for net in nets if "'" not in net)
    return used


def site_nets(netlist, fault):
    """Returns the net at the site and the nets through which the site reaches further."""
    if fault.instance == "port":
        return fault.pin, [fault.pin]
    instance = netlist.by_name[fault.instance]
    nets = instance.pins.get(fault.pin, [])
    net = nets[0] if nets else None
    if netlist.direction[instance.cell][fault.pin] == "output":
        return net, [net] if net else []
    outputs = [nets[0] for pin, nets in instance.pins.items()
               if netlist.direction[instance.cell].get(pin) == "output" and nets]
    return net, outputs


def structural_claims(netlist, faults):
    value = constants(netlist)
    used = used_nets(netlist)
    outputs = set(netlist.port_bits("output"))
    problems = []
    held = {"UT": 0, "UU": 0}
    for fault in faults:
        if fault.kind == "UT":
            net, _ = site_nets(netlist, fault)
            carried = value.get(net)
            instance = netlist.by_name.get(fault.instance)
            if net is None and instance is not None and combinational(netlist, instance):
                inputs = {pin: value.get(nets[0]) for pin, nets in instance.pins.items()
                          if netlist.direction[instance.cell].get(pin) == "input" and nets}
                carried = evaluate(combinational(netlist, instance).get(fault.pin, ""), inputs)
            if carried == fault.value:
                held["UT"] += 1
            else:
                problems.append(f"UT claim does not hold: {fault} ({fault.unit}), the site carries "
                                f"{'no constant' if carried is None else carried}")
        elif fault.kind == "UU":
            if fault.instance == "port" and fault.pin in outputs:
                reached = True
            elif fault.instance != "port" and (is_scan_flop(netlist.by_name[fault.instance])):
                reached = True
            else:
                _, nets = site_nets(netlist, fault)
                reached = any(net in used for net in nets)
            if reached:
                problems.append(f"UU claim does not hold: {fault} ({fault.unit}) reaches a scan cell or an output")
            else:
                held["UU"] += 1
    return held, problems


FAULT_RUN = r"""    // FAULT RUNS
    localparam int FAULTS = @FAULTS@;
    int fault_slot [FAULTS];
    int fault_point [FAULTS];
    logic [CELLS-1:0] good_state;
    logic [OUTPUTS-1:0] good_outputs;
    logic [CELLS-1:0] bad_state;
    logic [OUTPUTS-1:0] bad_outputs;

    function automatic string point_text(int point);
        if (point >= 0)
            return $sformatf("chain%0d.%0d", chain_of(point), point - CHAIN_START[chain_of(point)]);
        return $sformatf("out:%0d", -1 - point);
    endfunction

    // A point counts only where both machines hold 0 or 1 and differ
    task automatic report_capture(input int fault);
        int slot;
        int point;
        int differing;
        int first;
        logic expected;
        logic good;
        logic bad;
        slot = fault_slot[fault];
        point = fault_point[fault];
        differing = 0;
        first = CELLS;
        for (int flop = 0; flop < CELLS; flop++)
            if ((good_state[flop] === 1'b0 || good_state[flop] === 1'b1) && bad_state[flop] === !good_state[flop]) begin
                differing++;
                if (first == CELLS)
                    first = flop;
            end
        for (int bit_index = 0; bit_index < OUTPUTS; bit_index++)
            if ((good_outputs[bit_index] === 1'b0 || good_outputs[bit_index] === 1'b1)
                    && bad_outputs[bit_index] === !good_outputs[bit_index]) begin
                differing++;
                if (first == CELLS)
                    first = -1 - bit_index;
            end
        if (point >= 0) begin
            expected = unload_memory[slot][point];
            good = good_state[point];
            bad = bad_state[point];
        end else begin
            expected = output_memory[slot][-1 - point];
            good = good_outputs[-1 - point];
            bad = bad_outputs[-1 - point];
        end
        $display("pattern_check fault index=%0d pattern=%0d at=%s expected=%b good=%b got=%b differing=%0d first=%s",
                 fault, pattern_number[slot], point_text(point), expected, good, bad, differing,
                 first == CELLS ? "none" : point_text(first));
    endtask

    int chain_fault;
    logic ready = 1'b0;

    function automatic string hits_text();
        string text;
        text = "";
        for (int chain = 0; chain < CHAINS; chain++)
            text = {text, $sformatf(" chain%0d=%0d", chain, chain_hits[chain])};
        return text;
    endfunction

    initial begin
@READ@
        $readmemb("scan_in.mem", scan_in_memory);
        $readmemb("scan_out.mem", scan_out_memory);
        begin
            int file;
            file = $fopen("faults.mem", "r");
            for (int fault = 0; fault < FAULTS; fault++)
                if ($fscanf(file, "%d %d", fault_slot[fault], fault_point[fault]) != 2)
                    $display("pattern_check data_error faults.mem line %0d", fault + 1);
            $fclose(file);
        end
        unloaded[0] = -1;
        unloaded[1] = 0;
        stimulus = SHIFT_INPUTS;
        ready = 1'b1;
    end

@RUN@
"""

FAULT_CHAIN = r"""    // Rising edges at the scan cells' clock pins, an edge to or from X included, counted after time 0
    // where the fault itself switches on
    localparam int CLOCK_PINS = @CLOCK_PINS@;
    int clock_edges [CLOCK_PINS] = '{default: 0};
@CLOCK_MONITORS@

    // The fault acts from time 0, through the load of the chain test and its unload
    initial begin
        wait (ready);
        if (!$value$plusargs("chain_fault=%d", chain_fault))
            $display("pattern_check data_error no chain_fault given");
        fault_on(chain_fault);
        load_unload(0);
        load_unload(1);
        $display("pattern_check chain_hits index=%0d %s", chain_fault, hits_text());
        for (int chain = 0; chain < CHAINS; chain++)
            $display("pattern_check unload index=%0d chain=%0d bits=%b", chain_fault, chain, unload_seen[chain]);
        for (int clock = 0; clock < CLOCK_PINS; clock++)
            $display("pattern_check clock_edges index=%0d pin=%0d edges=%0d", chain_fault, clock, clock_edges[clock]);
        $display("pattern_check end");
        $finish;
    end
"""

FAULT_CAPTURE = r"""    initial begin
        wait (ready);
        for (int fault = 0; fault < FAULTS; fault++) begin
            direct_load(fault_slot[fault], -1);
            capture(fault_slot[fault]);
            sample_state();
            good_state = state;
            good_outputs = strobed;
            direct_load(fault_slot[fault], fault);
            capture(fault_slot[fault]);
            sample_state();
            bad_state = state;
            bad_outputs = strobed;
            fault_off(fault);
            report_capture(fault);
        end
        $display("pattern_check loads count=%0d errors=%0d", loads, load_errors);
        $display("pattern_check end");
        $finish;
    end
"""


def rewire_inputs(netlist, pins, path):
    """Writes a copy of the netlist in which each faulted input pin hangs on a wire of its own."""
    text = netlist.text
    edits = []
    wires = {}
    for number, (instance, pin) in enumerate(sorted(pins)):
        cell = netlist.by_name[instance]
        written = "\\" + instance + " " if not re.fullmatch(r"[A-Za-z_][\w$]*", instance) else instance + " "
        match = re.search(r"(?m)^\s*" + re.escape(cell.cell) + r"\s+" + re.escape(written), text)
        if match is None:
            fail(f"netlist: instance {instance} not found in the text")
        body = text.index(";", match.end())
        connection = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(\s*([^()]*?)\s*\)").search(text, match.end(), body)
        if connection is None:
            fail(f"netlist: pin {pin} of {instance} is not connected")
        wire = f"pattern_fault_{number}"
        edits.append((connection.start(1), connection.end(1), wire, connection.group(1)))
        wires[(instance, pin)] = wire
    header = text.index(";", text.index("module")) + 1
    pieces = [text[:header], "\n"]
    pieces += [f" wire {wire};\n" for wire in sorted(wires.values())]
    last = header
    assigns = []
    for start, end, wire, original in sorted(edits):
        pieces.append(text[last:start])
        pieces.append(wire)
        assigns.append(f" assign {wire} = {original} ;\n")
        last = end
    pieces.append(text[last:])
    copy = "".join(pieces)
    position = copy.rindex("endmodule")
    copy = copy[:position] + "".join(assigns) + copy[position:]
    Path(path).write_text(copy)
    return wires


def fault_actions(fault, netlist, data, wires):
    if fault.instance == "port":
        if fault.pin in data["outputs"]:
            bit = data["outputs"].index(fault.pin)
            return (f"output_fault_on[{bit}] = 1'b1; output_fault_value[{bit}] = 1'b{fault.value};",
                    f"output_fault_on[{bit}] = 1'b0;")
        return f"force dut.{fault.pin} = 1'b{fault.value};", f"release dut.{fault.pin};"
    instance = netlist.by_name[fault.instance]
    if netlist.direction[instance.cell][fault.pin] == "input":
        wire = wires[(fault.instance, fault.pin)]
        return f"force dut.{wire} = 1'b{fault.value};", f"release dut.{wire};"
    nets = instance.pins.get(fault.pin, [])
    if not nets:
        return "", ""
    return f"force {sv_name(nets[0])} = 1'b{fault.value};", f"release {sv_name(nets[0])};"


def encode_point(point, data, starts):
    if point.startswith("out:"):
        if point[4:] not in data["outputs"]:
            fail(f"no output {point[4:]}")
        return -1 - data["outputs"].index(point[4:])
    match = re.fullmatch(r"chain(\d+)\.(\d+)", point)
    chain, position = int(match.group(1)), int(match.group(2))
    if chain >= len(data["chains"]) or position >= len(data["chains"][chain]["cells"]):
        fail(f"no scan cell {point}")
    return starts[chain] + position


def fault_run(args):
    started = time.time()
    netlist = load_design(args.netlist)
    chains = trace_chains(netlist)
    data = read_patterns(args.patterns, netlist, chains)
    faults = read_faults(args.faults, netlist)
    clocks = {chain["scan_out"]: chain["clock"] for chain in chains}
    memory = memory_patterns(data)
    detected, chain_test, listed = sample_faults(faults, args, clocks, memory, netlist)
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    problems = []
    counts = {kind: sum(fault.kind == kind for fault in faults) for kind in CLASSES}
    print("pattern_check faults: " + ", ".join(f"{kind} {grouped(counts[kind])}" for kind in CLASSES)
          + f" in {args.faults}")

    units = sorted({fault.unit for fault in detected})
    domains = {domain: sum(fault.domain == domain for fault in detected) for domain in CLOCKS + ("both", "none")}
    print(f"pattern_check faults sample: {len(detected)} DS faults (seed {args.seed}) over {len(units)} units "
          f"({', '.join(units)}), " + ", ".join(f"{count} on {domain}" for domain, count in domains.items()))
    if memory:
        print(f"pattern_check faults sample: {sum(fault.pattern in memory for fault in detected)} of the DS faults "
              f"are detected by memory patterns, of {grouped(sum(fault.kind == 'DS' and fault.pattern in memory for fault in faults))} "
              f"in the list ({len(memory)} memory patterns)")
    else:
        print(f"pattern_check faults sample: no memory pattern in {args.patterns}, so no DS fault of one")
    print(f"pattern_check faults sample: {len(chain_test)} DC faults at "
          + ", ".join(sorted({fault.point for fault in chain_test}))
          + f", {sum(on_clock_network(fault, netlist) for fault in chain_test)} of them on the clock network")
    if args.dc_new:
        print(f"pattern_check faults sample: the last {args.dc_new} DC faults are in another class in {args.baseline}")
    for kind in UNTESTABLE:
        if not any(fault.kind == kind for fault in faults):
            print(f"pattern_check faults {kind}: none in the list")
    for fault in listed:
        print(f"pattern_check faults {fault.kind}: {fault} ({fault.unit}, {fault.domain}) {fault.detail}")
    held, claims = structural_claims(netlist, faults)
    print(f"pattern_check faults structure: {grouped(held['UT'])} of {grouped(counts['UT'])} UT claims carry their "
          f"value from tie cells, {grouped(held['UU'])} of {grouped(counts['UU'])} UU claims reach no scan cell or output")
    problems += claims[:20]
    if len(claims) > 20:
        problems.append(f"{len(claims) - 20} more UT or UU claims do not hold")

    patterns = data["patterns"]
    for fault in detected + chain_test:
        if fault.pattern >= len(patterns):
            fail(f"{fault}: no pattern {fault.pattern}")
        if fault.kind == "DS" and patterns[fault.pattern]["kind"] != "capture":
            fail(f"{fault}: pattern {fault.pattern} is not a capture pattern")
        if fault.kind == "DC" and patterns[0]["kind"] != "chain":
            fail(f"{fault}: pattern 0 is not the chain test")
    slots = sorted({0} | {fault.pattern for fault in detected})
    starts = [0]
    for chain in chains:
        starts.append(starts[-1] + len(chain["cells"]))
    sampled = detected + chain_test
    pins = {(fault.instance, fault.pin) for fault in sampled if fault.instance != "port"
            and netlist.direction[netlist.by_name[fault.instance].cell][fault.pin] == "input"}
    wires = rewire_inputs(netlist, pins, folder / "netlist.v")
    # The signal at each scan cell's clock pin, a faulted pin's own wire where there is one
    cell_clock = {}
    for chain in chains:
        for name in chain["cells"]:
            wire = wires.get((name, "CLK"))
            cell_clock[name] = f"dut.{wire}" if wire else sv_name(netlist.by_name[name].pins["CLK"][0])
    clock_signals = sorted(set(cell_clock.values()))
    clock_number = {signal: number for number, signal in enumerate(clock_signals)}
    # The chain-test faults get a bench without the direct load, since its forces on every SCD net made the
    # simulator about six times slower in shift
    sram_nets = sram_output_nets(netlist)
    jobs = []
    for name, members, run in (("capture", detected, FAULT_CAPTURE), ("chain", chain_test, FAULT_CHAIN)):
        if not members:
            continue
        bench = folder / name
        bench.mkdir(exist_ok=True)
        on, off = [], []
        with open(bench / "faults.mem", "w") as handle:
            for index, fault in enumerate(members):
                force, release = fault_actions(fault, netlist, data, wires)
                on.append(f"            {index}: begin {force} end")
                off.append(f"            {index}: begin {release} end")
                if fault.kind == "DS":
                    handle.write(f"{slots.index(fault.pattern)} {encode_point(fault.point, data, starts)}\n")
                else:
                    handle.write("-1 0\n")
        write_memories(bench, data, slots)
        with open(bench / "scan_in.mem", "w") as scan_in, open(bench / "scan_out.mem", "w") as scan_out:
            # the unload of the chain test shifts in the first capture pattern's load, as on the tester
            following = patterns[1]["load"] if len(patterns) > 1 else None
            for load, unload in ((patterns[0]["load"], None), (following, patterns[0]["unload"])):
                streams_in, streams_out = serial_streams(chains, load, unload)
                scan_in.write("".join(vector_literal(stream) + "\n" for stream in streams_in))
                scan_out.write("".join(vector_literal(stream) + "\n" for stream in streams_out))
        procedure = (SERIAL_TASKS + FAULT_RUN).replace("@READ@", READ_MEMORIES).replace("@OPERATIONS@", "2") \
            .replace("@FAULTS@", str(len(members))).replace("@RUN@", run)
        if name == "chain":
            monitors = "\n".join(f"    always @(posedge {signal}) if ($time > 0) clock_edges[{number}]++;"
                                  for number, signal in enumerate(clock_signals))
            procedure = procedure.replace("@CLOCK_PINS@", str(len(clock_signals))).replace("@CLOCK_MONITORS@", monitors)
        (bench / "tb.sv").write_text(bench_text(netlist, chains, data, slots, procedure, sram_nets,
                                                direct=name == "capture", fault_on=on, fault_off=off))
        simulator_files(bench, folder / "netlist.v", netlist)
        if name == "capture":
            jobs.append((bench, [], "sim.log"))
        else:
            jobs += [(bench, [f"+chain_fault={number}"], f"fault{number}.log") for number in range(len(members))]
    results = run_parallel(jobs, args.jobs)

    confirmed = {"DS": 0, "DC": 0}
    if detected:
        lines, run_problems = read_log(folder / "capture" / "sim.log", results[0][0])
        problems += run_problems
    else:
        lines = {}
    loads = fields(lines.get("loads", [""])[-1])
    if detected and (int(loads.get("errors", 1)) != 0 or int(loads.get("count", 0)) != len(detected)):
        problems.append(f"direct load: {loads.get('errors')} wrong cells in {loads.get('count')} loads")
    reports = {int(fields(text)["index"]): fields(text) for text in lines.get("fault", [])}
    for index, fault in enumerate(detected):
        report = reports.get(index)
        where = f"{fault} ({fault.unit}, {fault.domain}) pattern {fault.pattern} at {point_name(fault.point, data)}"
        if report is None:
            problems.append(f"{where}: no result")
            continue
        first = point_name(report["first"], data)
        text = (f"{where}: expected {report['expected']}, good {report['good']}, faulty {report['got']}, "
                f"{report['differing']} points differ, first {first}")
        if report["expected"] in "01" and report["good"] == report["expected"] and report["got"] in "01" \
                and report["got"] != report["expected"]:
            confirmed["DS"] += 1
            print(f"pattern_check faults DS confirmed: {text}")
        else:
            problems.append(f"DS not confirmed: {text}")
    # A fault that leaves registers unclocked shows only X at scan_out from X at power-up. Such a fault
    # runs again with every register starting at 0 and at 1, and counts as found by the chain test only
    # when both starts give a wrong 0 or 1 at its scan_out.
    def chain_hits(log, status):
        lines, run_problems = read_log(log, status)
        problems.extend(run_problems)
        hits = fields(lines.get("chain_hits", [""])[-1])
        for text in lines.get("unload", []):
            item = fields(text)
            hits["unload" + item["chain"]] = item["bits"][::-1].upper()
        edges = {int(fields(text)["pin"]): int(fields(text)["edges"]) for text in lines.get("clock_edges", [])}
        hits["unclocked"] = [[place for place, name in enumerate(chain["cells"])
                              if edges.get(clock_number[cell_clock[name]], 1) == 0] for chain in chains]
        hits["edges_read"] = len(edges) == len(clock_signals)
        return hits

    # The ATPG calls a fault DC by the constant-unload argument when it stops every pulse at some scan
    # cells of a chain. Such a cell never changes, and every bit of the chain passes through it in the
    # load or the unload of the chain test, so the unload is one value repeated while the expected
    # sequence holds both. The run from X must show exactly that: every compared bit X, or all equal.
    _, expected_streams = serial_streams(chains, None, patterns[0]["unload"])

    def unloaded(hits, chain_index):
        stream = hits.get(f"unload{chain_index}", "")
        if len(stream) != shift_count(chains):
            return None
        return [stream[shift] for shift in range(len(stream)) if expected_streams[chain_index][shift] != "X"]

    def described(values):
        if values is None:
            return "not recorded"
        counts = {value: values.count(value) for value in sorted(set(values))}
        return ", ".join(f"{count} {value}" for value, count in counts.items())

    unknown = []
    for number, fault in enumerate(chain_test):
        hits = chain_hits(folder / "chain" / f"fault{number}.log", results[bool(detected) + number][0])
        chain = "chain" + fault.point[len("scan_out["):-1]
        if chain in hits and int(hits[chain]) == 0:
            unknown.append(number)
        chain_test[number].hits = hits
    starts = {"zeros": "PATTERN_SIM_ZEROS", "ones": "PATTERN_SIM_ONES"}
    jobs = [(folder / "chain", [f"+chain_fault={number}"], f"fault{number}_{start}.log", variable)
            for number in unknown for start, variable in starts.items()]
    results = dict(zip([(number, start) for number in unknown for start in starts], run_parallel(jobs, args.jobs)))
    known_starts = 0
    for number, fault in enumerate(chain_test):
        chain = "chain" + fault.point[len("scan_out["):-1]
        where = f"{fault} ({fault.unit}, {fault.domain}) pattern 0 at {fault.point}" + (f" by={fault.by}" if fault.by else "")
        runs = {"X": fault.hits}
        if number in unknown:
            for start in starts:
                runs[start] = chain_hits(folder / "chain" / f"fault{number}_{start}.log", results[(number, start)][0])
        if any(chain not in hits for hits in runs.values()):
            problems.append(f"{where}: no result")
            continue
        summary = "; ".join(f"from {start}: " + (", ".join(f"{key} {value}" for key, value in hits.items()
                                                              if key.startswith("chain") and value != "0") or "none")
                            for start, hits in runs.items())
        chain_index = int(chain[len("chain"):])
        streams = {start: unloaded(hits, chain_index) for start, hits in runs.items()}
        expected_values = [value for value in expected_streams[chain_index] if value != "X"]
        unload_text = "; ".join(f"from {start}: {described(values)}" for start, values in streams.items())
        if int(runs["X"][chain]) > 0:
            confirmed["DC"] += 1
            print(f"pattern_check faults DC confirmed: {where}: wrong bits at scan_out by chain, {summary}")
            continue
        # A fault that the ATPG found by simulation must show a wrong 0 or 1 from X
        if fault.by == "simulation":
            problems.append(f"DC by=simulation without a wrong bit from X: {where}: wrong bits at scan_out by chain, "
                            f"{summary}")
            continue
        if not (number in unknown and all(int(runs[start][chain]) > 0 for start in starts)):
            problems.append(f"DC not confirmed: {where}: wrong bits at scan_out by chain, {summary}")
            continue
        # From the known starts each unload must be one value as well
        constant = streams["X"] is not None and len(set(streams["X"])) == 1 and streams["X"][0] in "X01" \
            and all(streams[start] is not None and len(set(streams[start])) == 1 and streams[start][0] in "01"
                    for start in starts) and set(expected_values) == {"0", "1"}
        if not runs["X"]["edges_read"]:
            problems.append(f"{where}: clock edges not read")
            continue
        # The cells that never see a clock edge are reported, since the argument rests on them
        unclocked = runs["X"]["unclocked"][chain_index]
        stopped = (f"{len(unclocked)} cells of {chain} see no clock edge from X, first at position {unclocked[0]}"
                   if unclocked else f"every cell of {chain} sees a clock edge from X")
        if constant:
            confirmed["DC"] += 1
            known_starts += 1
            print(f"pattern_check faults DC by the constant-unload argument: {where}: unload of {chain} "
                  f"{unload_text}; expected {described(expected_values)}; {stopped}; wrong bits at scan_out by chain, "
                  f"{summary}")
        else:
            problems.append(f"DC constant-unload argument does not hold: {where}: unload of {chain} {unload_text}; "
                            f"expected {described(expected_values)}")
    for problem in problems:
        print(f"pattern_check faults: FAIL {problem}")
    print(f"pattern_check faults: {confirmed['DS']} of {len(detected)} DS faults and {confirmed['DC']} of "
          f"{len(chain_test)} DC faults confirmed ({known_starts} of them DC by the constant-unload argument), "
          f"{len(listed)} untestable faults listed, {time.time() - started:.0f} s")
    if not args.pick and (len(detected) < args.ds or len(chain_test) < min(args.dc, 1)):
        problems.append("too few faults checked")
        print(f"pattern_check faults: FAIL too few faults checked ({len(detected)} DS of {args.ds} asked, "
              f"{len(chain_test)} DC of {args.dc})")
    return 1 if problems else 0


# DEVELOPMENT SET
# Random loads and inputs whose expected values come from one direct run, for use until the ATPG
# writes its own patterns

def dev_stimulus(args):
    netlist = load_design(args.netlist)
    chains = trace_chains(netlist)
    inputs = [bit for bit in netlist.port_bits("input") if bit not in CLOCKS]
    outputs = netlist.port_bits("output")
    generator = random.Random(args.seed)
    flush = ["".join("0011"[position % 4] for position in range(len(chain["cells"]))) for chain in chains]
    patterns = [{"index": 0, "kind": "chain", "capture_clock": None, "load": flush, "inputs": None,
                 "outputs": None, "unload": flush}]
    for index in range(1, args.captures + 1):
        values = []
        for name in inputs:
            if name in HELD:
                values.append(HELD[name])
            elif name == "scan_en":
                values.append("0")
            elif name == "core_rst_n":
                values.append("0" if generator.random() < 0.1 else "1")
            else:
                values.append(generator.choice("01"))
        patterns.append({
            "index": index,
            "kind": "capture",
            "capture_clock": "fabric_clk" if index % 4 == 2 else "core_clk",
            "load": ["".join(generator.choice("01") for _ in chain["cells"]) for chain in chains],
            "inputs": "".join(values),
            "outputs": "X" * len(outputs),
            "unload": ["X" * len(chain["cells"]) for chain in chains],
        })
    data = {
        "format": "marsabit-shb patterns 1",
        "netlist": netlist.path,
        "netlist_sha256": netlist.sha256,
        "inputs": inputs,
        "outputs": outputs,
        "chains": [{key: chain[key] for key in ("index", "scan_in", "scan_out", "clock", "cells", "inverted")}
                   for chain in chains],
        "patterns": patterns,
    }
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(json.dumps(data, indent=1) + "\n")
    print(f"pattern_check dev: {len(patterns)} patterns written to {args.output}")
    return 0


def dev_expect(args):
    data = json.loads(Path(args.stimulus).read_text())
    lengths = [len(chain["cells"]) for chain in data["chains"]]
    seen = set()
    for line in Path(args.record).read_text().splitlines():
        number, state, strobed = line.split()
        pattern = data["patterns"][int(number)]
        state = state[::-1].upper().replace("Z", "X")
        strobed = strobed[::-1].upper().replace("Z", "X")
        if len(state) != sum(lengths) or len(strobed) != len(data["outputs"]):
            fail(f"{args.record}: line of pattern {number} has the wrong width")
        if pattern["kind"] == "capture":
            start = 0
            unload = []
            for length in lengths:
                unload.append(state[start:start + length])
                start += length
            pattern["unload"] = unload
            pattern["outputs"] = strobed
        seen.add(int(number))
    if seen != set(range(len(data["patterns"]))):
        fail(f"{args.record}: records {len(seen)} of {len(data['patterns'])} patterns")
    Path(args.output).write_text(json.dumps(data, indent=1) + "\n")
    known = sum(text.count("0") + text.count("1") for pattern in data["patterns"] if pattern["kind"] == "capture"
                for text in pattern["unload"] + [pattern["outputs"]])
    print(f"pattern_check dev: expected values of {len(seen)} patterns written to {args.output}, {grouped(known)} known bits")
    return 0



def sram_fed(netlist):
    """Returns for each macro the scan cells that its outputs reach through logic alone."""
    reached = {}
    for instance in netlist.instances:
        if not instance.cell.startswith("RM_IHPSG13_"):
            continue
        cells = set()
        work = [net for pin, nets in instance.pins.items() if netlist.direction[instance.cell][pin] == "output"
                for net in nets if "'" not in net]
        seen = set()
        while work:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, _ in netlist.loads.get(net, []):
                if load == "port":
                    continue
                if is_scan_flop(load):
                    cells.add(load.name)
                elif combinational(netlist, load):
                    work += [nets[0] for pin, nets in load.pins.items()
                             if netlist.direction[load.cell].get(pin) == "output" and nets]
        reached[instance.name] = cells
    return reached


# MEMORY DEVELOPMENT SET
# Random three-pulse candidates run once with the SRAM accesses traced. The candidates in which a macro
# writes a word at the first pulse and reads it back at the second are kept, so that the third pulse
# captures what was read. Their expected values come from one direct run of the final set.

def sram_events(folders):
    events = {}
    for folder in folders:
        for text in Path(folder / "sim.log").read_text(errors="replace").splitlines():
            if text.startswith("pattern_check sram "):
                item = fields(text[len("pattern_check sram "):])
                events.setdefault(int(item["pattern"]), []).append(item)
    return events


def read_after_write(items):
    """Macros that write a word at the first pulse and read it at the second through one port, with the port."""
    by_macro = {}
    for item in items:
        by_macro.setdefault(item["macro"], {})[int(item["pulse"])] = item
    hits = []
    for macro, pulses in sorted(by_macro.items()):
        first, second = pulses.get(0), pulses.get(1)
        if first is None or second is None or set(first["address"]) - set("01"):
            continue
        if first["bist"] not in "01" or second["bist"] != first["bist"]:
            continue
        if first["men"] == "1" and first["wen"] == "1" and second["men"] == "1" and second["ren"] == "1" \
                and second["wen"] == "0" and second["address"] == first["address"]:
            hits.append((macro, int(first["address"], 2), "BIST" if first["bist"] == "1" else "functional"))
    return hits


def dev_memory(args):
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    netlist = load_design(args.netlist)
    chains = trace_chains(netlist)
    inputs = [bit for bit in netlist.port_bits("input") if bit not in CLOCKS]
    outputs = netlist.port_bits("output")
    generator = random.Random(args.seed)
    flush = ["".join("0011"[position % 4] for position in range(len(chain["cells"]))) for chain in chains]

    def capture_pattern(index, clock, pulses):
        values = []
        for name in inputs:
            if name in HELD:
                values.append(HELD[name])
            elif name == "scan_en":
                values.append("0")
            elif name == "core_rst_n":
                values.append("1")
            else:
                values.append(generator.choice("01"))
        return {"index": index, "kind": "capture", "capture_clock": clock, "pulses": pulses,
                "load": ["".join(generator.choice("01") for _ in chain["cells"]) for chain in chains],
                "inputs": "".join(values), "outputs": "X" * len(outputs),
                "unload": ["X" * len(chain["cells"]) for chain in chains]}

    def pattern_file(patterns, path):
        data = {"format": "marsabit-shb patterns 1", "netlist": netlist.path, "netlist_sha256": netlist.sha256,
                "inputs": inputs, "outputs": outputs,
                "chains": [{key: chain[key] for key in ("index", "scan_in", "scan_out", "clock", "cells", "inverted")}
                           for chain in chains],
                "patterns": patterns}
        Path(path).write_text(json.dumps(data, indent=1) + "\n")

    # CANDIDATES
    chain_test = {"index": 0, "kind": "chain", "capture_clock": None, "pulses": None, "load": flush,
                  "inputs": None, "outputs": None, "unload": flush}
    candidates = [chain_test] + [capture_pattern(index, "core_clk", 3) for index in range(1, args.candidates + 1)]
    pattern_file(candidates, folder / "candidates.json")
    run = argparse.Namespace(netlist=args.netlist, patterns=str(folder / "candidates.json"),
                             out=str(folder / "search"), first=None, last=None, jobs=args.jobs, record=False,
                             trace=True)
    if pattern_run(run, "direct") != 0:
        return 1
    events = sram_events(sorted((folder / "search").glob("part*")))
    if not events:
        fail("the search run traced no SRAM access")
    found = {index: read_after_write(events.get(index, [])) for index in range(1, args.candidates + 1)}
    found = {index: hits for index, hits in found.items() if hits}

    # Random loads seldom read back the written word. Where the address of the port that a macro reads
    # from comes straight from scan cells, a candidate that writes at the first pulse and reads another
    # word at the second is loaded again with the read address in those cells.
    where = {name: (chain["index"], place) for chain in chains for place, name in enumerate(chain["cells"])}
    address_cells = {}
    for instance in netlist.instances:
        if not instance.cell.startswith("RM_IHPSG13_"):
            continue
        for bist, pin in (("0", "A_ADDR"), ("1", "A_BIST_ADDR")):
            nets = instance.pins.get(pin, [])
            if not nets or any("'" in net for net in nets):
                continue
            sources = [netlist.through_buffers(net) for net in nets]
            if all(source[0] != "port" and is_scan_flop(source[0]) and source[1] == "Q" for source, _ in sources):
                address_cells[(instance.name, bist)] = [(where[source[0].name], parity) for source, parity in sources]
    refined = []
    for index in range(1, args.candidates + 1):
        if index in found:
            continue
        by_macro = {}
        for item in events.get(index, []):
            by_macro.setdefault(item["macro"], {})[int(item["pulse"])] = item
        for macro, pulses in sorted(by_macro.items()):
            first, second = pulses.get(0), pulses.get(1)
            if first is None or second is None or (macro, second["bist"]) not in address_cells \
                    or set(second["address"]) - set("01"):
                continue
            if first["men"] == "1" and first["wen"] == "1" and second["men"] == "1" and second["ren"] == "1" \
                    and second["wen"] == "0":
                pattern = json.loads(json.dumps(candidates[index]))
                for bit, ((chain, place), parity) in zip(second["address"], address_cells[(macro, second["bist"])]):
                    text = pattern["load"][chain]
                    pattern["load"][chain] = text[:place] + str(int(bit) ^ parity) + text[place + 1:]
                refined.append((index, pattern))
                break
    if refined:
        print(f"pattern_check dev-memory: {len(refined)} candidates loaded again with the read address of "
              + ", ".join(sorted({name for name, _ in address_cells})))
        retry = [chain_test] + [dict(pattern, index=number) for number, (_, pattern) in enumerate(refined, start=1)]
        pattern_file(retry, folder / "retry.json")
        run = argparse.Namespace(netlist=args.netlist, patterns=str(folder / "retry.json"),
                                 out=str(folder / "retry"), first=None, last=None, jobs=args.jobs, record=False,
                                 trace=True)
        if pattern_run(run, "direct") != 0:
            return 1
        again = sram_events(sorted((folder / "retry").glob("part*")))
        for number, (index, pattern) in enumerate(refined, start=1):
            hits = read_after_write(again.get(number, []))
            if hits:
                candidates[index] = pattern
                found[index] = hits
    print(f"pattern_check dev-memory: {len(found)} of {args.candidates} candidates read back a word written "
          f"at the first pulse")
    # One candidate for each macro and port first, then the rest in order
    chosen = []
    ports = set()
    for index in sorted(found):
        keys = {(macro, port) for macro, _, port in found[index]}
        if len(chosen) < args.memory and not keys <= ports:
            chosen.append(index)
            ports |= keys
    chosen += [index for index in sorted(found) if index not in chosen][:args.memory - len(chosen)]
    chosen.sort()
    if not chosen:
        fail(f"no candidate of {args.candidates} reads back a written word, try more candidates or another seed")

    # FINAL SET
    # The memory patterns go between single-pulse patterns of both clocks
    patterns = [chain_test]
    for number, index in enumerate(chosen):
        single = capture_pattern(len(patterns), "fabric_clk" if number % 2 else "core_clk", 1)
        patterns.append(single)
        pattern = json.loads(json.dumps(candidates[index]))
        pattern["index"] = len(patterns)
        patterns.append(pattern)
        hits = ", ".join(f"{macro} word {address} through its {port} port" for macro, address, port in found[index])
        print(f"pattern_check dev-memory: pattern {pattern['index']} (candidate {index}) writes and reads {hits}")
    patterns.append(capture_pattern(len(patterns), "core_clk", 1))
    stimulus = folder / "stimulus.json"
    pattern_file(patterns, stimulus)
    run = argparse.Namespace(netlist=args.netlist, patterns=str(stimulus), out=str(folder / "record"),
                             first=None, last=None, jobs=1, record=True, trace=True)
    if pattern_run(run, "direct") != 0:
        return 1
    events = sram_events([folder / "record" / "part0"])
    for pattern in patterns:
        if (pulses_of(pattern) or 0) > 1 and not read_after_write(events.get(pattern["index"], [])):
            fail(f"pattern {pattern['index']}: no read after a write in the final run")
    expect = argparse.Namespace(stimulus=str(stimulus), record=str(folder / "record" / "record.txt"),
                                output=str(folder / "patterns.json"))
    if dev_expect(expect) != 0:
        return 1

    # Bits that only the running models make known, from a second run with the macros held at X
    run = argparse.Namespace(netlist=args.netlist, patterns=str(stimulus), out=str(folder / "held"),
                             first=None, last=None, jobs=1, record=True, trace=False, held=True)
    if pattern_run(run, "direct") != 0:
        return 1
    held = {}
    for line in (folder / "held" / "record.txt").read_text().splitlines():
        number, state, _ = line.split()
        held[int(number)] = state[::-1].upper()
    data = json.loads((folder / "patterns.json").read_text())
    for pattern in data["patterns"]:
        if (pulses_of(pattern) or 0) > 1:
            state = "".join(pattern["unload"])
            gained = sum(value in "01" and other not in "01" for value, other in zip(state, held[pattern["index"]]))
            print(f"pattern_check dev-memory: pattern {pattern['index']}: {gained} unload bits are known only "
                  f"because the macros run")

    # UNKNOWN ACCESS
    # The models start from zeros here, so that a skipped access leaves known data behind. With one
    # macro's enables X at the pulse that writes the word, the kit's model keeps the zeros in the word,
    # and at the pulse that reads it back, the zeros in its read register. The rule for unknown
    # accesses must turn the bits read there X in both cases, once for each port that a pattern reads
    # back through. A macro whose A_BIST_EN is driven by logic must be tried on its BIST port.
    fed = sram_fed(netlist)
    numbers = {display(macro["key"]): number for number, macro in enumerate(sram_macros(netlist))}
    starts = [0]
    for chain in chains:
        starts.append(starts[-1] + len(chain["cells"]))
    examples = {}
    for pattern in patterns:
        if (pulses_of(pattern) or 0) > 1:
            for macro, _, port in read_after_write(events[pattern["index"]]):
                examples.setdefault(port, (pattern, macro))
    tied = constants(netlist)
    selected = [instance.name for instance in netlist.instances if instance.cell.startswith("RM_IHPSG13_")
                and instance.pins["A_BIST_EN"][0] not in tied and "'" not in instance.pins["A_BIST_EN"][0]]
    if selected and "BIST" not in examples:
        fail(f"no chosen pattern reads a word back through the BIST port of {', '.join(selected)}, so the rule "
             f"for unknown accesses is not tried there")
    for port, (pattern, macro) in sorted(examples.items()):
        pattern_file([chain_test, dict(json.loads(json.dumps(pattern)), index=1)], folder / f"unknown_{port}.json")
        known = {}
        runs = [("filled", [])]
        for pulse, access in ((0, "write"), (1, "read")):
            unknown = [f"+unknown_macro={numbers[macro]}", f"+unknown_pulse={pulse}"]
            runs += [(f"{access}_rule", unknown), (f"{access}_model", unknown + ["+sram_optimistic"])]
        for name, plusargs in runs:
            run = argparse.Namespace(netlist=args.netlist, patterns=str(folder / f"unknown_{port}.json"),
                                     out=str(folder / f"unknown_{port}_{name}"), first=None, last=None, jobs=1,
                                     record=True, trace=False, plusargs=["+sram_filled"] + plusargs)
            if pattern_run(run, "direct") != 0:
                return 1
            record = folder / f"unknown_{port}_{name}" / "record.txt"
            state = record.read_text().splitlines()[-1].split()[1][::-1].upper()
            known[name] = sum(state[starts[where[cell][0]] + where[cell][1]] in "01" for cell in fed[macro])
        for access, pulse in (("write", "first"), ("read", "second")):
            print(f"pattern_check dev-memory: pattern {pattern['index']} from filled macros, {known['filled']} of "
                  f"the {len(fed[macro])} scan cells fed by {macro} known, with the enables of both its ports X at "
                  f"the {pulse} pulse ({access} through its {port} port) {known[access + '_rule']}, and "
                  f"{known[access + '_model']} with the rule for unknown accesses off")
            if not known[access + "_rule"] < known[access + "_model"]:
                fail(f"the rule for unknown SRAM accesses did not turn the word unknown at an unknown {access} "
                     f"through the {port} port")

    # Known bits at the scan cells that the read macro feeds
    for pattern in data["patterns"]:
        if (pulses_of(pattern) or 0) < 2:
            continue
        for macro, address, port in read_after_write(events.get(pattern["index"], [])):
            cells = fed.get(macro, set())
            count = sum(pattern["unload"][where[name][0]][where[name][1]] in "01" for name in cells)
            print(f"pattern_check dev-memory: pattern {pattern['index']}: {count} of the {len(cells)} scan cells "
                  f"fed by {macro} are known after the third pulse")
    return 0


# NEGATIVE COPIES

def first_known(text):
    for position in range(len(text)):
        if text[position] in "01":
            return position
    return None


def negative_patterns(args):
    netlist = load_design(args.netlist)
    chains = trace_chains(netlist)
    data = read_patterns(args.patterns, netlist, chains)
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    serial = set(select_patterns(data, args.first, args.last, args.memory))
    captures = [pattern for pattern in data["patterns"] if pattern["kind"] == "capture"]
    captures.sort(key=lambda pattern: pattern["index"] not in serial)
    expected = {}

    # UNLOAD BIT
    # A captured bit is taken where there is one: known, in the capture clock's chains, and unlike its load
    def captured(pattern):
        for chain in chains:
            unload, load = pattern["unload"][chain["index"]], pattern["load"][chain["index"]]
            for position, value in enumerate(unload):
                if chain["clock"] == pattern["capture_clock"] and value in "01" and value != load[position]:
                    return chain["index"], position
        return None

    def known(pattern):
        return next(((chain, first_known(text)) for chain, text in enumerate(pattern["unload"])
                     if first_known(text) is not None), None)

    choice = None
    for finder in (captured, known):
        for pattern in captures:
            choice = finder(pattern)
            if choice:
                break
        if choice:
            break
    if choice is None:
        fail("no known unload bit to flip")

    def flip_unload(pattern, chain, position, copy_name):
        value = pattern["unload"][chain][position]
        flipped = "10"[int(value)]
        copy = json.loads(json.dumps(data))
        text = copy["patterns"][pattern["index"]]["unload"][chain]
        copy["patterns"][pattern["index"]]["unload"][chain] = text[:position] + flipped + text[position + 1:]
        (folder / f"{copy_name}.json").write_text(json.dumps(copy) + "\n")
        name = chains[chain]["cells"][position]
        inverted = chains[chain]["inverted"][position]
        shift = len(chains[chain]["cells"]) - 1 - position
        expected[copy_name] = (
            f"pattern_check direct mismatch: pattern {pattern['index']}, chain{chain}.{position} ({name}), "
            f"expected {flipped}, got {value}",
            f"pattern_check serial mismatch: pattern {pattern['index']}, scan_out[{chain}], shift {shift} "
            f"(chain{chain}.{position} {name}), expected {int(flipped) ^ inverted}, got {int(value) ^ inverted}")

    flip_unload(pattern, *choice, "unload_flip")

    # MEMORY UNLOAD BIT
    # The bit is taken from a memory pattern of the serial selection, at a known cell that an SRAM output
    # feeds and whose value the capture changed where there is one. Without a memory pattern the copy is
    # not written, and the make step that runs it fails.
    memory = [data["patterns"][index] for index in memory_patterns(data) if index in serial]
    fed = set().union(*sram_fed(netlist).values())

    def read_back(pattern):
        for chain in chains:
            unload, load = pattern["unload"][chain["index"]], pattern["load"][chain["index"]]
            for position, value in enumerate(unload):
                if chain["cells"][position] in fed and value in "01" and value != load[position]:
                    return chain["index"], position
        return None

    def fed_known(pattern):
        for chain in chains:
            for position, value in enumerate(pattern["unload"][chain["index"]]):
                if chain["cells"][position] in fed and value in "01":
                    return chain["index"], position
        return None

    choice = None
    for finder in (read_back, fed_known, captured, known):
        for pattern in memory:
            choice = finder(pattern)
            if choice:
                break
        if choice:
            break
    if choice:
        flip_unload(pattern, *choice, "memory_flip")
    else:
        (folder / "memory_flip.json").unlink(missing_ok=True)
        print(f"pattern_check negative: no memory pattern with a known unload bit in {args.patterns}, "
              f"memory_flip.json is not written")

    # OUTPUT BIT
    pattern = next((pattern for pattern in captures if first_known(pattern["outputs"]) is not None), None)
    if pattern is None:
        fail("no known output bit to flip")
    bit = first_known(pattern["outputs"])
    value = pattern["outputs"][bit]
    flipped = "10"[int(value)]
    copy = json.loads(json.dumps(data))
    text = copy["patterns"][pattern["index"]]["outputs"]
    copy["patterns"][pattern["index"]]["outputs"] = text[:bit] + flipped + text[bit + 1:]
    (folder / "output_flip.json").write_text(json.dumps(copy) + "\n")
    line = (f"pattern {pattern['index']}, out:{data['outputs'][bit]}, expected {flipped}, got {value}")
    expected["output_flip"] = (f"pattern_check direct mismatch: {line}", f"pattern_check serial mismatch: {line}")

    for name, (direct, serial_line) in expected.items():
        (folder / f"{name}.direct.expect").write_text(direct + "\n")
        (folder / f"{name}.serial.expect").write_text(serial_line + "\n")
        print(f"pattern_check negative: {name}.json expects {direct}")
        print(f"pattern_check negative: {name}.json expects {serial_line}")
    return 0


def negative_faults(args):
    netlist = load_design(args.netlist)
    chains = trace_chains(netlist)
    data = read_patterns(args.patterns, netlist, chains)
    faults = read_faults(args.faults, netlist)
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    lines = Path(args.faults).read_text().splitlines()
    generator = random.Random(args.seed)
    detected = [fault for fault in faults if fault.kind == "DS"]
    if not detected:
        fail(f"{args.faults}: no DS fault to alter")
    moved = generator.choice(detected)
    pattern = data["patterns"][moved.pattern]

    # A point in a chain whose clock does not pulse in that pattern, so no fault can reach it
    point = None
    for chain in chains:
        if chain["clock"] == pattern["capture_clock"]:
            continue
        for position, name in enumerate(chain["cells"]):
            if pattern["unload"][chain["index"]][position] in "01" and name != moved.instance:
                point = f"chain{chain['index']}.{position}"
                break
        if point:
            break
    if point is None:
        fail(f"pattern {moved.pattern}: no known cell outside the capture clock")
    lines[moved.number - 1] = " ".join(moved.line.split(None, 6)[:6] + [f"pattern={moved.pattern} at={point}"])

    claimed = None
    for kind in ("UU", "UT", "AU", "UR"):
        members = [fault for fault in faults if fault.kind == kind]
        if members:
            claimed = generator.choice(members)
            break
    if claimed is None:
        fail(f"{args.faults}: no untestable fault to claim as detected")
    capture = next(pattern for pattern in data["patterns"] if pattern["kind"] == "capture")
    chain = next(chain for chain in chains if chain["clock"] == capture["capture_clock"])
    position = first_known(capture["unload"][chain["index"]])
    fields_ = claimed.line.split(None, 6)
    lines[claimed.number - 1] = " ".join(["DS"] + fields_[1:6] + [f"pattern={capture['index']} at=chain{chain['index']}.{position}"])

    # Two detected faults claimed as tied and as unused
    relabeled = generator.sample([fault for fault in detected if fault is not moved], 2)
    for fault, kind, proof in zip(relabeled, ("UT", "UU"), ("tied by claim", "unused by claim")):
        fields_ = fault.line.split(None, 6)
        lines[fault.number - 1] = " ".join([kind] + fields_[1:6] + [f"proof={proof}"])
        print(f"pattern_check negative: faults_bad.txt claims DS fault {fault} as {kind}")

    # A fault on a D pin, which shift never uses, claimed as detected by the chain test
    data_pins = [fault for fault in detected if fault.pin == "D" and fault not in relabeled and fault is not moved]
    if not data_pins:
        fail(f"{args.faults}: no DS fault on a D pin to claim as DC")
    shifted = generator.choice(data_pins)
    fields_ = shifted.line.split(None, 6)
    lines[shifted.number - 1] = " ".join(["DC"] + fields_[1:6] + ["pattern=0 at=scan_out[1]"])
    print(f"pattern_check negative: faults_bad.txt claims DS fault {shifted} as DC at scan_out[1]")

    # A site whose only way to a scan cell runs through an SRAM, claimed as unused
    direct_use = used_nets(netlist, through_sram=False)
    use = used_nets(netlist)
    outputs = set(netlist.port_bits("output"))

    def through_sram_only(fault):
        if fault.instance == "port" or is_scan_flop(netlist.by_name[fault.instance]) or fault.kind == "UU":
            return False
        _, nets = site_nets(netlist, fault)
        return nets and not any(net in direct_use or net in outputs for net in nets) and any(net in use for net in nets)

    taken = {id(fault) for fault in relabeled + [moved, claimed, shifted]}
    behind = [fault for fault in faults if id(fault) not in taken and through_sram_only(fault)]
    if not behind:
        fail(f"{args.faults}: no fault whose site reaches a scan cell only through an SRAM")
    behind = generator.choice(behind)
    fields_ = behind.line.split(None, 6)
    lines[behind.number - 1] = " ".join(["UU"] + fields_[1:6] + ["proof=only_an_sram_input_by_claim"])
    print(f"pattern_check negative: faults_bad.txt claims {behind.kind} fault {behind} as UU, its site reaches "
          f"a scan cell only through an SRAM")

    # Chain-test faults that the ATPG does not call DC, claimed as DC: its PD faults at a scan_out on SCE
    # pins where there are such, or else stuck-at-0 faults on the SCE pins of scan cells in other classes.
    # A scan cell that captures its D pin in shift gives a changing unload, so at least one of them must
    # fail the constant-unload check.
    taken.add(id(behind))
    possible = [fault for fault in faults if fault.kind == "PD" and fault.point.startswith("scan_out[")
                and id(fault) not in taken]
    possible = [fault for fault in possible if fault.pin == "SCE"] or possible
    chain_of = {name: chain["index"] for chain in chains for name in chain["cells"]}
    if not possible:
        possible = [fault for fault in faults if fault.kind in ("PD", "AU", "ND") and fault.pin == "SCE"
                    and fault.value == 0 and fault.instance in chain_of and id(fault) not in taken]
    if not possible:
        fail(f"{args.faults}: no chain-test fault outside DC to claim as DC")

    # A cell whose D pin depends on a few other scan cells can take known values in shift from X, which
    # mix with X in its unload, so eight such cells join 16 drawn at random
    def data_support(fault):
        instance = netlist.by_name.get(fault.instance)
        if fault.instance == "port" or not is_scan_flop(instance):
            return (1, 0)
        cells, seen, work = set(), set(), [instance.pins["D"][0]]
        while work and len(cells) <= 64:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = netlist.drivers.get(net)
            if driver is None or driver[0] == "port":
                continue
            if is_scan_flop(driver[0]) or driver[0].cell.startswith("RM_IHPSG13_"):
                cells.add(driver[0].name)
                continue
            work += [net for pin in netlist.inputs_of(driver[0]) for net in driver[0].pins[pin] if "'" not in net]
        blocked = instance.name in cells or any(netlist.by_name[name].cell.startswith("RM_IHPSG13_") for name in cells)
        return (int(blocked), len(cells))

    generator.shuffle(possible)
    unsettled = possible[:16] + sorted(possible[16:], key=data_support)[:8]
    for fault in unsettled:
        observed = fault.point if fault.kind == "PD" else f"scan_out[{chain_of[fault.instance]}]"
        lines[fault.number - 1] = " ".join(["DC"] + fault.line.split(None, 6)[1:6] + [f"pattern=0 at={observed}"])
    print(f"pattern_check negative: faults_bad.txt claims {len(unsettled)} chain-test faults as DC "
          f"({', '.join(sorted({fault.kind for fault in unsettled}))} in the list), from {unsettled[0]} on")

    # A DC fault on a clock pin that the ATPG found by the constant unload, claimed as found by simulation
    taken.update(id(fault) for fault in unsettled)
    stopped = sorted((fault for fault in faults if fault.kind == "DC" and fault.by == "constant_unload"
                      and fault.pin == "CLK" and id(fault) not in taken), key=str)
    retagged = generator.choice(stopped) if stopped else None
    if retagged:
        lines[retagged.number - 1] = " ".join(["DC"] + retagged.line.split(None, 6)[1:6]
                                              + [f"pattern=0 at={retagged.point} by=simulation"])
        print(f"pattern_check negative: faults_bad.txt claims {retagged} as found by simulation, not by the "
              f"constant unload")
    else:
        print(f"pattern_check negative: {args.faults} names no DC fault on a clock pin by=constant_unload, so no "
              f"claim of one by simulation is made")

    (folder / "faults_bad.txt").write_text("\n".join(lines) + "\n")
    (folder / "pick.txt").write_text(f"{moved}\n{claimed}\n{shifted}\n" + "".join(f"{fault}\n" for fault in unsettled)
                                     + (f"{retagged}\n" if retagged else ""))
    expect = [f"pattern_check faults: FAIL DS not confirmed: {moved} ", f"pattern_check faults: FAIL DS not confirmed: {claimed} ",
              f"pattern_check faults: FAIL UT claim does not hold: {relabeled[0]} ",
              f"pattern_check faults: FAIL UU claim does not hold: {relabeled[1]} ",
              f"pattern_check faults: FAIL DC not confirmed: {shifted} ",
              f"pattern_check faults: FAIL UU claim does not hold: {behind} "]
    if retagged:
        expect.append(f"pattern_check faults: FAIL DC by=simulation without a wrong bit from X: {retagged} ")
    (folder / "faults_bad.expect").write_text("\n".join(expect) + "\n")
    print(f"pattern_check negative: faults_bad.txt moves {moved} to pattern {moved.pattern} at {point}")
    print(f"pattern_check negative: faults_bad.txt claims {claimed.kind} fault {claimed} as DS in pattern "
          f"{capture['index']} at chain{chain['index']}.{position}")
    return 0


def dev_set(args):
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    stimulus = folder / "stimulus.json"
    args.output = str(stimulus)
    dev_stimulus(args)
    run = argparse.Namespace(netlist=args.netlist, patterns=str(stimulus), out=str(folder / "record"),
                             first=None, last=None, jobs=args.jobs, record=True)
    if pattern_run(run, "direct") != 0:
        return 1
    expect = argparse.Namespace(stimulus=str(stimulus), record=str(folder / "record" / "record.txt"),
                                output=str(folder / "patterns.json"))
    return dev_expect(expect)


# COMMANDS

def main():
    parser = argparse.ArgumentParser(description="Checks scan patterns and fault claims in the gate-level simulation")
    parser.add_argument("--netlist", required=True)
    commands = parser.add_subparsers(dest="command", required=True)
    for mode in ("direct", "serial"):
        command = commands.add_parser(mode)
        command.add_argument("--patterns", required=True)
        command.add_argument("--out", required=True)
        command.add_argument("--first", type=int)
        command.add_argument("--last", type=int)
        command.add_argument("--jobs", type=int, default=1)
        if mode == "direct":
            command.add_argument("--record", action="store_true")
            command.add_argument("--trace", action="store_true")
        else:
            command.add_argument("--memory", type=int, default=0)
    command = commands.add_parser("faults")
    command.add_argument("--patterns", required=True)
    command.add_argument("--faults", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--ds", type=int, default=50)
    command.add_argument("--dc", type=int, default=4)
    command.add_argument("--untestable", type=int, default=3)
    command.add_argument("--memory-ds", type=int, default=10)
    command.add_argument("--dc-clock", type=int, default=4)
    command.add_argument("--seed", type=int, default=1)
    command.add_argument("--pick")
    command.add_argument("--dc-new", type=int, default=0)
    command.add_argument("--baseline")
    command.add_argument("--jobs", type=int, default=1)
    command = commands.add_parser("negative-patterns")
    command.add_argument("--patterns", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--first", type=int, default=20)
    command.add_argument("--last", type=int, default=5)
    command.add_argument("--memory", type=int, default=2)
    command = commands.add_parser("negative-faults")
    command.add_argument("--patterns", required=True)
    command.add_argument("--faults", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--seed", type=int, default=1)
    command = commands.add_parser("dev-memory")
    command.add_argument("--out", required=True)
    command.add_argument("--candidates", type=int, default=240)
    command.add_argument("--memory", type=int, default=4)
    command.add_argument("--seed", type=int, default=1)
    command.add_argument("--jobs", type=int, default=1)
    command = commands.add_parser("dev")
    command.add_argument("--out", required=True)
    command.add_argument("--captures", type=int, default=29)
    command.add_argument("--seed", type=int, default=1)
    command.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()
    try:
        if args.command in ("direct", "serial"):
            return pattern_run(args, args.command)
        if args.command == "faults":
            return fault_run(args)
        if args.command == "negative-patterns":
            return negative_patterns(args)
        if args.command == "negative-faults":
            return negative_faults(args)
        if args.command == "dev":
            return dev_set(args)
        if args.command == "dev-memory":
            return dev_memory(args)
    except CheckError as error:
        print(f"pattern_check {args.command}: FAIL {error}")
        return 1
    return 1


if __name__ == "__main__":
    sys.exit(main())
