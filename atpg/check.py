import random

from .errors import AtpgError
from .faults import evaluate3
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
    sample = random.Random(seed).sample(detected, min(count, len(detected)))
    by_pattern = {}
    for fault in sample:
        detail = generator.status[fault][1]
        fields = dict(item.split('=', 1) for item in detail.split())
        by_pattern.setdefault(int(fields['pattern']), []).append((fault, fields['at']))
    records = generator.records
    for number in sorted(by_pattern):
        pattern = generator.patterns[number - 1]
        good = good_values(model, words, pattern)
        record = records[number]
        outputs = ''.join('X' if good[model.output_node[bit]] is None else str(good[model.output_node[bit]])
                          for bit in model.outputs)
        unload = [''.join('X' if good[flop.node] is None else str(good[flop.node]) for flop in chain['cells'])
                  for chain in model.chains]
        if outputs != record['outputs'] or unload != record['unload']:
            raise AtpgError(f'cross-check: the expected strobes of pattern {number} differ from the scalar evaluator')
        for fault, point in by_pattern[number]:
            node = point_node(model, point)
            faulty = faulty_values(model, good, fault).get(node, good[node])
            if good[node] is None or faulty is None or faulty == good[node]:
                raise AtpgError(f'cross-check: {generator.faults.name(fault)} is not detected at {point} of '
                                f'pattern {number} by the scalar evaluator')
    log(f'cross-check: {len(sample)} DS faults in {len(by_pattern)} patterns confirmed by the scalar evaluator')
