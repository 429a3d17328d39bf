"""Cell functions read from Liberty at run time."""

import re
from dataclasses import dataclass, field

from .errors import AtpgError
from .expr import parse_function

TOKEN = re.compile(r'\n|[^\S\n]+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


@dataclass
class Group:
    kind: str
    names: list
    attributes: dict = field(default_factory=dict)
    groups: list = field(default_factory=list)

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


@dataclass
class Cell:
    name: str
    kind: str  # comb, flop, clock_gate, tie, passive, blackbox
    inputs: list
    outputs: list
    functions: dict = field(default_factory=dict)  # output pin -> expression tree
    flop: dict = field(default_factory=dict)
    gate: dict = field(default_factory=dict)
    widths: dict = field(default_factory=dict)  # bus pin -> (msb, lsb)


def tokens(text):
    # newlines are kept, since a simple attribute may end at the line end instead of a semicolon
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token == '\n':
            yield token
        elif token[0].isspace() or token.startswith('/*') or token.startswith('//') or token == '\\\n':
            continue
        else:
            yield token


def solid(stream):
    for token in stream:
        if token != '\n':
            return token
    raise AtpgError('Liberty file ends inside a group')


def unquote(token):
    if token.startswith('"'):
        return token[1:-1].replace('\\\n', '').replace('\\"', '"')
    return token


def parse_group(stream, kind, source):
    """Parse the body of a group whose header (kind and names) was already read."""
    names, part = [], []
    token = solid(stream)
    while token != ')':
        if token == ',':
            names.append(''.join(part))
            part = []
        else:
            part.append(unquote(token))
        token = solid(stream)
    if part:
        names.append(''.join(part))
    group = Group(kind, names)
    token = next(stream)
    if token in (';', '\n'):
        return group
    if token != '{':
        raise AtpgError(f'{source}: expected {{ after {kind} group, found {token}')
    while True:
        token = solid(stream)
        if token == '}':
            return group
        word = token
        token = solid(stream)
        if token == ':':
            value = []
            token = solid(stream)
            while token not in (';', '\n'):
                value.append(unquote(token))
                token = next(stream)
            group.attributes[word] = ' '.join(value)
        elif token == '(':
            group.groups.append(parse_group(stream, word, source))
        else:
            raise AtpgError(f'{source}: unexpected token {token} after {word}')


def read_cells(path, wanted):
    """Return the groups of the named cells, parsing only those."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise AtpgError(f'cannot read Liberty {path}: {error}')
    found = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', text):
        name = match.group(1)
        if name not in wanted or name in found:
            continue
        stream = tokens(text[match.start():])
        next(stream)
        next(stream)
        found[name] = parse_group(stream, 'cell', path)
        found[name].names = [name]
    return found


def bus_types(path):
    with open(path) as handle:
        text = handle.read()
    types = {}
    for match in re.finditer(r'\btype\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text):
        body = match.group(2)
        start = re.search(r'bit_from\s*:\s*(\d+)', body)
        end = re.search(r'bit_to\s*:\s*(\d+)', body)
        if start and end:
            types[match.group(1)] = (int(start.group(1)), int(end.group(1)))
    return types


def build_cell(group, source):
    name = group.names[0]
    inputs, outputs, functions = [], [], {}
    for pin in group.children('pin'):
        direction = pin.attributes.get('direction', '').strip('"')
        pin_name = pin.names[0]
        if direction == 'input':
            inputs.append(pin_name)
        elif direction == 'output':
            outputs.append(pin_name)
            if 'function' in pin.attributes:
                functions[pin_name] = pin.attributes['function']
            elif 'state_function' in pin.attributes:
                functions[pin_name] = pin.attributes['state_function']
        elif direction == 'internal':
            continue
        else:
            raise AtpgError(f'{source}: cell {name} pin {pin_name} has direction "{direction}"')
        if 'three_state' in pin.attributes:
            raise AtpgError(f'{source}: cell {name} has a three-state pin, which the model does not cover')
    cell = Cell(name, 'comb', inputs, outputs)
    flops = group.children('ff')
    latches = group.children('latch')
    tables = group.children('statetable')
    if latches:
        raise AtpgError(f'{source}: cell {name} is a latch, which the model does not cover')
    if flops:
        ff = flops[0]
        state, state_inverted = ff.names[0], ff.names[1] if len(ff.names) > 1 else None
        if 'preset' in ff.attributes:
            raise AtpgError(f'{source}: cell {name} has a preset, which the model does not cover')
        cell.kind = 'flop'
        roles = {pin.attributes.get('nextstate_type', '').strip('"'): pin.names[0] for pin in group.children('pin')}
        cell.flop = {
            'scan_in': roles.get('scan_in'),
            'scan_enable': roles.get('scan_enable'),
            'data': roles.get('data'),
            'next_state': parse_function(ff.attributes['next_state']),
            'clocked_on': parse_function(ff.attributes['clocked_on']),
            'clear': parse_function(ff.attributes['clear']) if 'clear' in ff.attributes else None,
        }
        for pin_name, text in functions.items():
            if text.strip() == state:
                cell.flop.setdefault('outputs', {})[pin_name] = False
            elif text.strip() == state_inverted:
                cell.flop.setdefault('outputs', {})[pin_name] = True
            else:
                raise AtpgError(f'{source}: flop {name} output {pin_name} has function {text}')
        return cell
    if tables:
        enable = [pin.names[0] for pin in group.children('pin') if pin.attributes.get('clock_gate_enable_pin') == 'true']
        test = [pin.names[0] for pin in group.children('pin') if pin.attributes.get('clock_gate_test_pin', '').strip('"') == 'true']
        clock = [pin.names[0] for pin in group.children('pin') if pin.attributes.get('clock_gate_clock_pin') == 'true']
        gated = [pin.names[0] for pin in group.children('pin') if pin.attributes.get('clock_gate_out_pin') == 'true']
        style = group.attributes.get('clock_gating_integrated_cell', '').strip('"')
        if style != 'latch_posedge_precontrol' or len(enable) != 1 or len(clock) != 1 or len(gated) != 1 or len(test) > 1:
            raise AtpgError(f'{source}: cell {name} has a state table that is not a latch_posedge_precontrol clock gate')
        cell.kind = 'clock_gate'
        cell.gate = {'enable': enable[0], 'test': test[0] if test else None, 'clock': clock[0], 'gated': gated[0]}
        check_clock_gate(cell, tables[0], functions.get(gated[0], ''), source)
        return cell
    if not outputs:
        cell.kind = 'passive'
        return cell
    for pin_name in outputs:
        if pin_name not in functions:
            raise AtpgError(f'{source}: output {pin_name} of cell {name} has no function')
        tree = parse_function(functions[pin_name])
        for variable in variables(tree):
            if variable not in inputs:
                raise AtpgError(f'{source}: function of {name}/{pin_name} reads {variable}, which is no input pin')
        cell.functions[pin_name] = tree
    if not inputs and all(tree[0] == 'const' for tree in cell.functions.values()):
        cell.kind = 'tie'
    return cell


def build_blackbox(group, source, types):
    name = group.names[0]
    cell = Cell(name, 'blackbox', [], [])
    for child in group.groups:
        if child.kind not in ('pin', 'bus'):
            continue
        direction = child.attributes.get('direction', '').strip('"')
        if child.kind == 'bus':
            bus_type = child.attributes.get('bus_type', '').strip('"')
            if bus_type not in types:
                raise AtpgError(f'{source}: bus {child.names[0]} of {name} has unknown type {bus_type}')
            cell.widths[child.names[0]] = types[bus_type]
        target = cell.inputs if direction == 'input' else cell.outputs if direction == 'output' else None
        if target is None:
            raise AtpgError(f'{source}: pin {child.names[0]} of {name} has direction "{direction}"')
        target.append(child.names[0])
    return cell


def check_clock_gate(cell, table, gated_function, source):
    inputs = table.names[0].split()
    internal = table.names[1].strip() if len(table.names) > 1 else ''
    rows = [row.strip() for row in table.attributes.get('table', '').split(',') if row.strip()]
    gate = cell.gate
    opening = [gate['enable']] + ([gate['test']] if gate['test'] else [])
    seen = 0
    for row in rows:
        parts = [part.split() for part in row.split(':')]
        if len(parts) != 3 or len(parts[0]) != len(inputs):
            raise AtpgError(f'{source}: cannot read statetable row "{row}" of {cell.name}')
        values = dict(zip(inputs, parts[0]))
        result = parts[2][0]
        clock = values.get(gate['clock'])
        if clock == 'H':
            if result != 'N':
                raise AtpgError(f'{source}: latch of {cell.name} is not held while {gate["clock"]} is high')
            seen += 1
            continue
        if clock != 'L' or any(values.get(pin) not in ('L', 'H') for pin in opening):
            raise AtpgError(f'{source}: statetable row "{row}" of {cell.name} is outside the covered clock gate')
        expected = 'H' if any(values[pin] == 'H' for pin in opening) else 'L'
        if result != expected:
            raise AtpgError(f'{source}: latch of {cell.name} does not follow the OR of {" and ".join(opening)}')
        seen += 1
    tree = parse_function(gated_function) if gated_function else None
    if seen != len(rows) or tree is None or tree[0] != 'and' or sorted(variables(tree)) != sorted([gate['clock'], internal]):
        raise AtpgError(f'{source}: {cell.name} is not a clock AND latched enable gate')


def variables(tree):
    if tree[0] == 'var':
        return {tree[1]}
    if tree[0] == 'const':
        return set()
    found = set()
    for argument in tree[1:]:
        found |= variables(argument)
    return found


def load_library(path, wanted):
    groups = read_cells(path, wanted)
    return {name: build_cell(group, path) for name, group in groups.items()}


def load_blackbox(path, name):
    groups = read_cells(path, {name})
    if name not in groups:
        raise AtpgError(f'{path} holds no cell {name}')
    return build_blackbox(groups[name], path, bus_types(path))
