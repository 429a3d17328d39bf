from collections import Counter

from .memory import find_macros
from .model import (INPUT, CONST0, CONST1, XSRC, CLOCK, CELL, GCLK, ENABLE, CAPTURE, OUTPUT, MACRO_IN, SINK,
                    is_buffer)

CLASSES = ['DS', 'DC', 'UT', 'UU', 'UR', 'AU', 'PD', 'ND']


class FaultList:
    """Collapsed stuck-at faults with their static classes."""

    def __init__(self, model):
        self.model = model
        self.count = 2 * len(model.sites)  # fault id = 2 * site + stuck value
        self.slot_site = {(site.node, site.slot): index for index, site in enumerate(model.sites)}
        self.parent = list(range(self.count))
        self.collapse()
        self.representatives = sorted({self.find(fault) for fault in range(self.count)})
        self.members = Counter(self.find(fault) for fault in range(self.count))
        self.status = {}  # representative -> (class, detail)
        self.constants()
        self.observability()
        self.shift_structure()
        self.domains()
        self.units()

    # COLLAPSING
    def find(self, fault):
        while self.parent[fault] != fault:
            self.parent[fault] = self.parent[self.parent[fault]]
            fault = self.parent[fault]
        return fault

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second < first:
                first, second = second, first
            self.parent[second] = first

    def collapse(self):
        model = self.model
        for key, loads in model.net_loads.items():
            driver = model.net_driver.get(key)
            if driver is None or len(loads) != 1:
                continue
            out_site = self.slot_site.get((driver, -1))
            load_site = self.slot_site.get(loads[0])
            if out_site is None or load_site is None:
                continue
            for value in (0, 1):
                self.union(2 * out_site + value, 2 * load_site + value)
        for node, kind in enumerate(model.kind):
            if kind != CELL:
                continue
            out_site = self.slot_site[(node, -1)]
            inverted = is_buffer(model, node)
            if inverted is not None:
                in_site = self.slot_site[(node, 0)]
                for value in (0, 1):
                    self.union(2 * in_site + value, 2 * out_site + (value ^ inverted))
                continue
            controlling = controlling_values(model.tree[node])
            if controlling is None:
                continue
            for slot, (value, forced) in controlling.items():
                self.union(2 * self.slot_site[(node, slot)] + value, 2 * out_site + forced)

    # TIES
    def constants(self):
        model = self.model
        value = [None] * len(model.kind)
        source = [None] * len(model.kind)
        for node in model.order:
            kind = model.kind[node]
            if kind in (CONST0, CONST1):
                value[node] = int(kind == CONST1)
                source[node] = model.tie_source.get(node, model.label[node])
            elif kind in (CELL, OUTPUT, SINK, MACRO_IN, ENABLE, GCLK):
                inputs = [value[source_node] for source_node in model.fanin[node]]
                if any(item is not None for item in inputs):
                    value[node] = evaluate3(model.tree[node], inputs)
                    if value[node] is not None:
                        for source_node in model.fanin[node]:
                            if value[source_node] is not None:
                                source[node] = source[source_node]
                                break
        self.tied, self.tie_source = value, source

    def site_constant(self, site):
        node, slot = site.node, site.slot
        driver = node if slot < 0 else self.model.fanin[node][slot]
        return self.tied[driver], self.tie_source[driver]

    # OBSERVABILITY
    def macro_pins(self):
        """SRAM input nodes and output nodes by instance."""
        model = self.model
        inputs, outputs = {}, {}
        for node in model.macro_inputs:
            inputs.setdefault(model.label[node].rsplit('/', 1)[0], []).append(node)
        for node in model.macro_outputs:
            outputs.setdefault(model.label[node].rsplit('/', 1)[0], []).append(node)
        return inputs, outputs

    def through_macros(self, start, merge):
        """Backward propagation of a node property in level order, where every input of an SRAM takes the
        property of all its outputs, repeated until no SRAM input changes."""
        model = self.model
        inputs, outputs = self.macro_pins()
        value = list(start)
        while True:
            for node in reversed(model.order):
                if model.kind[node] in (OUTPUT, CAPTURE, MACRO_IN):
                    continue
                for target, _ in model.fanout[node]:
                    value[node] = merge(value[node], value[target])
            changed = False
            for name, pins in inputs.items():
                combined = None
                for node in pins + outputs.get(name, []):
                    combined = merge(combined, value[node])
                for node in pins:
                    if merge(value[node], combined) != value[node]:
                        value[node] = merge(value[node], combined)
                        changed = True
            if not changed:
                return value

    def observability(self):
        model = self.model
        start = [model.kind[node] in (OUTPUT, CAPTURE) for node in range(len(model.kind))]
        # a path through an SRAM runs from each of its inputs to each of its outputs
        self.reach = self.through_macros(start, lambda first, second: bool(first) or bool(second))

    # SHIFT STRUCTURE
    def shift_structure(self):
        model = self.model
        roots, enable_roots = [], []
        for flop in model.flops:
            for pin in [flop.scan_in_pin, flop.scan_enable_pin, flop.clock_pin] + flop.clear_pins:
                if pin in flop.slots:
                    roots.append((flop.node, flop.slots[pin]))
            enable_roots.append((flop.node, flop.slots[flop.scan_enable_pin]))
        for gate in model.gates.values():
            roots.append((gate['gated'], 0))
            if len(gate['pins']) > 1:
                roots.append((gate['enable'], 1))
                enable_roots.append((gate['enable'], 1))
        for chain in model.chains:
            roots.append((model.output_node[chain['scan_out']], 0))
        self.shift_nodes = self.fanin_cone(roots)
        self.enable_nodes = self.fanin_cone(enable_roots)
        self.shift_slots = set(roots)
        self.enable_slots = set(enable_roots)
        self.scan_cells = set()
        for chain in model.chains:
            for flop in chain['cells']:
                node = model.fanin[flop.node][flop.slots[flop.scan_in_pin]]
                while model.kind[node] == CELL and is_buffer(model, node) is not None:
                    self.scan_cells.add(node)
                    node = model.fanin[node][0]
            node = model.fanin[model.output_node[chain['scan_out']]][0]
            while model.kind[node] == CELL and is_buffer(model, node) is not None:
                self.scan_cells.add(node)
                node = model.fanin[node][0]

    def fanin_cone(self, roots):
        model = self.model
        seen = set()
        stack = [model.fanin[node][slot] for node, slot in roots]
        while stack:
            node = stack.pop()
            if node in seen:
                continue
            seen.add(node)
            kind = model.kind[node]
            if kind == GCLK:
                stack.append(model.fanin[node][0])
            elif kind == ENABLE:
                if len(model.fanin[node]) > 1:
                    stack.append(model.fanin[node][1])
            elif kind not in (INPUT, CONST0, CONST1, XSRC, CLOCK):
                stack.extend(model.fanin[node])
        return seen

    def full_fanin_cone(self, nodes):
        model = self.model
        seen = set()
        stack = list(nodes)
        while stack:
            node = stack.pop()
            if node in seen:
                continue
            seen.add(node)
            stack.extend(model.fanin[node])
        return seen

    def chain_group(self, fault):
        """0: not for the chain test, 1: needs every node, 2: needs the shift structure only."""
        site = self.model.sites[fault // 2]
        node, slot = site.node, site.slot
        value = fault % 2
        if slot < 0:
            if node in self.enable_nodes:
                return 1
            return 2 if node in self.shift_nodes else 0
        if (node, slot) in self.enable_slots:
            return 1 if value == 0 else 2
        if node in self.enable_nodes:
            return 1
        if (node, slot) in self.shift_slots or node in self.shift_nodes:
            return 2
        return 0

    def on_clock_network(self, fault):
        model = self.model
        site = model.sites[fault // 2]
        if site.node in model.clock_network and model.kind[site.node] != CAPTURE:
            return True
        if model.kind[site.node] == CAPTURE:
            flop = self.flop_of_capture[site.node]
            return site.slot == flop.slots[flop.clock_pin]
        return False

    # DOMAINS
    def domains(self):
        """Clocks of the registers and SRAMs that a node reaches, as a bit mask over the clock ports."""
        model = self.model
        clocks = list(model.clock_node)
        self.clock_names = clocks
        self.flop_of_capture = {flop.node: flop for flop in model.flops}
        start = [0] * len(model.kind)
        for flop in model.flops:
            start[flop.node] = 1 << clocks.index(flop.clock)
        inputs, _ = self.macro_pins()
        for macro in find_macros(model):
            if macro.clock:
                for node in inputs[macro.name]:
                    start[node] |= 1 << clocks.index(macro.clock)
        self.domain_mask = self.through_macros(start, lambda first, second: (first or 0) | (second or 0))

    def domain(self, fault):
        model = self.model
        site = model.sites[fault // 2]
        node = site.node
        if model.kind[node] == CAPTURE:
            return self.flop_of_capture[node].clock
        value = self.domain_mask[node]
        if value == 0:
            return 'none'
        if value & (value - 1):
            return 'both'
        return self.clock_names[value.bit_length() - 1]

    # UNITS
    def units(self):
        model = self.model
        unit = [None] * len(model.kind)
        owner = [None] * len(model.kind)
        for site in model.sites:
            if site.slot < 0:
                owner[site.node] = site.owner
        for flop in model.flops:
            owner[flop.node] = flop.name
        for node in range(len(model.kind)):
            kind = model.kind[node]
            name = owner[node]
            if kind in (INPUT, CLOCK, OUTPUT) and not name:
                unit[node] = 'ports'
            elif kind in (MACRO_IN, XSRC):
                unit[node] = named_unit(model.label[node].rsplit('/', 1)[0])
            elif name:
                if name.startswith('spare_'):
                    unit[node] = 'spares'
                elif node in model.clock_network and kind in (CELL, CLOCK):
                    unit[node] = 'clock_tree'
                elif node in self.scan_cells or (node in self.enable_nodes and kind == CELL):
                    unit[node] = 'scan'
                else:
                    unit[node] = named_unit(name)
        for node in reversed(model.order):
            if unit[node] is None and model.kind[node] in (CELL, SINK, CONST0, CONST1):
                votes = Counter(unit[target] for target, _ in model.fanout[node] if unit[target])
                if votes:
                    unit[node] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
        for node in model.order:
            if unit[node] is None:
                votes = Counter(unit[source] for source in model.fanin[node] if unit[source])
                unit[node] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0] if votes else 'top'
        self.unit_of = unit

    def unit(self, fault):
        site = self.model.sites[fault // 2]
        if site.owner.startswith('spare_'):
            return 'spares'
        if site.cell == 'port':
            return 'ports'
        if site.slot >= 0 and self.model.kind[site.node] == SINK:
            driver = self.model.fanin[site.node][0]
            return self.unit_of[driver]
        return self.unit_of[site.node]

    # STATIC CLASSES
    def static_classes(self):
        model = self.model
        for fault in self.representatives:
            site = model.sites[fault // 2]
            value = fault % 2
            constant, source = self.site_constant(site)
            if constant == value:
                self.status[fault] = ('UT', f'proof=tied_to_{value}_by:{source}')
                continue
            if not self.reach[site.node]:
                if model.kind[site.node] == SINK:
                    reason = 'proof=pin_of_a_cell_without_function'
                elif site.slot < 0 and not model.fanout[site.node]:
                    reason = 'proof=drives_no_load'
                else:
                    reason = 'proof=no_path_to_a_scan_cell_output_or_sram_input'
                self.status[fault] = ('UU', reason)

    def name(self, fault):
        return f'{self.model.sites[fault // 2].name} sa{fault % 2}'


def named_unit(name):
    parts = name.split('.')
    if len(parts) == 1:
        return None
    for index, part in enumerate(parts[:-1]):
        if part.startswith('u_'):
            return '.'.join(parts[:index + 1])
    return parts[0]


def controlling_values(tree):
    """Input faults of an AND or OR of literals that force the output, as slot -> (input value, output value)."""
    outer = 0
    if tree[0] == 'not':
        outer, tree = 1, tree[1]
    if tree[0] not in ('and', 'or'):
        return None
    result = {}
    for literal in tree[1:]:
        negated = 0
        if literal[0] == 'not':
            negated, literal = 1, literal[1]
        if literal[0] != 'var' or literal[1] in result:
            return None
        forced = 0 if tree[0] == 'and' else 1
        result[literal[1]] = (forced ^ negated, forced ^ outer)
    return result


def evaluate3(tree, inputs):
    kind = tree[0]
    if kind == 'var':
        return inputs[tree[1]]
    if kind == 'const':
        return tree[1]
    if kind == 'not':
        value = evaluate3(tree[1], inputs)
        return None if value is None else 1 - value
    values = [evaluate3(argument, inputs) for argument in tree[1:]]
    if kind == 'and':
        if 0 in values:
            return 0
        return 1 if all(value == 1 for value in values) else None
    if kind == 'or':
        if 1 in values:
            return 1
        return 0 if all(value == 0 for value in values) else None
    if None in values:
        return None
    return values[0] ^ values[1]
