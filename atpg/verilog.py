import hashlib
import re
from dataclasses import dataclass, field

from .errors import AtpgError

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.S | re.X)


@dataclass
class Instance:
    name: str
    cell: str
    pins: dict  # pin name -> list of net keys, most significant first
    line: int


@dataclass
class Netlist:
    name: str
    ports: dict = field(default_factory=dict)  # name -> (direction, [bit keys], range or None)
    port_order: list = field(default_factory=list)
    wires: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)  # (lhs key, rhs key or constant '0'/'1')
    sha256: str = ''  # of the bytes that were parsed


class Reader:
    def __init__(self, text, source):
        self.source = source
        self.items = []
        line = 1
        position = 0
        for match in TOKEN.finditer(text):
            if match.start() != position:
                self.fail_at(line, f'unexpected text "{text[position:match.start()][:20]}"')
            position = match.end()
            kind = match.lastgroup
            value = match.group(0)
            if kind != 'space':
                if kind == 'escaped':
                    value = value[1:]
                self.items.append((kind, value, line))
            line += value.count('\n') if kind == 'space' else 0
        if position != len(text):
            self.fail_at(line, f'unexpected text "{text[position:position + 20]}"')
        self.index = 0

    def fail_at(self, line, message):
        raise AtpgError(f'{self.source}:{line}: {message}')

    def fail(self, message):
        line = self.items[min(self.index, len(self.items) - 1)][2] if self.items else 0
        self.fail_at(line, message)

    def peek(self, offset=0):
        index = self.index + offset
        return self.items[index] if index < len(self.items) else (None, None, 0)

    def take(self, expected=None):
        if self.index >= len(self.items):
            self.fail('file ends early')
        item = self.items[self.index]
        if expected is not None and item[1] != expected:
            self.fail(f'expected "{expected}", found "{item[1]}"')
        self.index += 1
        return item

    def identifier(self):
        kind, value, _ = self.take()
        if kind not in ('name', 'escaped'):
            self.fail(f'expected a name, found "{value}"')
        return value

    def integer(self):
        kind, value, _ = self.take()
        if kind != 'number' or not value.isdigit():
            self.fail(f'expected an integer, found "{value}"')
        return int(value)


def constant_bits(text, reader):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", text)
    if not match:
        reader.fail(f'cannot read constant {text}')
    width = int(match.group(1)) if match.group(1) else 32
    base = {'b': 2, 'h': 16, 'd': 10, 'o': 8}[match.group(2).lower()]
    digits = match.group(3).replace('_', '')
    if re.search('[xXzZ]', digits):
        reader.fail(f'constant {text} holds x or z')
    value = int(digits, base)
    return [str((value >> bit) & 1) for bit in range(width - 1, -1, -1)]


def read_netlist(path):
    try:
        with open(path, 'rb') as handle:
            data = handle.read()
    except OSError as error:
        raise AtpgError(f'cannot read netlist {path}: {error}')
    reader = Reader(data.decode(), path)
    modules = []
    while reader.peek()[0] is not None:
        modules.append(read_module(reader))
    if len(modules) != 1:
        raise AtpgError(f'{path}: expected one flat module, found {len(modules)}')
    modules[0].sha256 = hashlib.sha256(data).hexdigest()
    return modules[0]


def read_range(reader):
    if reader.peek()[1] != '[':
        return None
    reader.take('[')
    msb = reader.integer()
    reader.take(':')
    lsb = reader.integer()
    reader.take(']')
    return (msb, lsb)


def range_bits(name, bits):
    if bits is None:
        return [name]
    msb, lsb = bits
    step = -1 if msb >= lsb else 1
    return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]


def read_module(reader):
    reader.take('module')
    netlist = Netlist(reader.identifier())
    if reader.peek()[1] == '(':
        reader.take('(')
        while reader.peek()[1] != ')':
            netlist.port_order.append(reader.identifier())
            if reader.peek()[1] == ',':
                reader.take(',')
        reader.take(')')
    reader.take(';')
    while True:
        kind, word, _ = reader.peek()
        if word == 'endmodule' and kind == 'name':
            reader.take()
            break
        if word in ('input', 'output', 'inout'):
            reader.take()
            if word == 'inout':
                reader.fail('inout ports are not covered')
            if reader.peek()[1] == 'wire':
                reader.take()
            bits = read_range(reader)
            while True:
                name = reader.identifier()
                netlist.ports[name] = (word, range_bits(name, bits), bits)
                if reader.peek()[1] != ',':
                    break
                reader.take(',')
            reader.take(';')
        elif word in ('wire', 'supply0', 'supply1', 'tri'):
            reader.take()
            if word != 'wire':
                reader.fail(f'"{word}" declarations are not covered')
            bits = read_range(reader)
            while True:
                name = reader.identifier()
                netlist.wires[name] = bits
                if reader.peek()[1] != ',':
                    break
                reader.take(',')
            reader.take(';')
        elif word == 'assign':
            reader.take()
            left = read_expression(reader, netlist)
            reader.take('=')
            right = read_expression(reader, netlist)
            reader.take(';')
            if len(left) != len(right):
                reader.fail('assign with unequal widths')
            netlist.assigns.extend(zip(left, right))
        elif kind in ('name', 'escaped'):
            netlist.instances.append(read_instance(reader, netlist))
        else:
            reader.fail(f'unexpected "{word}" in module body')
    for name in netlist.port_order:
        if name not in netlist.ports:
            raise AtpgError(f'{reader.source}: port {name} has no direction')
    return netlist


def read_instance(reader, netlist):
    line = reader.peek()[2]
    cell = reader.identifier()
    if reader.peek()[1] == '#':
        reader.fail(f'parameters on instance of {cell} are not covered')
    name = reader.identifier()
    reader.take('(')
    pins = {}
    while reader.peek()[1] != ')':
        if reader.peek()[1] != '.':
            reader.fail(f'instance {name} uses ordered connections, which are not covered')
        reader.take('.')
        pin = reader.identifier()
        reader.take('(')
        pins[pin] = read_expression(reader, netlist) if reader.peek()[1] != ')' else []
        reader.take(')')
        if reader.peek()[1] == ',':
            reader.take(',')
    reader.take(')')
    reader.take(';')
    return Instance(name, cell, pins, line)


def read_expression(reader, netlist):
    kind, value, _ = reader.peek()
    if value == '{':
        reader.take('{')
        bits = []
        while True:
            bits.extend(read_expression(reader, netlist))
            if reader.peek()[1] == ',':
                reader.take(',')
                continue
            break
        reader.take('}')
        return bits
    if kind == 'number':
        reader.take()
        if value.isdigit():
            reader.fail(f'unsized constant {value} in a connection')
        return constant_bits(value, reader)
    name = reader.identifier()
    if reader.peek()[1] == '[':
        reader.take('[')
        high = reader.integer()
        if reader.peek()[1] == ':':
            reader.take(':')
            low = reader.integer()
            reader.take(']')
            return range_bits(name, (high, low))
        reader.take(']')
        return [f'{name}[{high}]']
    if kind != 'escaped':
        declared = netlist.wires.get(name) if name in netlist.wires else (netlist.ports[name][2] if name in netlist.ports else None)
        if declared is not None:
            return range_bits(name, declared)
    return [name]
