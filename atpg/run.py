import hashlib
import json
import multiprocessing
import os
import time

import numpy as np

from . import memgen, satgen
from .chaintest import run_chain_test, chain_load
from .check import cross_check
from .errors import AtpgError
from .faults import FaultList, CLASSES
from .memory import find_macros, layout_array
from .model import CONST0, CONST1, build, trace_chains
from .patterns import Pattern, Patterns, chunks
from .satgen import Mode
from .sim import Simulator

WORKER = {}


def letters(one, zero, nodes, bit):
    shift = np.uint64(bit)
    ones = (one[nodes] >> shift) & np.uint64(1)
    zeros = (zero[nodes] >> shift) & np.uint64(1)
    return ''.join(np.where(ones == 1, '1', np.where(zeros == 1, '0', 'X')).tolist())


class Log:
    def __init__(self, path):
        self.handle = open(path, 'w')
        self.started = time.time()
        self.phase_started = self.started

    def __call__(self, message):
        self.handle.write(message + '\n')
        self.handle.flush()

    def phase(self, name):
        now = time.time()
        self(f'phase {name}: {now - self.phase_started:.1f} s')
        self.phase_started = now

    def close(self):
        self(f'total: {time.time() - self.started:.1f} s')
        self.handle.close()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def make_modes(model, settings):
    held = dict(settings['test']['held'])
    held.update(settings['test']['capture'])
    fixed = {}
    names = {}
    for bit in model.inputs:
        port = bit.split('[')[0]
        value = held.get(bit, held.get(port))
        if value is not None:
            fixed[model.input_node[bit]] = int(value)
            names[model.input_node[bit]] = bit
    for name, node in model.clock_node.items():
        fixed[node] = 0
        names[node] = name
    modes = {
        'test': Mode(model, 'test', fixed, True, False),
        'free': Mode(model, 'free', {}, False, True),
        'macros': Mode(model, 'macros', fixed, False, True),
        'held': Mode(model, 'held', {}, True, False),
    }
    return modes, fixed, names


def classify(fault):
    """Runs in a worker: a test cube, or the proof or reason why there is none."""
    model, modes, limit = WORKER['model'], WORKER['modes'], WORKER['limit']
    answer, cube = satgen.generate(model, modes['test'], fault, limit)
    if answer == 'sat':
        return 'sat', cube
    if answer == 'undecided':
        return 'ND', 'reason=solver_limit'
    answer, _ = satgen.generate(model, modes['free'], fault, limit)
    if answer == 'unsat':
        return 'UR', 'proof=unsat_with_all_inputs_free'
    if answer == 'undecided':
        return 'ND', 'reason=solver_limit_without_test_settings'
    blocks = []
    macros, _ = satgen.generate(model, modes['macros'], fault, limit)
    held, _ = satgen.generate(model, modes['held'], fault, limit)
    if held == 'sat':
        single = []
        for node, name in WORKER['names'].items():
            fixed = dict(WORKER['fixed'])
            del fixed[node]
            key = f'held:{name}'
            if key not in WORKER['single_modes']:
                WORKER['single_modes'][key] = Mode(model, key, fixed, True, False)
            answer, _ = satgen.generate(model, WORKER['single_modes'][key], fault, limit)
            if answer == 'sat':
                single.append(name)
        blocks.append('+'.join(single) if single else 'held_inputs_together')
    if macros == 'sat':
        blocks.append('sram_black_boxes')
    if not blocks:
        blocks.append('held_inputs_and_sram_black_boxes')
    return 'AU', 'proof=blocked_by:' + '|'.join(blocks)


def classify_memory(job):
    """Runs in a worker: a memory test over the given numbers of pulses, or the answers of the solver."""
    fault, counts, hidden, limit = job
    model, mode = WORKER['model'], WORKER['memory_mode']
    answers = {}
    for frames in counts:
        answer, cube = memgen.generate(model, mode, WORKER['macros'], WORKER['cones'], fault, frames, limit, hidden)
        if answer == 'sat':
            return 'sat', (frames, cube)
        answers[frames] = answer
    return 'none', answers


def cube_to_pattern(model, cube, lookup):
    inputs, state = {}, {}
    allowed = set(range(len(model.clock_node)))
    for node, value in cube.items():
        kind, index = lookup[node]
        if kind == 'input':
            inputs[index] = value
        elif kind == 'state':
            state[index] = value
        elif kind == 'pulse':
            # exactly one clock pulses, so a clock held off can leave only one
            allowed &= {index} if value else allowed - {index}
    return inputs, state, allowed.pop() if len(allowed) == 1 else None


def merge(open_patterns, inputs, state, clock):
    for pattern in open_patterns:
        if clock is not None and pattern['clock'] is not None and clock != pattern['clock']:
            continue
        if any(pattern['inputs'].get(index, value) != value for index, value in inputs.items()):
            continue
        if any(pattern['state'].get(index, value) != value for index, value in state.items()):
            continue
        pattern['inputs'].update(inputs)
        pattern['state'].update(state)
        if clock is not None:
            pattern['clock'] = clock
        return
    open_patterns.append({'inputs': dict(inputs), 'state': dict(state), 'clock': clock})


class Generator:
    def __init__(self, netlist, settings, out, library, threads):
        self.netlist, self.settings, self.out, self.threads = netlist, settings, out, threads
        os.makedirs(out, exist_ok=True)
        self.log = Log(os.path.join(out, 'atpg.log'))
        self.library = library
        run = settings['run']
        self.seed = int(run['seed'])

    def simulate(self, patterns, targets):
        """Fault-simulate patterns in order with dropping; returns fault -> (pattern index, rank) and PD info."""
        detected, possible = {}, {}
        remaining = list(targets)
        for start, chunk in chunks(patterns):
            if not remaining:
                break
            one, zero, valid = self.words.word(chunk)
            if chunk[0].pulses == 1:
                self.simulator.good(one, zero)
                detect_bit, detect_rank, possible_bit, possible_rank = self.simulator.capture_faults(
                    one, zero, valid, remaining, self.threads)
            else:
                detect_bit, detect_rank, possible_bit, possible_rank = self.simulator.memory_faults(
                    one, zero, valid, chunk[0].pulses, remaining, self.threads)
            keep = []
            for index, fault in enumerate(remaining):
                if detect_bit[index] >= 0:
                    detected[fault] = (start + int(detect_bit[index]), int(detect_rank[index]))
                else:
                    keep.append(fault)
                    if possible_bit[index] >= 0 and fault not in possible:
                        possible[fault] = (start + int(possible_bit[index]), int(possible_rank[index]))
            remaining = keep
        return detected, possible

    def random_pattern(self, rng, index):
        model = self.model
        inputs = rng.integers(0, 2, len(model.inputs), dtype=np.uint8)
        for position, weight in self.bias.items():
            inputs[position] = 1 if rng.random() < weight else 0
        self.words.apply_fixed(inputs)
        state = rng.integers(0, 2, len(model.flops), dtype=np.uint8)
        clock = 1 if index % 4 == 3 and len(self.words.clock_names) > 1 else 0
        return Pattern(clock, inputs, state)

    def fill(self, rng, item):
        model = self.model
        inputs = rng.integers(0, 2, len(model.inputs), dtype=np.uint8)
        for position, weight in self.bias.items():
            inputs[position] = 1 if rng.random() < weight else 0
        for index, value in item['inputs'].items():
            inputs[index] = value
        self.words.apply_fixed(inputs)
        state = rng.integers(0, 2, len(model.flops), dtype=np.uint8)
        for index, value in item['state'].items():
            state[index] = value
        return Pattern(item['clock'] if item['clock'] is not None else 0, inputs, state, item.get('pulses', 1))

    def run(self):
        log, settings = self.log, self.settings
        log(f'netlist {self.netlist}')
        self.model = model = build(self.netlist, settings)
        trace_chains(model, settings)
        for chain in model.chains:
            log(f'chain {chain["index"]}: {len(chain["cells"])} cells on {chain["clock"]}, '
                f'{sum(chain["inverted"])} inverted positions, path parity {chain["parity"]}')
        log(f'model: {len(model.kind)} nodes, {len(model.flops)} registers, {len(model.gates)} clock gates, '
            f'{len(model.macro_outputs)} SRAM outputs')
        log.phase('read')

        self.faults = faults = FaultList(model)
        faults.static_classes()
        status = dict(faults.status)
        log(f'faults: {faults.count} uncollapsed, {len(faults.representatives)} collapsed, '
            f'{sum(1 for value in status.values() if value[0] == "UT")} tied, '
            f'{sum(1 for value in status.values() if value[0] == "UU")} unused')
        log.phase('faults')

        self.simulator = Simulator(model, self.library)
        self.words = Patterns(model, settings)
        self.bias = {}
        for name, weight in settings['run'].get('bias', {}).items():
            for index, bit in enumerate(model.inputs):
                if bit == name or bit.split('[')[0] == name:
                    if index not in self.words.fixed:
                        self.bias[index] = float(weight)
        open_faults = [fault for fault in faults.representatives if fault not in status]
        chain_results, self.length = run_chain_test(model, settings, faults, self.simulator, open_faults,
                                                    self.threads, log)
        possible_chain = {}
        for fault, (kind, detail) in chain_results.items():
            if kind == 'DC':
                status[fault] = (kind, detail)
            else:
                possible_chain[fault] = detail
        log.phase('chain test')

        # CAPTURE TARGETS
        clock_faults = [fault for fault in open_faults if fault not in status and faults.on_clock_network(fault)]
        clock_set = set(clock_faults)
        targets = [fault for fault in open_faults if fault not in status and fault not in clock_set]
        log(f'capture targets: {len(targets)}, clock network faults left to the chain test: {len(clock_faults)}')

        # RANDOM
        rng = np.random.default_rng(self.seed)
        kept = []
        remaining = list(targets)
        words = int(settings['run']['random_words'])
        stop = float(settings['run']['random_stop'])
        for word in range(words):
            chunk = [self.random_pattern(rng, index) for index in range(64)]
            one, zero, valid = self.words.word(chunk)
            self.simulator.good(one, zero)
            detect_bit, _, _, _ = self.simulator.capture_faults(one, zero, valid, remaining, self.threads)
            useful = sorted({int(bit) for bit in detect_bit if bit >= 0})
            kept += [chunk[bit] for bit in useful]
            found = int((detect_bit >= 0).sum())
            remaining = [fault for index, fault in enumerate(remaining) if detect_bit[index] < 0]
            log(f'random word {word}: {found} detected, {len(useful)} patterns kept, {len(remaining)} left')
            if found < stop * max(len(remaining), 1):
                break
        log.phase('random patterns')

        # DETERMINISTIC
        modes, fixed, names = make_modes(model, settings)
        WORKER.update(model=model, modes=modes, limit=int(settings['run']['conflict_limit']), fixed=fixed,
                      names=names, single_modes={})
        lookup = {}
        for index, bit in enumerate(model.inputs):
            lookup[model.input_node[bit]] = ('input', index)
        for index, flop in enumerate(model.flops):
            lookup[flop.state] = ('state', index)
        for index, name in enumerate(self.words.clock_names):
            lookup[model.pulse_node[name]] = ('pulse', index)
        proofs = {}
        pool = multiprocessing.get_context('fork').Pool(self.threads) if self.threads > 1 else None
        batch_size = int(settings['run'].get('batch', 128))
        done = set()
        mismatched = 0
        fill_rng = np.random.default_rng(self.seed + 1)
        position = 0
        remaining_set = set(remaining)
        time_limit = float(settings['run'].get('sat_seconds', 1e9))
        sat_started = time.time()
        while position < len(remaining):
            if time.time() - sat_started > time_limit:
                log(f'deterministic phase stopped at its time limit with {len(remaining) - position} faults untried')
                break
            batch = []
            while position < len(remaining) and len(batch) < batch_size:
                fault = remaining[position]
                position += 1
                if fault in remaining_set:
                    batch.append(fault)
            if not batch:
                continue
            answers = pool.map(classify, batch, chunksize=4) if pool else [classify(fault) for fault in batch]
            open_patterns = []
            wanted = []
            for fault, (kind, value) in zip(batch, answers):
                if kind == 'sat':
                    inputs, state, clock = cube_to_pattern(model, value, lookup)
                    merge(open_patterns, inputs, state, clock)
                    wanted.append(fault)
                else:
                    proofs[fault] = (kind, value)
                    remaining_set.discard(fault)
            new_patterns = [self.fill(fill_rng, item) for item in open_patterns]
            if new_patterns:
                live = sorted(remaining_set)
                detected, _ = self.simulate(new_patterns, live)
                used = sorted({index for index, _ in detected.values()})
                kept += [new_patterns[index] for index in used]
                remaining_set.difference_update(detected)
                for fault in wanted:
                    if fault not in detected and fault in remaining_set:
                        mismatched += 1
                        proofs[fault] = ('ND', 'reason=test_not_confirmed_by_simulation')
                        remaining_set.discard(fault)
            log(f'deterministic batch to {position}: {len(wanted)} tests in {len(open_patterns)} patterns, '
                f'{len(remaining_set)} faults open')
        if pool:
            pool.close()
            pool.join()
        if mismatched:
            log(f'{mismatched} solver tests were not confirmed by fault simulation')
        log.phase('deterministic patterns')

        # COMPACTION
        detected_any = [fault for fault in targets if fault not in remaining_set and fault not in proofs]
        reverse = list(reversed(kept))
        detected, _ = self.simulate(reverse, detected_any)
        useful = sorted({index for index, _ in detected.values()})
        patterns = [reverse[index] for index in reversed(useful)]
        log(f'compaction: {len(kept)} patterns to {len(patterns)}')
        detected, possible = self.simulate(patterns, targets + clock_faults)
        lost = [fault for fault in detected_any if fault not in detected]
        if lost:
            raise AtpgError(f'{len(lost)} faults lost their detection in compaction, the first is {faults.name(lost[0])}')
        log.phase('compaction')

        # MEMORY PATTERNS
        open_after = [fault for fault in targets + clock_faults
                      if fault not in detected and not (fault in proofs and proofs[fault][0] == 'UR')]
        memory_patterns = self.memory_phase(open_after, proofs, fixed, lookup, pool_threads=self.threads)
        if memory_patterns:
            patterns = patterns + memory_patterns
            detected, possible = self.simulate(patterns, targets + clock_faults)
            lost = [fault for fault in detected_any if fault not in detected]
            if lost:
                raise AtpgError(f'{len(lost)} faults lost their detection with the memory patterns, the first is '
                                f'{faults.name(lost[0])}')
        log.phase('memory patterns')

        # CHAIN TEST WITH THE NEXT LOAD
        # On the tester the unload of the chain test shifts in the load of pattern 1. The first run had X there,
        # since no pattern existed yet, so the faults that it left unknown are simulated again with that load.
        if patterns:
            again = [fault for fault in open_faults if fault in possible_chain]
            flop_index = {flop.name: index for index, flop in enumerate(model.flops)}
            next_load = [''.join(str(int(patterns[0].state[flop_index[flop.name]])) for flop in chain['cells'])
                         for chain in model.chains]
            second, _ = run_chain_test(model, settings, faults, self.simulator, again, self.threads, log, next_load)
            found = 0
            for fault, (kind, detail) in second.items():
                if kind == 'DC':
                    status[fault] = (kind, detail)
                    found += 1
            log(f'chain test with the first load shifted in: {found} of {len(again)} faults detected')
            log.phase('chain test with the next load')

        # CLASSES
        observation = self.simulator.observation
        for fault in targets + clock_faults:
            if fault in status:
                continue
            if fault in detected:
                pattern, rank = detected[fault]
                status[fault] = ('DS', f'pattern={pattern + 1} at={self.point(observation[rank])}')
            elif fault in proofs and proofs[fault][0] in ('UR', 'AU'):
                status[fault] = proofs[fault]
            elif fault in possible:
                pattern, rank = possible[fault]
                status[fault] = ('PD', f'pattern={pattern + 1} at={self.point(observation[rank])}')
            elif fault in possible_chain:
                status[fault] = ('PD', possible_chain[fault])
            elif fault in proofs:
                status[fault] = proofs[fault]
            elif fault in clock_set:
                status[fault] = ('ND', 'reason=clock_network_not_detected_by_chain_test')
            else:
                status[fault] = ('ND', 'reason=not_detected')
        for fault in open_faults:
            if fault not in status:
                status[fault] = ('PD', possible_chain[fault]) if fault in possible_chain else ('ND', 'reason=not_detected')
        self.status = status
        self.patterns = patterns
        self.write()
        log.phase('outputs')
        cross_check(self, int(settings['run'].get('check_faults', 100)), self.seed, log)
        log.phase('cross-check')
        log.close()

    def memory_phase(self, open_faults, proofs, fixed, lookup, pool_threads):
        """Patterns of several core_clk pulses that write an SRAM and read it back, for the faults that only
        the SRAM black boxes hide; they are fault-simulated against every open fault."""
        model, log, settings = self.model, self.log, self.settings
        run = settings['run']
        self.macros = macros = find_macros(model)
        self.simulator.set_macros(layout_array(macros), len(macros))
        frames = [int(item) for item in run.get('memory_frames', [3, 2, 4])]
        clock = settings['test'].get('memory_clock', self.words.clock_names[0])
        targets = [fault for fault in open_faults
                   if fault in proofs and proofs[fault][0] == 'AU' and 'sram' in proofs[fault][1]]
        log(f'memory targets: {len(targets)} of {len(open_faults)} open faults, {len(macros)} SRAMs, '
            f'{"/".join(map(str, frames))} pulses on {clock}')
        if not macros or not frames or not targets:
            return []
        memory_fixed = dict(fixed)
        for name, node in model.pulse_node.items():
            memory_fixed[node] = int(name == clock)
        mode = satgen.Mode(model, 'memory', memory_fixed, True, False)
        WORKER.update(memory_mode=mode, macros=macros, cones=memgen.MemoryCone(model, macros))
        clock_index = self.words.clock_names.index(clock)
        pool = multiprocessing.get_context('fork').Pool(pool_threads) if pool_threads > 1 else None
        rng = np.random.default_rng(self.seed + 2)
        live = set(open_faults)
        batch_size = int(run.get('memory_batch', 32))
        time_limit = float(run.get('memory_seconds', 1e9))
        started = time.time()
        kept, detected_by = [], {}
        answers_of = {fault: {} for fault in targets}
        unconfirmed = 0
        # Sites on tie cells come last, since they mostly hold an SRAM's mask or BIST pins. The first round tries
        # the counts in turn with the first frame cut down to the paths into the SRAMs, which finds most tests
        # quickly. The second round tries every count on the whole cones, so that its unsatisfiable answers are
        # proofs. Each round stops after a fixed number of targets, which keeps the outputs repeatable.
        targets.sort(key=lambda fault: (model.kind[model.sites[fault // 2].node] in (CONST0, CONST1), fault))
        limits = [int(item) for item in run.get('memory_round_targets', [len(targets)] * 2)]
        conflicts = [int(item) for item in run.get('memory_round_conflicts', [run['conflict_limit']] * 2)]
        rounds = ((frames, True), (frames, False))
        for (counts, hidden), limit, conflict_limit in zip(rounds, limits, conflicts):
            position = 0
            round_targets = [fault for fault in targets if fault in live]
            if not hidden:
                # the proofs start with the tie cells, whose cones are small
                round_targets.sort(key=lambda fault: (model.kind[model.sites[fault // 2].node] not in (CONST0, CONST1),
                                                      fault))
            round_targets = round_targets[:limit]
            while counts and position < len(round_targets):
                if time.time() - started > time_limit:
                    log(f'memory phase stopped at its time limit with {len(round_targets) - position} targets '
                        f'untried for {"/".join(map(str, counts))} pulses')
                    break
                batch = []
                while position < len(round_targets) and len(batch) < batch_size:
                    if round_targets[position] in live:
                        batch.append(round_targets[position])
                    position += 1
                if not batch:
                    continue
                jobs = [(fault, counts, hidden, conflict_limit) for fault in batch]
                answers = pool.map(classify_memory, jobs, chunksize=1) if pool else [classify_memory(job) for job in jobs]
                open_patterns = {}
                wanted = []
                for fault, (kind, value) in zip(batch, answers):
                    if kind == 'sat':
                        count, cube = value
                        inputs, state, _ = cube_to_pattern(model, cube, lookup)
                        merge(open_patterns.setdefault(count, []), inputs, state, clock_index)
                        wanted.append(fault)
                    elif not hidden:
                        answers_of[fault].update(value)
                new_patterns = []
                for count in sorted(open_patterns):
                    for item in open_patterns[count]:
                        item['pulses'] = count
                        new_patterns.append(self.fill(rng, item))
                if new_patterns:
                    found, _ = self.simulate(new_patterns, sorted(live))
                    used = sorted({index for index, _ in found.values()})
                    renumber = {index: len(kept) + rank for rank, index in enumerate(used)}
                    kept += [new_patterns[index] for index in used]
                    for fault, (index, rank) in found.items():
                        detected_by[fault] = renumber[index]
                    live.difference_update(found)
                    for fault in wanted:
                        if fault not in found and fault in live:
                            unconfirmed += 1
                            live.discard(fault)
                log(f'memory batch to {position} of {len(round_targets)} ({"/".join(map(str, counts))} pulses): '
                    f'{len(wanted)} tests in {len(new_patterns)} patterns, {len(detected_by)} faults detected so far')
        if pool:
            pool.close()
            pool.join()
        impossible = undecided = 0
        for fault in targets:
            if fault in detected_by:
                continue
            answers = answers_of[fault]
            if len(answers) == len(frames) and all(answer == 'unsat' for answer in answers.values()):
                impossible += 1
                proofs[fault] = ('AU', proofs[fault][1] + f',no_memory_test_of_{min(frames)}_to_{max(frames)}_pulses')
            elif 'undecided' in answers.values():
                undecided += 1
        log(f'memory phase: {len(kept)} patterns, {len(detected_by)} faults detected, {impossible} without a test '
            f'of {min(frames)} to {max(frames)} pulses, {undecided} undecided, {unconfirmed} tests not confirmed by '
            f'fault simulation')
        if not kept:
            return []
        # the latest patterns first, then only those that still detect something
        reverse = list(reversed(kept))
        found, _ = self.simulate(reverse, sorted(detected_by))
        useful = sorted({index for index, _ in found.values()})
        compacted = [reverse[index] for index in reversed(useful)]
        compacted.sort(key=lambda pattern: pattern.pulses)
        log(f'memory compaction: {len(kept)} patterns to {len(compacted)}')
        return compacted

    def point(self, item):
        if item[0] == 'out':
            return f'out:{item[1]}'
        return f'chain{item[1]}.{item[2]}'

    # OUTPUTS
    def write(self):
        model, faults = self.model, self.faults
        # The hash is the one of the parsed bytes, and the run stops where the file has changed since, as a
        # back-end rerun can write a new netlist over it during a long run.
        self.digest = digest = model.netlist_sha256
        if sha256(self.netlist) != digest:
            raise AtpgError(f'{self.netlist} changed while the patterns were made, so they would name the wrong netlist')
        flop_index = {flop.name: index for index, flop in enumerate(model.flops)}
        chains = []
        for chain in model.chains:
            chains.append({'index': chain['index'], 'scan_in': chain['scan_in'], 'scan_out': chain['scan_out'],
                           'clock': chain['clock'], 'cells': [flop.name for flop in chain['cells']],
                           'inverted': chain['inverted']})
        records = [{'index': 0, 'kind': 'chain', 'capture_clock': None, 'pulses': None,
                    'load': [chain_load(chain) for chain in model.chains], 'inputs': None, 'outputs': None,
                    'unload': [chain_load(chain) for chain in model.chains]}]
        output_nodes = np.array([model.output_node[name] for name in model.outputs], dtype=np.int64)
        chain_nodes = [np.array([flop.node for flop in chain['cells']], dtype=np.int64) for chain in model.chains]
        chain_flops = [np.array([flop_index[flop.name] for flop in chain['cells']], dtype=np.int64)
                       for chain in model.chains]
        for start, chunk in chunks(self.patterns):
            one, zero, valid = self.words.word(chunk)
            if chunk[0].pulses == 1:
                self.simulator.good(one, zero)
                first = last = (one, zero)
            else:
                first, last = self.simulator.memory_good(one, zero, valid, chunk[0].pulses)
            for bit, pattern in enumerate(chunk):
                load = [''.join(map(str, pattern.state[indices].tolist())) for indices in chain_flops]
                records.append({'index': start + bit + 1, 'kind': 'capture',
                                'capture_clock': self.words.clock_names[pattern.clock], 'pulses': pattern.pulses,
                                'load': load, 'inputs': ''.join(map(str, pattern.inputs.tolist())),
                                'outputs': letters(*first, output_nodes, bit),
                                'unload': [letters(*last, nodes, bit) for nodes in chain_nodes]})
        self.records = records
        document = {'format': 'marsabit-shb patterns 1', 'netlist': self.netlist, 'netlist_sha256': digest,
                    'inputs': model.inputs, 'outputs': model.outputs, 'chains': chains, 'patterns': records}
        with open(os.path.join(self.out, 'patterns.json'), 'w') as handle:
            json.dump(document, handle, indent=1)
            handle.write('\n')

        with open(os.path.join(self.out, 'faults.txt'), 'w') as handle:
            handle.write(f'# netlist {self.netlist} sha256 {digest}\n')
            for fault in faults.representatives:
                kind, detail = self.status[fault]
                site = model.sites[fault // 2]
                handle.write(f'{kind} {site.name} sa{fault % 2} {faults.domain(fault)} {faults.unit(fault)} '
                             f'{faults.members[fault]} {detail}\n')
        self.write_coverage(digest)

    def write_coverage(self, digest):
        faults = self.faults
        rows = {}

        def add(key, fault):
            counts = rows.setdefault(key, {name: [0, 0] for name in CLASSES})
            kind = self.status[fault][0]
            counts[kind][0] += 1
            counts[kind][1] += faults.members[fault]

        for fault in faults.representatives:
            add(('all', ''), fault)
            for group, name in (('domain', faults.domain(fault)), ('unit', faults.unit(fault))):
                if name is not None:
                    add((group, name), fault)
        for group in ('domain', 'unit'):
            for name in CLASSES:
                for column, title in enumerate(('collapsed', 'uncollapsed')):
                    total = sum(counts[name][column] for key, counts in rows.items() if key[0] == group)
                    if total != rows[('all', '')][name][column]:
                        raise AtpgError(f'the rows by {group} hold {total} {title} {name} faults, the block '
                                        f'{rows[("all", "")][name][column]}')

        def coverage(counts, column):
            total = sum(value[column] for value in counts.values())
            detected = counts['DS'][column] + counts['DC'][column]
            testable = total - counts['UT'][column] - counts['UU'][column] - counts['UR'][column]
            return total, (100.0 * detected / testable if testable else 100.0), (100.0 * detected / total if total else 100.0)

        lines = [f'netlist {self.netlist}', f'sha256 {digest}', '']
        everything = rows[('all', '')]
        lines.append('Faults by class')
        lines.append(f'{"class":<6} {"collapsed":>10} {"uncollapsed":>12}')
        for name in CLASSES:
            lines.append(f'{name:<6} {everything[name][0]:>10} {everything[name][1]:>12}')
        total0, test0, fault0 = coverage(everything, 0)
        total1, test1, fault1 = coverage(everything, 1)
        lines.append(f'{"all":<6} {total0:>10} {total1:>12}')
        lines.append('')
        lines.append('Coverage')
        lines.append(f'{"list":<12} {"test coverage":>14} {"fault coverage":>15}')
        lines.append(f'{"collapsed":<12} {test0:>13.2f}% {fault0:>14.2f}%')
        lines.append(f'{"uncollapsed":<12} {test1:>13.2f}% {fault1:>14.2f}%')
        for group, title in (('domain', 'By domain'), ('unit', 'By unit')):
            lines.append('')
            lines.append(f'{title} (collapsed faults)')
            header = f'{group:<20} ' + ' '.join(f'{name:>7}' for name in CLASSES) + \
                f' {"total":>8} {"test cov":>9} {"fault cov":>9} {"test cov uncollapsed":>21}'
            lines.append(header)
            for key in sorted(key for key in rows if key[0] == group):
                counts = rows[key]
                total, test, fault = coverage(counts, 0)
                _, test_all, _ = coverage(counts, 1)
                lines.append(f'{key[1]:<20} ' + ' '.join(f'{counts[name][0]:>7}' for name in CLASSES) +
                             f' {total:>8} {test:>8.2f}% {fault:>8.2f}% {test_all:>20.2f}%')
        loads = len(self.patterns) + 2
        vector_ns = float(self.settings['test']['period_ns'])
        capture_vectors = sum(1 + pattern.pulses for pattern in self.patterns)
        test_time = (loads * (self.length + 1) + capture_vectors) * vector_ns
        lines.append('')
        lines.append('Patterns')
        lines.append(f'chain test patterns     1')
        lines.append(f'capture patterns        {len(self.patterns)}')
        for index, name in enumerate(self.words.clock_names):
            single = sum(1 for pattern in self.patterns if pattern.clock == index and pattern.pulses == 1)
            lines.append(f'  {"single pulse on " + name:<30} {single:>6}')
        for count in sorted({pattern.pulses for pattern in self.patterns} - {1}):
            memory = [pattern for pattern in self.patterns if pattern.pulses == count]
            name = self.words.clock_names[memory[0].clock]
            lines.append(f'  {f"memory, {count} pulses on {name}":<30} {len(memory):>6}')
        lines.append(f'load_unload operations  {loads} of {self.length + 1} vectors')
        lines.append(f'capture vectors         {capture_vectors}')
        lines.append(f'test time at {1000.0 / vector_ns:.0f} MHz    {test_time / 1e6:.3f} ms')
        with open(os.path.join(self.out, 'coverage.rpt'), 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
