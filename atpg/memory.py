import re

import numpy as np

from .model import CLOCK, GCLK, is_buffer

PIN = re.compile(r'^(.*)/(\w+?)(?:\[(\d+)\])?$')

# functional port and BIST port, by pin prefix
PORTS = ('A_', 'A_BIST_')


class Macro:
    """The pins of one SRAM as model nodes; a pin left open reads as unknown (-1)."""

    def __init__(self, name):
        self.name = name
        self.pins = {}  # pin -> node, or bus -> {bit: node}
        self.dout = {}
        self.clock = None
        self.pulses = {prefix: [-1] for prefix in PORTS}  # nodes whose AND is the rising edge of each port's clock

    def bus(self, pin, width):
        bits = self.pins.get(pin, {})
        return [bits.get(bit, -1) for bit in range(width)]

    def single(self, pin):
        return self.pins.get(pin, -1)

    @property
    def width(self):
        return max(self.dout) + 1 if self.dout else 0

    @property
    def address_bits(self):
        return max(max(self.pins.get(prefix + 'ADDR', {0: -1})) + 1 for prefix in PORTS)

    @property
    def select(self):
        return self.single('A_BIST_EN')

    def port(self, prefix):
        width, bits = self.width, self.address_bits
        return {'pulse': self.pulses[prefix],
                'enables': [self.single(prefix + pin) for pin in ('MEN', 'WEN', 'REN')],
                'address': self.bus(prefix + 'ADDR', bits),
                'din': self.bus(prefix + 'DIN', width),
                'bm': self.bus(prefix + 'BM', width)}

    def layout(self):
        values = [self.width, self.address_bits, self.select]
        for prefix in PORTS:
            port = self.port(prefix)
            values += [len(port['pulse'])] + port['pulse'] + port['enables'] + port['address'] + port['din'] + \
                port['bm']
        return values + [self.dout.get(bit, -1) for bit in range(self.width)]

    def input_nodes(self):
        nodes = [self.select]
        for prefix in PORTS:
            port = self.port(prefix)
            nodes += port['pulse'] + port['enables'] + port['address'] + port['din'] + port['bm']
        return sorted({node for node in nodes if node >= 0})


def trace_pulse(model, node, roots):
    """Clock port and pulse term of a macro clock pin, or (None, [-1]) where it is not traced to a port edge."""
    if node < 0:
        return None, [-1]
    node = model.fanin[node][0]
    gates, parity = [], 0
    while node not in roots:
        if model.kind[node] == GCLK:
            gates.append(model.fanin[node][1])
            node = model.fanin[node][0]
            continue
        inverted = is_buffer(model, node)
        if inverted is None:
            break
        parity ^= inverted
        node = model.fanin[node][0]
    if node in roots and not parity and model.kind[node] == CLOCK:
        return roots[node], [model.pulse_node[roots[node]]] + gates
    return None, [-1]


def find_macros(model):
    macros = {}

    def place(label, node, output):
        match = PIN.match(label)
        instance, pin, bit = match.group(1), match.group(2), match.group(3)
        macro = macros.setdefault(instance, Macro(instance))
        if output:
            if pin == 'A_DOUT':
                macro.dout[int(bit)] = node
        elif bit is None:
            macro.pins[pin] = node
        else:
            macro.pins.setdefault(pin, {})[int(bit)] = node

    for node in model.macro_outputs:
        place(model.label[node], node, True)
    for node in model.macro_inputs:
        place(model.label[node], node, False)
    roots = {node: name for name, node in model.clock_node.items()}
    for macro in macros.values():
        clock = macro.single('A_CLK')
        macro.clock, macro.pulses['A_'] = trace_pulse(model, clock, roots)
        # The kit's model switches the clock with the other pins. The switch is exact only where both clock
        # pins hang on one net, so a BIST clock of its own leaves the BIST port's edge unknown.
        bist_clock = macro.single('A_BIST_CLK')
        if clock >= 0 and bist_clock >= 0 and model.fanin[clock][0] == model.fanin[bist_clock][0]:
            macro.pulses['A_BIST_'] = macro.pulses['A_']
    return [macros[name] for name in sorted(macros)]


def layout_array(macros):
    values = []
    for macro in macros:
        values += macro.layout()
    return np.ascontiguousarray(np.array(values or [0], dtype=np.int32))
