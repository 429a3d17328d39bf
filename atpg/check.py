import random

from .errors import AtpgError
from .faults import evaluate3
from .memory import PORTS
from .model import INPUT, CONST0, CONST1, XSRC, CLOCK

# A plain scalar evaluator of the capture model, kept apart from the C simulator so that each checks the other


def good_values(model, words, pattern):
    value = [None] * len(model.kind)
    for index, bit in enumerate(model.inputs):
        value[model.input_node[bit]] = int(pattern.inputs[index])
    for index, flop in enumerate(model.flops):
        value[flop.state] = int(pattern.state[index])
    for index, name in enumerate(words.clock_names):
        value[model.pulse_node[name]] = int(pattern.clock == index)
        value[model.clock_node[name]] = 0
    for node in model.order:
        kind = model.kind[node]
        if kind == CONST0:
            value[node] = 0
        elif kind == CONST1:
            value[node] = 1
        elif kind == XSRC:
            value[node] = None
        elif kind not in (INPUT, CLOCK):
            value[node] = evaluate3(model.tree[node], [value[source] for source in model.fanin[node]])
    return value


def frame_values(model, words, pattern, state, douts, fault=None):
    """One frame of a memory pattern, evaluated in full, with the fault in place when one is given."""
    value = [None] * len(model.kind)
    site = model.sites[fault // 2] if fault is not None else None
    for index, bit in enumerate(model.inputs):
        value[model.input_node[bit]] = int(pattern.inputs[index])
    for index, flop in enumerate(model.flops):
        value[flop.state] = state[index]
    for index, name in enumerate(words.clock_names):
        value[model.pulse_node[name]] = int(pattern.clock == index)
        value[model.clock_node[name]] = 0
    for node in model.order:
        kind = model.kind[node]
        if kind == CONST0:
            value[node] = 0
        elif kind == CONST1:
            value[node] = 1
        elif kind == XSRC:
            value[node] = douts.get(node)
        elif kind not in (INPUT, CLOCK):
            inputs = [value[source] for source in model.fanin[node]]
            if site is not None and node == site.node and site.slot >= 0:
                inputs[site.slot] = fault % 2
            value[node] = evaluate3(model.tree[node], inputs)
        if site is not None and node == site.node and site.slot < 0:
            value[node] = fault % 2
    return value


def and3(values):
    if 0 in values:
        return 0
    return 1 if all(value == 1 for value in values) else None


def sram_pulse(macro, memory, value):
    """The kit's port select, write, read and write-through at one clock edge, with unknowns made pessimistic."""
    def get(node):
        return value[node] if node >= 0 else None

    width = macro.width
    select = get(macro.select)
    pulses = {prefix: and3([get(node) for node in macro.pulses[prefix]]) for prefix in PORTS}
    if select is None:
        if set(pulses.values()) == {0}:
            return
        memory['poisoned'] = True
        memory['dout'] = [None] * width
        return
    port = macro.port(PORTS[select])
    pulse = pulses[PORTS[select]]
    if pulse == 0:
        return
    men, wen, ren = [get(node) for node in port['enables']]
    if pulse is None or men is None or (men == 1 and wen is None):
        memory['poisoned'] = True
        memory['dout'] = [None] * width
        return
    if men == 0:
        return
    address = [get(node) for node in port['address']]
    if None in address:
        if wen == 1:
            memory['poisoned'] = True
        if ren != 0:
            memory['dout'] = [None] * width
        return
    key = sum(bit << index for index, bit in enumerate(address))
    old = [None] * width if memory['poisoned'] else memory['words'].get(key, [None] * width)
    if wen == 1:
        din = [get(node) for node in port['din']]
        mask = [get(node) for node in port['bm']]
        word = []
        for data, keep, previous in zip(din, mask, old):
            if keep == 1:
                word.append(data)
            elif keep == 0:
                word.append(previous)
            else:
                word.append(0 if data == 0 and previous == 0 else None)
        memory['words'][key] = word
    else:
        word = old
    if ren == 1:
        memory['dout'] = list(word)
    elif ren is None:
        memory['dout'] = [first if first == second else None for first, second in zip(memory['dout'], word)]


def memory_pattern(model, words, macros, pattern, fault=None):
    """Values of the first and the last frame of a memory pattern."""
    state = [int(item) for item in pattern.state]
    memories = [{'poisoned': False, 'words': {}, 'dout': [None] * macro.width} for macro in macros]
    douts = {}
    first = None
    for frame in range(pattern.pulses):
        value = frame_values(model, words, pattern, state, douts, fault)
        if first is None:
            first = value
        if frame + 1 == pattern.pulses:
            return first, value
        state = [value[flop.node] for flop in model.flops]
        for macro, memory in zip(macros, memories):
            sram_pulse(macro, memory, value)
            for bit, node in macro.dout.items():
                douts[node] = memory['dout'][bit]


def faulty_values(model, good, fault):
    site = model.sites[fault // 2]
    stuck = fault % 2
    changed = {}

    def read(node):
        return changed[node] if node in changed else good[node]

    if site.slot < 0:
        changed[site.node] = stuck
    else:
        inputs = [good[source] for source in model.fanin[site.node]]
        inputs[site.slot] = stuck
        changed[site.node] = evaluate3(model.tree[site.node], inputs)
    pending = {target for target, _ in model.fanout[site.node]}
    while pending:
        level = min(model.level[node] for node in pending)
        ready = sorted(node for node in pending if model.level[node] == level)
        pending.difference_update(ready)
        for node in ready:
            result = evaluate3(model.tree[node], [read(source) for source in model.fanin[node]])
            if result != good[node]:
                changed[node] = result
                pending.update(target for target, _ in model.fanout[node])
    return changed


def point_node(model, point):
    if point.startswith('out:'):
        return model.output_node[point[4:]]
    chain, position = point[5:].split('.')
    return model.chains[int(chain)]['cells'][int(position)].node


def cross_check(generator, count, seed, log):
    """Re-simulate a sample of DS faults at their first pattern and observation point, and the expected
    strobes of those patterns, with the scalar evaluator."""
    model, words = generator.model, generator.words
    detected = sorted(fault for fault, (kind, _) in generator.status.items() if kind == 'DS')
    if not detected:
        return
    memory, single = [], []
    for fault in detected:
        number = int(generator.status[fault][1].split()[0].split('=')[1])
        (single if generator.patterns[number - 1].pulses == 1 else memory).append(fault)
    # a fifth of the sample, at least one, comes from the memory patterns, whose evaluation is slower
    share = min(len(memory), max(1, count // 5)) if memory else 0
    picker = random.Random(seed)
    sample = picker.sample(single, min(count - share, len(single))) + picker.sample(memory, share)
    by_pattern = {}
    for fault in sample:
        detail = generator.status[fault][1]
        fields = dict(item.split('=', 1) for item in detail.split())
        by_pattern.setdefault(int(fields['pattern']), []).append((fault, fields['at']))
    records = generator.records
    for number in sorted(by_pattern):
        pattern = generator.patterns[number - 1]
        if pattern.pulses == 1:
            first = last = good_values(model, words, pattern)
        else:
            first, last = memory_pattern(model, words, generator.macros, pattern)
        record = records[number]
        outputs = ''.join('X' if first[model.output_node[bit]] is None else str(first[model.output_node[bit]])
                          for bit in model.outputs)
        unload = [''.join('X' if last[flop.node] is None else str(last[flop.node]) for flop in chain['cells'])
                  for chain in model.chains]
        if outputs != record['outputs'] or unload != record['unload']:
            raise AtpgError(f'cross-check: the expected strobes of pattern {number} differ from the scalar evaluator')
        for fault, point in by_pattern[number]:
            node = point_node(model, point)
            if pattern.pulses == 1:
                good = first
                faulty = faulty_values(model, good, fault).get(node, good[node])
            else:
                faulty_first, faulty_last = memory_pattern(model, words, generator.macros, pattern, fault)
                good, faulty = (first, faulty_first[node]) if point.startswith('out:') else (last, faulty_last[node])
            if good[node] is None or faulty is None or faulty == good[node]:
                raise AtpgError(f'cross-check: {generator.faults.name(fault)} is not detected at {point} of '
                                f'pattern {number} by the scalar evaluator')
    log(f'cross-check: {len(sample)} DS faults ({share} of them by memory patterns) in {len(by_pattern)} patterns '
        f'confirmed by the scalar evaluator')
