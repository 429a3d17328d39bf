import os
import re
from dataclasses import dataclass, field

from .errors import AtpgError
from .expr import substitute
from .liberty import load_library, load_blackbox, variables
from .verilog import read_netlist

# NODE KINDS
INPUT, CONST0, CONST1, XSRC, CLOCK, CELL, QPIN, GCLK, ENABLE, PULSED, CAPTURE, OUTPUT, MACRO_IN, SINK = range(14)
SOURCES = (INPUT, CONST0, CONST1, XSRC, CLOCK)
KIND_NAMES = ['input', 'const0', 'const1', 'x', 'clock', 'cell', 'q', 'gclk', 'enable', 'pulsed', 'capture',
              'output', 'macro_in', 'sink']


@dataclass
class Flop:
    name: str
    cell: str
    node: int  # capture node
    state: int  # input node holding the loaded value
    clock: str = ''
    gates: list = field(default_factory=list)
    chain: int = -1
    position: int = -1
    slots: dict = field(default_factory=dict)  # pin -> slot of the capture node
    next_tree: tuple = None
    clear_tree: tuple = None


@dataclass
class Site:
    name: str  # INSTANCE/PIN or port/NAME
    node: int
    slot: int  # -1 for the node output
    owner: str  # instance name, or '' for a port
    cell: str


class Model:
    def __init__(self):
        self.kind, self.fanin, self.tree, self.label = [], [], [], []
        self.fanout = None
        self.sites, self.site_index = [], {}
        self.flops, self.flop_by_name = [], {}
        self.gates = {}
        self.inputs, self.outputs = [], []  # port bit names
        self.input_node, self.output_node = {}, {}
        self.clock_node = {}
        self.pulse_node = {}
        self.macro_outputs, self.macro_inputs = [], []
        self.net_driver = {}
        self.net_loads = {}
        self.instance_cell = {}
        self.instance_line = {}
        self.tie_source = {}
        self.chains = []

    def add(self, kind, fanin=(), tree=None, label=''):
        self.kind.append(kind)
        self.fanin.append(list(fanin))
        self.tree.append(tree)
        self.label.append(label)
        return len(self.kind) - 1

    def add_site(self, name, node, slot, owner, cell):
        if name in self.site_index:
            raise AtpgError(f'fault site {name} appears twice')
        self.site_index[name] = len(self.sites)
        self.sites.append(Site(name, node, slot, owner, cell))


def build(netlist_path, settings):
    netlist = read_netlist(netlist_path)
    pdk = os.environ.get('PDK_ROOT')
    if not pdk:
        raise AtpgError('PDK_ROOT is not set, so the kit Liberty cannot be read')
    library_path = settings['library']['cells'].replace('$PDK_ROOT', pdk)
    blackbox_names = set(settings['blackbox']['cells'])
    used = {instance.cell for instance in netlist.instances}
    standard = used - blackbox_names
    library = load_library(library_path, standard)
    missing = sorted(standard - set(library))
    if missing:
        raise AtpgError(f'cells {", ".join(missing)} are neither in {library_path} nor named as black boxes')
    for name in sorted(used & blackbox_names):
        path = settings['blackbox']['liberty'].replace('$PDK_ROOT', pdk).replace('{cell}', name)
        library[name] = load_blackbox(path, name)

    model = Model()
    model.netlist_name = netlist.name
    model.netlist_sha256 = netlist.sha256
    clocks = settings['test']['clocks']
    aliases = resolve_assigns(netlist)

    def net_of(key):
        return aliases.get(key, key)

    # PORTS
    for name in netlist.port_order:
        direction, bits, _ = netlist.ports[name]
        for bit in bits:
            if direction == 'input':
                if name in clocks:
                    node = model.add(CLOCK, label=bit)
                    model.clock_node[name] = node
                else:
                    node = model.add(INPUT, label=bit)
                    model.inputs.append(bit)
                    model.input_node[bit] = node
                drive(model, net_of(bit), node, f'port {bit}')
                model.add_site(f'port/{bit}', node, -1, '', 'port')
            else:
                model.outputs.append(bit)
    for clock in clocks:
        if clock not in model.clock_node:
            raise AtpgError(f'clock {clock} is no input port of {netlist.name}')
        model.pulse_node[clock] = model.add(INPUT, label=f'pulse {clock}')

    # CELL OUTPUTS
    pending = []
    for instance in netlist.instances:
        cell = library[instance.cell]
        model.instance_cell[instance.name] = instance.cell
        model.instance_line[instance.name] = instance.line
        pins = expand_pins(instance, cell, netlist_path)
        for pin in pins:
            if pin not in cell.inputs and pin not in cell.outputs and not re.sub(r'\[\d+\]$', '', pin) in cell.widths:
                raise AtpgError(f'{netlist_path}:{instance.line}: {instance.cell} has no pin {pin}')
        if cell.kind == 'comb':
            for pin in cell.outputs:
                mapping = {name: ('var', index) for index, name in enumerate(cell.inputs)}
                node = model.add(CELL, tree=substitute(cell.functions[pin], mapping), label=f'{instance.name}/{pin}')
                if pin in pins:
                    drive(model, net_of(pins[pin]), node, f'{instance.name}/{pin}')
                model.add_site(f'{instance.name}/{pin}', node, -1, instance.name, instance.cell)
                pending.append((instance, cell, pins, node))
            if len(cell.outputs) != 1:
                raise AtpgError(f'{instance.cell} has {len(cell.outputs)} outputs, which the model does not cover')
        elif cell.kind == 'tie':
            pin = cell.outputs[0]
            value = cell.functions[pin][1]
            node = model.add(CONST1 if value else CONST0, label=f'{instance.name}/{pin}')
            model.tie_source[node] = instance.name
            if pin in pins:
                drive(model, net_of(pins[pin]), node, f'{instance.name}/{pin}')
            model.add_site(f'{instance.name}/{pin}', node, -1, instance.name, instance.cell)
        elif cell.kind == 'flop':
            state = model.add(INPUT, label=f'{instance.name} state')
            slot_pins = [pin for pin in cell.inputs]
            flop = Flop(instance.name, instance.cell, -1, state)
            flop.slots = {pin: index for index, pin in enumerate(slot_pins)}
            mapping = {pin: ('var', index) for index, pin in enumerate(slot_pins)}
            flop.next_tree = substitute(cell.flop['next_state'], mapping)
            flop.clear_tree = substitute(cell.flop['clear'], mapping) if cell.flop['clear'] else ('const', 0)
            clock_tree = cell.flop['clocked_on']
            if clock_tree[0] != 'var':
                raise AtpgError(f'{instance.cell} is clocked on "{clock_tree}", which the model does not cover')
            flop.clock_pin = clock_tree[1]
            flop.scan_in_pin, flop.scan_enable_pin = cell.flop['scan_in'], cell.flop['scan_enable']
            flop.data_pin = cell.flop['data']
            if not flop.scan_in_pin or not flop.scan_enable_pin or not flop.data_pin:
                raise AtpgError(f'{netlist_path}:{instance.line}: register {instance.name} ({instance.cell}) is no '
                                f'scan cell with data, scan data and scan enable pins')
            flop.clear_pins = sorted(variables(cell.flop['clear'])) if cell.flop['clear'] else []
            state_slot, pulse_slot = len(slot_pins), len(slot_pins) + 1
            # An unknown pulse leaves the register unknown even where its data equals its state. The gate-level
            # simulation of the kit's flop does the same, and a clock gate whose enable follows an SRAM output in
            # a memory pattern otherwise expects a value that only the silicon would show.
            pulse = ('var', pulse_slot)
            held_or_taken = ('or', ('and', pulse, flop.next_tree), ('and', ('not', pulse), ('var', state_slot)))
            capture_tree = ('and', ('not', flop.clear_tree),
                            ('xor', held_or_taken, ('and', pulse, ('not', pulse))))
            flop.node = model.add(CAPTURE, tree=capture_tree, label=f'{instance.name} capture')
            model.flops.append(flop)
            model.flop_by_name[instance.name] = flop
            for pin, inverted in cell.flop['outputs'].items():
                tree = ('not', ('var', 0)) if inverted else ('var', 0)
                node = model.add(QPIN, [state], tree=tree, label=f'{instance.name}/{pin}')
                if pin in pins:
                    drive(model, net_of(pins[pin]), node, f'{instance.name}/{pin}')
                model.add_site(f'{instance.name}/{pin}', node, -1, instance.name, instance.cell)
            pending.append((instance, cell, pins, flop))
        elif cell.kind == 'clock_gate':
            spec = cell.gate
            enable_pins = [spec['enable']] + ([spec['test']] if spec['test'] else [])
            enable = model.add(ENABLE, tree=('or', *[('var', index) for index in range(len(enable_pins))]),
                               label=f'{instance.name} enable')
            gated = model.add(GCLK, tree=('and', ('var', 0), ('var', 1)), label=f'{instance.name}/{spec["gated"]}')
            model.gates[instance.name] = {'enable': enable, 'gated': gated, 'pins': enable_pins, 'spec': spec}
            if spec['gated'] in pins:
                drive(model, net_of(pins[spec['gated']]), gated, f'{instance.name}/{spec["gated"]}')
            model.add_site(f'{instance.name}/{spec["gated"]}', gated, -1, instance.name, instance.cell)
            pending.append((instance, cell, pins, (enable, gated)))
        elif cell.kind == 'blackbox':
            for pin, key in pins.items():
                if base_pin(pin) in cell.outputs:
                    node = model.add(XSRC, label=f'{instance.name}/{pin}')
                    model.macro_outputs.append(node)
                    drive(model, net_of(key), node, f'{instance.name}/{pin}')
        elif cell.kind == 'passive':
            pending.append((instance, cell, pins, None))

    # CONSTANT NETS
    constant = {'0': model.add(CONST0, label="1'b0"), '1': model.add(CONST1, label="1'b1")}

    def driver(key, where):
        key = net_of(key)
        if key in constant:
            return constant[key]
        if key not in model.net_driver:
            raise AtpgError(f'{where} reads net {key}, which nothing drives')
        return model.net_driver[key]

    def connect(node, key, site_name, instance, slot):
        source = driver(key, site_name)
        model.fanin[node].append(source)
        model.net_loads.setdefault(net_of(key), []).append((node, slot))
        if site_name:
            model.add_site(site_name, node, slot, instance.name if instance else '', instance.cell if instance else 'port')

    # CELL INPUTS
    for instance, cell, pins, target in pending:
        if cell.kind == 'comb':
            for slot, pin in enumerate(cell.inputs):
                if pin not in pins:
                    raise AtpgError(f'{netlist_path}:{instance.line}: input {pin} of {instance.name} is not connected')
                connect(target, pins[pin], f'{instance.name}/{pin}', instance, slot)
        elif cell.kind == 'flop':
            for slot, pin in enumerate(cell.inputs):
                if pin not in pins:
                    raise AtpgError(f'{netlist_path}:{instance.line}: input {pin} of {instance.name} is not connected')
                connect(target.node, pins[pin], f'{instance.name}/{pin}', instance, slot)
            model.fanin[target.node].append(target.state)
        elif cell.kind == 'clock_gate':
            enable, gated = target
            spec = cell.gate
            for slot, pin in enumerate(model.gates[instance.name]['pins']):
                if pin not in pins:
                    raise AtpgError(f'{netlist_path}:{instance.line}: input {pin} of {instance.name} is not connected')
                connect(enable, pins[pin], f'{instance.name}/{pin}', instance, slot)
            if spec['clock'] not in pins:
                raise AtpgError(f'{netlist_path}:{instance.line}: clock of {instance.name} is not connected')
            connect(gated, pins[spec['clock']], f'{instance.name}/{spec["clock"]}', instance, 0)
            model.fanin[gated].append(enable)
        elif cell.kind == 'passive':
            for pin in cell.inputs:
                if pin in pins:
                    sink = model.add(SINK, tree=('var', 0), label=f'{instance.name}/{pin}')
                    connect(sink, pins[pin], f'{instance.name}/{pin}', instance, 0)
    for instance in netlist.instances:
        cell = library[instance.cell]
        if cell.kind != 'blackbox':
            continue
        for pin, key in expand_pins(instance, cell, netlist_path).items():
            if base_pin(pin) in cell.inputs:
                node = model.add(MACRO_IN, tree=('var', 0), label=f'{instance.name}/{pin}')
                model.macro_inputs.append(node)
                connect(node, key, None, None, 0)
    for bit in model.outputs:
        node = model.add(OUTPUT, tree=('var', 0), label=bit)
        model.output_node[bit] = node
        connect(node, bit, f'port/{bit}', None, 0)

    finish(model, clocks)
    return model


def base_pin(pin):
    return re.sub(r'\[\d+\]$', '', pin)


def expand_pins(instance, cell, source):
    pins = {}
    for pin, bits in instance.pins.items():
        if not bits:
            continue
        if pin in cell.widths:
            msb, lsb = cell.widths[pin]
            indices = list(range(msb, lsb - 1, -1)) if msb >= lsb else list(range(msb, lsb + 1))
            if len(bits) != len(indices):
                raise AtpgError(f'{source}:{instance.line}: bus {pin} of {instance.name} has {len(bits)} bits, not {len(indices)}')
            for index, key in zip(indices, bits):
                pins[f'{pin}[{index}]'] = key
        else:
            if len(bits) != 1:
                raise AtpgError(f'{source}:{instance.line}: pin {pin} of {instance.name} takes {len(bits)} bits')
            pins[pin] = bits[0]
    return pins


def drive(model, key, node, where):
    if key in model.net_driver:
        raise AtpgError(f'net {key} has two drivers ({where} and {model.label[model.net_driver[key]]})')
    if key in ('0', '1'):
        raise AtpgError(f'{where} drives a constant')
    model.net_driver[key] = node


def resolve_assigns(netlist):
    parent = {}
    for left, right in netlist.assigns:
        if left in parent:
            raise AtpgError(f'net {left} is assigned twice')
        parent[left] = right

    def find(key, depth=0):
        if depth > len(parent):
            raise AtpgError(f'assign statements form a loop at {key}')
        return find(parent[key], depth + 1) if key in parent else key
    return {key: find(key) for key in parent}


def finish(model, clocks):
    count = len(model.kind)
    model.fanout = [[] for _ in range(count)]
    for node in range(count):
        for slot, source in enumerate(model.fanin[node]):
            model.fanout[source].append((node, slot))
    levelize(model)
    trace_clocks(model, clocks)


def levelize(model):
    count = len(model.kind)
    level = [0] * count
    pending = [len(model.fanin[node]) for node in range(count)]
    ready = [node for node in range(count) if pending[node] == 0]
    order = []
    while ready:
        node = ready.pop()
        order.append(node)
        for target, _ in model.fanout[node]:
            if level[target] < level[node] + 1:
                level[target] = level[node] + 1
            pending[target] -= 1
            if pending[target] == 0:
                ready.append(target)
    if len(order) != count:
        stuck = [model.label[node] for node in range(count) if pending[node] > 0][:5]
        raise AtpgError(f'combinational loop through {", ".join(stuck)}')
    model.level = level
    model.order = sorted(range(count), key=lambda node: (level[node], node))


def is_buffer(model, node):
    tree = model.tree[node]
    if model.kind[node] != CELL or len(model.fanin[node]) != 1:
        return None
    if tree == ('var', 0):
        return False
    if tree == ('not', ('var', 0)):
        return True
    return None


def trace_clocks(model, clocks):
    root_of = {model.clock_node[name]: name for name in clocks}
    model.clock_network = set()
    for flop in model.flops:
        node = model.fanin[flop.node][flop.slots[flop.clock_pin]]
        path, gates, parity = [], [], 0
        while node not in root_of:
            path.append(node)
            if model.kind[node] == GCLK:
                if parity:
                    raise AtpgError(f'clock of {flop.name} is inverted after {model.label[node]}')
                gate = model.label[node].rsplit('/', 1)[0]
                gates.append(gate)
                node = model.fanin[node][0]
                continue
            inverted = is_buffer(model, node)
            if inverted is None:
                raise AtpgError(f'clock of {flop.name} is not traced to a clock port: {model.label[node]} is in the way')
            parity ^= inverted
            node = model.fanin[node][0]
        if parity:
            raise AtpgError(f'clock of {flop.name} or of a gate on its way is inverted, which the model does not cover')
        path.append(node)
        flop.clock = root_of[node]
        flop.gates = gates
        model.clock_network.update(path)
    # capture enable of each register: its clock pulses and every gate on the way is open
    for flop in model.flops:
        fanin = [model.pulse_node[flop.clock]] + [model.gates[gate]['enable'] for gate in flop.gates]
        pulsed = model.add(PULSED, fanin, tree=('and', *[('var', index) for index in range(len(fanin))]),
                           label=f'{flop.name} pulsed')
        model.fanin[flop.node].append(pulsed)
    count = len(model.kind)
    model.fanout = [[] for _ in range(count)]
    for node in range(count):
        for slot, source in enumerate(model.fanin[node]):
            model.fanout[source].append((node, slot))
    levelize(model)


def trace_chains(model, settings):
    test = settings['test']
    count = test['chains']
    flop_of_q = {}
    for flop in model.flops:
        for target, _ in model.fanout[flop.state]:
            if model.kind[target] == QPIN:
                flop_of_q[target] = (flop, model.tree[target] != ('var', 0))
    by_capture = {flop.node: flop for flop in model.flops}

    def back(node, where, index):
        """Follow buffers and inverters back to a register output or a port."""
        parity = 0
        while True:
            if node in flop_of_q:
                flop, inverted = flop_of_q[node]
                return flop, parity ^ inverted
            if model.kind[node] == INPUT:
                return model.label[node], parity
            inverted = is_buffer(model, node)
            if inverted is None:
                raise AtpgError(f'scan chain {index} broken at {where}: {model.label[node]} is neither a buffer, '
                                f'an inverter, a register output nor the scan input')
            parity ^= inverted
            node = model.fanin[node][0]

    model.chains = []
    placed = {}
    for index in range(count):
        scan_in, scan_out = f'{test["scan_in"]}[{index}]', f'{test["scan_out"]}[{index}]'
        if scan_out not in model.output_node or scan_in not in model.input_node:
            raise AtpgError(f'chain {index} has no port {scan_in} or {scan_out}')
        output = model.output_node[scan_out]
        cells, segments = [], []
        source, parity = back(model.fanin[output][0], f'port {scan_out}', index)
        segments.append(parity)
        while isinstance(source, Flop):
            flop = source
            if flop.name in placed:
                raise AtpgError(f'scan chain {index} loops or meets chain {placed[flop.name]} at {flop.name}')
            placed[flop.name] = index
            cells.append(flop)
            scd = model.fanin[flop.node][flop.slots[flop.scan_in_pin]]
            source, parity = back(scd, f'{flop.name}/{flop.scan_in_pin}', index)
            segments.append(parity)
            if len(cells) > len(model.flops):
                raise AtpgError(f'scan chain {index} does not end')
        if source != scan_in:
            raise AtpgError(f'scan chain {index} broken: it starts at {source}, not at {scan_in}')
        if not cells:
            raise AtpgError(f'scan chain {index} holds no register')
        cells.reverse()
        segments.reverse()  # segments[0]: scan_in to cell 0, segments[k]: cell k-1 to cell k, last: to scan_out
        clocks = {flop.clock for flop in cells}
        if len(clocks) != 1:
            raise AtpgError(f'scan chain {index} mixes the clocks {", ".join(sorted(clocks))}')
        inverted = []
        for position in range(len(cells)):
            inverted.append(sum(segments[position + 1:]) % 2)
        for position, flop in enumerate(cells):
            flop.chain, flop.position = index, position
        model.chains.append({'index': index, 'scan_in': scan_in, 'scan_out': scan_out, 'clock': clocks.pop(),
                             'cells': cells, 'inverted': inverted, 'parity': sum(segments) % 2,
                             'segments': segments})
    loose = [flop.name for flop in model.flops if flop.name not in placed]
    if loose:
        raise AtpgError(f'{len(loose)} registers are on no scan chain, the first is {loose[0]}')
