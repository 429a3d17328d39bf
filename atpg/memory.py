import re

import numpy as np

from .model import CLOCK, GCLK, is_buffer

PIN = re.compile(r'^(.*)/(\w+?)(?:\[(\d+)\])?$')


class Macro:
    """The pins of one SRAM as model nodes; a pin left open reads as unknown (-1)."""

    def __init__(self, name):
        self.name = name
        self.pins = {}  # pin -> node, or bus -> {bit: node}
        self.dout = {}
        self.clock = None
        self.pulse = []  # nodes whose AND is the rising edge of the macro clock in a frame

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
        return max(self.pins.get('A_ADDR', {0: -1})) + 1

    def control(self):
        return [self.single(pin) for pin in ('A_BIST_EN', 'A_MEN', 'A_WEN', 'A_REN')]

    def layout(self):
        width, bits = self.width, self.address_bits
        return ([width, bits, len(self.pulse)] + self.pulse + self.control() + self.bus('A_ADDR', bits) +
                self.bus('A_DIN', width) + self.bus('A_BM', width) + [self.dout.get(bit, -1) for bit in range(width)])

    def input_nodes(self):
        nodes = [node for node in self.pulse + self.control() if node >= 0]
        for pin in ('A_ADDR', 'A_DIN', 'A_BM'):
            nodes += [node for node in self.pins.get(pin, {}).values()]
        return nodes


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
        node = macro.single('A_CLK')
        if node < 0:
            macro.pulse = [-1]
            continue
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
            macro.clock = roots[node]
            macro.pulse = [model.pulse_node[macro.clock]] + gates
        else:
            # a clock that is not traced to a port edge is taken as unknown in every frame
            macro.pulse = [-1]
    return [macros[name] for name in sorted(macros)]


def layout_array(macros):
    values = []
    for macro in macros:
        values += macro.layout()
    return np.ascontiguousarray(np.array(values or [0], dtype=np.int32))
