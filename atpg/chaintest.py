from concurrent.futures import ThreadPoolExecutor

import numpy as np

from .errors import AtpgError
from .satgen import Mode
from .model import ENABLE, CAPTURE, PULSED, SINK, MACRO_IN

FLUSH = '0011'


def shift_values(model, settings):
    """Values of the functional inputs during shift, in the order of model.inputs."""
    test = settings['test']
    held = dict(test['held'])
    shift = dict(test['shift'])
    others = shift.pop('others', 0)
    values = []
    for bit in model.inputs:
        port = bit.split('[')[0]
        if bit in held or port in held:
            values.append(held.get(bit, held.get(port)))
        elif bit in shift or port in shift:
            values.append(shift.get(bit, shift.get(port)))
        else:
            values.append(others)
    return values


def chain_load(chain):
    return ''.join(FLUSH[position % 4] for position in range(len(chain['cells'])))


def build_stimulus(model, settings, length, next_load=None):
    """Two load_unload operations: the first loads the flush, the second unloads it while shifting in X, or
    the next pattern's load where one is given."""
    base = shift_values(model, settings)
    scan_in = {model.input_node[chain['scan_in']]: chain for chain in model.chains}
    input_nodes = [model.input_node[bit] for bit in model.inputs]
    column = {node: index for index, node in enumerate(input_nodes)}
    vectors = 2 * (length + 1)
    stimulus = np.tile(np.array(base, dtype=np.int8), (vectors, 1))
    pulse = np.zeros(vectors, dtype=np.uint8)
    strobes = [model.output_node[chain['scan_out']] for chain in model.chains]
    compare = np.zeros((vectors, len(strobes)), dtype=np.uint8)
    expected = np.full((vectors, len(strobes)), 2, dtype=np.int8)
    for node, chain in scan_in.items():
        stimulus[:, column[node]] = 0
    for operation in range(2):
        start = operation * (length + 1)
        for shift in range(length):
            vector = start + 1 + shift
            pulse[vector] = 1
            for node, chain in scan_in.items():
                cells = len(chain['cells'])
                load = chain_load(chain)
                position = length - 1 - shift
                source = load if operation == 0 else next_load[chain['index']] if next_load else None
                if source is None:
                    stimulus[vector, column[node]] = 2
                elif position < cells:
                    bit = int(source[position]) ^ chain['parity'] ^ chain['inverted'][position]
                    stimulus[vector, column[node]] = bit
                if operation == 1 and shift < cells:
                    strobe = strobes.index(model.output_node[chain['scan_out']])
                    position = cells - 1 - shift
                    compare[vector, strobe] = 1
                    expected[vector, strobe] = int(load[position]) ^ chain['inverted'][position]
    return stimulus, input_nodes, pulse, strobes, compare, expected


def chain_masks(model, faults):
    """For every node, the chains whose shifting it can disturb."""
    mask = [0] * len(model.kind)
    flop_of = {flop.node: flop for flop in model.flops}
    scan_outs = {model.output_node[chain['scan_out']]: chain['index'] for chain in model.chains}
    for node in reversed(model.order):
        kind = model.kind[node]
        if kind == CAPTURE:
            mask[node] = 1 << flop_of[node].chain
            continue
        if node in scan_outs:
            mask[node] = 1 << scan_outs[node]
            continue
        for target, slot in model.fanout[node]:
            if model.kind[target] == CAPTURE and (target, slot) not in faults.shift_slots:
                continue
            if model.kind[target] == ENABLE and (target, slot) not in faults.shift_slots:
                continue
            mask[node] |= mask[target]
    return mask


def site_mask(model, masks, fault):
    site = model.sites[fault // 2]
    return masks[site.node]


def evaluation_order(model, faults, chains, cache, opened=()):
    """Nodes and registers to simulate for faults that disturb the given chains. Registers in opened may take
    their functional data, so the logic in front of their D pins (and of opened clock gates) is simulated too."""
    key = (chains, tuple(opened))
    if key in cache:
        return cache[key]
    skip = (CAPTURE, PULSED, SINK, MACRO_IN)
    if chains is None:
        order = [node for node in model.order if model.kind[node] not in skip]
        registers = list(range(len(model.flops)))
        chains = (1 << len(model.chains)) - 1
    else:
        # registers that feed the shift logic of a chosen chain bring their own chain in
        state_of = {flop.state: flop for flop in model.flops}
        while True:
            roots = []
            registers = []
            for index, flop in enumerate(model.flops):
                if chains >> flop.chain & 1:
                    registers.append(index)
                    for pin in [flop.scan_in_pin, flop.scan_enable_pin, flop.clock_pin] + flop.clear_pins:
                        if pin in flop.slots:
                            roots.append((flop.node, flop.slots[pin]))
            for gate in model.gates.values():
                roots.append((gate['gated'], 0))
                if len(gate['pins']) > 1:
                    roots.append((gate['enable'], 1))
            for chain in model.chains:
                if chains >> chain['index'] & 1:
                    roots.append((model.output_node[chain['scan_out']], 0))
            for item in opened:
                if item in faults.flop_of_capture:
                    flop = faults.flop_of_capture[item]
                    roots.append((flop.node, flop.slots[flop.data_pin]))
                else:
                    roots.append((item, 0))
            wanted = faults.fanin_cone(roots)
            for item in opened:
                if item not in faults.flop_of_capture:
                    wanted |= faults.full_fanin_cone([model.fanin[item][0]])
            widened = chains
            for node in wanted:
                if node in state_of:
                    widened |= 1 << state_of[node].chain
            if widened == chains:
                break
            chains = widened
        for gate in model.gates.values():
            wanted.add(gate['gated'])
            wanted.add(gate['enable'])
        for chain in model.chains:
            if chains >> chain['index'] & 1:
                wanted.add(model.output_node[chain['scan_out']])
        order = [node for node in model.order if node in wanted and model.kind[node] not in skip]
    cache[key] = (order, registers, chains)
    return cache[key]


def run_chain_test(model, settings, faults, simulator, targets, threads, log, next_load=None):
    length = max(len(chain['cells']) for chain in model.chains)
    stimulus, inputs, pulse, strobes, compare, expected = build_stimulus(model, settings, length, next_load)
    clocks = list(model.clock_node.values())
    scan_in = {model.input_node[chain['scan_in']] for chain in model.chains}
    cache = {}
    full, everyone, _ = evaluation_order(model, faults, None, cache)
    # unknown values are named along the shift structure only, since that is where stuck clocks and enables act
    named = np.zeros(len(model.kind), dtype=np.uint8)
    for node in faults.shift_nodes:
        named[node] = 1
    for gate in model.gates.values():
        named[gate['gated']] = named[gate['enable']] = 1
    for node in strobes:
        named[node] = 1
    good = np.full(expected.shape, -1, dtype=np.int8)
    simulator.chain_test(stimulus, inputs, clocks, pulse, strobes, compare, named, good, full, everyone, [],
                         threads)
    wrong = np.argwhere((compare == 1) & (good != expected))
    if len(wrong):
        vector, strobe = wrong[0]
        raise AtpgError(f'the fault-free chain test does not unload the flush: scan_out strobe {strobe} at vector '
                        f'{vector} gives {good[vector, strobe]}, expected {expected[vector, strobe]}')
    log(f'chain test: {len(pulse)} vectors, fault-free unload of {int(compare.sum())} strobes as expected')
    masks = chain_masks(model, faults)
    batches = {}
    opening = []
    # a fault that holds a net at the value it keeps all through shift changes nothing there
    fixed = {model.input_node[bit]: value for bit, value in zip(model.inputs, shift_values(model, settings))
             if model.input_node[bit] not in scan_in}
    shift = Mode(model, 'shift', fixed, True, False)
    quiet = 0
    for fault in targets:
        site = model.sites[fault // 2]
        driver = site.node if site.slot < 0 else model.fanin[site.node][site.slot]
        if shift.constant[driver] == fault % 2:
            quiet += 1
            continue
        group = faults.chain_group(fault)
        if group == 1:
            opened = opened_by(model, faults, fault)
            opening.append((masks[model.sites[fault // 2].node], min(opened) if opened else -1, fault, opened))
        elif group == 2:
            batches.setdefault((site_mask(model, masks, fault), ()), []).append(fault)
    opening.sort()
    for start in range(0, len(opening), 64):
        chunk = opening[start:start + 64]
        chains = 0
        opened = set()
        for mask, _, _, items in chunk:
            chains |= mask
            opened |= items
        batches[(chains, tuple(sorted(opened)))] = [item[2] for item in chunk]
    jobs = []
    for key in sorted(batches, key=lambda key: (len(key[1]) == 0, key)):
        chains, opened = key
        order, registers, simulated = evaluation_order(model, faults, chains, cache, opened)
        # strobes of chains left out of the simulation read X and must not count
        watched = compare.copy()
        for chain in model.chains:
            if not simulated >> chain['index'] & 1:
                watched[:, strobes.index(model.output_node[chain['scan_out']])] = 0
        # a register whose scan enable is lost may hold its own value through its data logic, so names are
        # followed through that logic too when few registers are opened
        named_here = named
        if opened and len(opened) <= 128:
            named_here = named.copy()
            roots = []
            for item in opened:
                if item in faults.flop_of_capture:
                    flop = faults.flop_of_capture[item]
                    roots.append((flop.node, flop.slots[flop.data_pin]))
                else:
                    roots.append((item, 0))
            for node in faults.fanin_cone(roots):
                named_here[node] = 1
        chosen = batches[key]
        for start in range(0, len(chosen), 1024):
            jobs.append((chosen[start:start + 1024], watched, named_here, order, registers))

    # each call runs on one thread, and the calls run side by side, since ctypes lets go of the interpreter lock
    def simulate(job):
        chosen, watched, named_here, order, registers = job
        return simulator.chain_test(stimulus, inputs, clocks, pulse, strobes, watched, named_here, good, order,
                                    registers, chosen, 1)

    results = {}
    with ThreadPoolExecutor(max_workers=threads) as executor:
        for job, answer in zip(jobs, executor.map(simulate, jobs)):
            detect_vector, detect_strobe, possible_vector, possible_strobe, detect_kind = answer
            for index, fault in enumerate(job[0]):
                if detect_vector[index] >= 0:
                    chain = model.chains[detect_strobe[index]]
                    way = 'constant_unload' if detect_kind[index] else 'simulation'
                    results[fault] = ('DC', f'pattern=0 at={chain["scan_out"]} by={way}')
                elif possible_vector[index] >= 0:
                    chain = model.chains[possible_strobe[index]]
                    results[fault] = ('PD', f'pattern=0 at={chain["scan_out"]}')
    log(f'chain test: {quiet} faults left out, since their net keeps the stuck value through shift')
    log(f'chain test: {sum(len(batch) for batch in batches.values())} faults in {len(batches)} groups, '
        f'{sum(1 for value in results.values() if value[0] == "DC")} detected, '
        f'{sum(1 for value in results.values() if value[0] == "PD")} possibly detected')
    return results, length


def opened_by(model, faults, fault):
    """Capture nodes of registers and enable nodes of clock gates whose scan enable the fault can clear."""
    site = model.sites[fault // 2]
    if model.kind[site.node] in (CAPTURE, ENABLE) and site.slot >= 0:
        return {site.node}
    found = set()
    stack = [site.node]
    seen = set()
    while stack:
        node = stack.pop()
        if node in seen:
            continue
        seen.add(node)
        for target, slot in model.fanout[node]:
            if (target, slot) in faults.enable_slots:
                found.add(target)
            elif target in faults.enable_nodes:
                stack.append(target)
    return found
