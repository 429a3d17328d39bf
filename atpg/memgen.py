from pysat.solvers import Solver

from .memory import PORTS
from .model import INPUT, CLOCK, XSRC, CAPTURE, OUTPUT, MACRO_IN
from .satgen import Cnf, TRUE, CONSTANT, UNKNOWN


class MemoryCone:
    """Which nodes of which frame a fault can change, with the SRAMs between the frames."""

    def __init__(self, model, macros):
        self.model = model
        self.macros = macros
        count = len(model.kind)
        pins = {}
        for index, macro in enumerate(macros):
            for node in macro.input_nodes():
                pins.setdefault(node, set()).add(index)
        self.macro_of_pin = pins
        self.dout_of = {}
        for index, macro in enumerate(macros):
            for node in macro.dout.values():
                self.dout_of[node] = index
        self.state_flop = {flop.state: flop for flop in model.flops}
        self.capture_flop = {flop.node: flop for flop in model.flops}
        # a node is useful in the last frame when it reaches a register, and before that also an SRAM pin
        to_register = [False] * count
        to_any = [False] * count
        for node in reversed(model.order):
            kind = model.kind[node]
            if kind == CAPTURE:
                to_register[node] = to_any[node] = True
                continue
            if node in pins:
                to_any[node] = True
            for target, _ in model.fanout[node]:
                to_register[node] |= to_register[target]
                to_any[node] |= to_any[target]
            if kind == OUTPUT:
                to_any[node] = True
        self.to_register, self.to_any = to_register, to_any
        to_macro = [False] * count
        for node in reversed(model.order):
            to_macro[node] = node in pins or any(to_macro[target] for target, _ in model.fanout[node])
        self.to_macro = to_macro

    def frames(self, fault, count, hidden_first):
        """Cones of the frames. With hidden_first the fault is known to change no register or output in the first
        frame, so that frame only needs the paths to the SRAM pins."""
        model = self.model
        site = model.sites[fault // 2].node
        cones, touched = [], set()
        starts = [site]
        for frame in range(count):
            useful = self.to_register if frame == count - 1 else self.to_any
            if frame == 0 and hidden_first:
                useful = self.to_macro
            # breadth first, so that the order of a cone puts the nearest nodes first
            cone = {}
            queue = [node for node in starts if useful[node]]
            for node in queue:
                if node in cone:
                    continue
                cone[node] = None
                for target, _ in model.fanout[node]:
                    if target not in cone and useful[target]:
                        queue.append(target)
            cones.append(cone)
            for node in cone:
                touched.update(self.macro_of_pin.get(node, ()))
            starts = [site] + [self.capture_flop[node].state for node in cone if model.kind[node] == CAPTURE]
            for index in sorted(touched):
                starts += list(self.macros[index].dout.values())
        return cones


class Unrolled:
    """Dual-rail CNF of a good and a faulty machine over several frames of one memory pattern."""

    def __init__(self, model, mode, macros, cones, fault):
        self.model, self.mode, self.macros, self.cones = model, mode, macros, cones
        self.cnf = Cnf()
        self.good = [dict() for _ in cones]
        self.faulty = [dict() for _ in cones]
        self.sources = {}
        self.douts = {}
        site = model.sites[fault // 2]
        self.site, self.slot, self.stuck = site.node, site.slot, fault % 2
        self.dout_of = {}
        for index, macro in enumerate(macros):
            for bit, node in macro.dout.items():
                self.dout_of[node] = (index, bit)
        self.state_flop = {flop.state: flop for flop in model.flops}

    # GOOD MACHINE
    def needs(self, frame, node):
        model = self.model
        kind = model.kind[node]
        if self.mode.constant[node] is not None or kind == CLOCK:
            return []
        if node in self.state_flop:
            return [(frame - 1, self.state_flop[node].node)] if frame else []
        if kind == INPUT:
            return []
        if kind == XSRC:
            if not frame or node not in self.dout_of:
                return []
            macro = self.macros[self.dout_of[node][0]]
            return [(earlier, pin) for earlier in range(frame) for pin in macro.input_nodes()]
        return [(frame, source) for source in model.fanin[node]]

    def good_pair(self, frame, node):
        if node < 0:
            return UNKNOWN
        if node in self.good[frame]:
            return self.good[frame][node]
        pending = [(frame, node)]
        while pending:
            current = pending[-1]
            if current[1] in self.good[current[0]]:
                pending.pop()
                continue
            missing = [item for item in self.needs(*current) if item[1] not in self.good[item[0]]]
            if missing:
                pending.extend(missing)
                continue
            self.good[current[0]][current[1]] = self.compute_good(*current)
            pending.pop()
        return self.good[frame][node]

    def compute_good(self, frame, node):
        model = self.model
        kind = model.kind[node]
        constant = self.mode.constant[node]
        if constant is not None:
            return CONSTANT[constant]
        if kind == CLOCK:
            return CONSTANT[0]
        if node in self.state_flop:
            if frame:
                return self.good[frame - 1][self.state_flop[node].node]
            return self.variable(node)
        if kind == INPUT:
            return self.variable(node)
        if kind == XSRC:
            if not frame or node not in self.dout_of:
                return UNKNOWN
            index, bit = self.dout_of[node]
            return self.dout_word('good', frame, index, lambda earlier, pin: self.good_pair(earlier, pin))[bit]
        return self.cnf.encode(model.tree[node], [self.good[frame][source] for source in model.fanin[node]])

    def variable(self, node):
        if node not in self.sources:
            self.sources[node] = self.cnf.new()
        literal = self.sources[node]
        return literal, -literal

    # FAULTY MACHINE
    def faulty_pair(self, frame, node):
        if node >= 0 and node in self.faulty[frame]:
            return self.faulty[frame][node]
        return self.good_pair(frame, node)

    def build_faulty(self):
        model = self.model
        for frame, cone in enumerate(self.cones):
            for node in sorted(cone, key=lambda item: (model.level[item], item)):
                kind = model.kind[node]
                if node == self.site and self.slot < 0:
                    value = CONSTANT[self.stuck]
                elif node in self.state_flop:
                    value = self.faulty_pair(frame - 1, self.state_flop[node].node) if frame else self.good_pair(frame, node)
                elif kind == XSRC:
                    if not frame or node not in self.dout_of:
                        value = UNKNOWN
                    else:
                        index, bit = self.dout_of[node]
                        value = self.dout_word('faulty', frame, index, lambda earlier, pin: self.faulty_pair(earlier, pin))[bit]
                elif kind in (INPUT, CLOCK):
                    value = self.good_pair(frame, node)
                else:
                    inputs = [self.faulty_pair(frame, source) for source in model.fanin[node]]
                    if node == self.site:
                        inputs[self.slot] = CONSTANT[self.stuck]
                    value = self.cnf.encode(model.tree[node], inputs)
                self.faulty[frame][node] = value

    # SRAM
    def dout_word(self, machine, frame, index, pin):
        """Read data visible in a frame, after the pulses of the frames before it."""
        key = (machine, frame, index)
        if key in self.douts:
            return self.douts[key]
        cnf = self.cnf
        macro = self.macros[index]
        width = macro.width
        poisoned = -TRUE
        writes = []  # (literal, address one-rails, word pairs)
        dout = [UNKNOWN] * width
        ports = [macro.port(prefix) for prefix in PORTS]
        for pulse in range(frame):
            def get(node):
                return pin(pulse, node)

            def selected(name):
                return [pick(cnf, select, get(functional), get(bist))
                        for functional, bist in zip(ports[0][name], ports[1][name])]

            # port select, where an unknown select is blind unless neither clock can pulse
            select = get(macro.select)
            edges = []
            for port in ports:
                pairs = [get(node) for node in port['pulse']]
                edges.append((cnf.conjunction([pair[0] for pair in pairs]),
                              cnf.disjunction([pair[1] for pair in pairs])))
            pulse1, pulse0 = pick(cnf, select, *edges)
            pulse0 = cnf.disjunction([pulse0, cnf.conjunction([edges[0][1], edges[1][1]])])
            men, wen, ren = selected('enables')
            nothing = cnf.disjunction([pulse0, cnf.conjunction([pulse1, men[1]])])
            ok = cnf.conjunction([pulse1, men[0], cnf.disjunction([wen[0], wen[1]])])
            address = selected('address')
            known = cnf.conjunction([cnf.disjunction([one, zero]) for one, zero in address])
            write = cnf.conjunction([ok, wen[0]])
            blind = cnf.conjunction([-nothing, -ok])
            hold = cnf.disjunction([nothing, cnf.conjunction([ok, ren[1]])])
            read = cnf.conjunction([ok, ren[0], known])
            ones = [one for one, _ in address]
            # word at the address before this pulse
            selects = []
            later = []
            for literal, earlier_ones, word in reversed(writes):
                same = cnf.conjunction([-cnf.exclusive(first, second) for first, second in zip(earlier_ones, ones)])
                hit = cnf.conjunction([literal, same])
                selects.append((cnf.conjunction([hit] + [-item for item in later]), word))
                later.append(hit)
            old = []
            for bit in range(width):
                one = cnf.disjunction([cnf.conjunction([latest, word[bit][0]]) for latest, word in selects])
                zero = cnf.disjunction([cnf.conjunction([latest, word[bit][1]]) for latest, word in selects])
                old.append((cnf.conjunction([-poisoned, one]), cnf.conjunction([-poisoned, zero])))
            din = selected('din')
            mask = selected('bm')
            new = []
            for bit in range(width):
                (data1, data0), (mask1, mask0), (old1, old0) = din[bit], mask[bit], old[bit]
                one = cnf.disjunction([cnf.conjunction([mask1, data1]), cnf.conjunction([mask0, old1])])
                zero = cnf.disjunction([cnf.conjunction([mask1, data0]), cnf.conjunction([mask0, old0]),
                                        cnf.conjunction([data0, old0])])
                new.append((one, zero))
            value = [(cnf.disjunction([cnf.conjunction([wen[0], new[bit][0]]), cnf.conjunction([wen[1], old[bit][0]])]),
                      cnf.disjunction([cnf.conjunction([wen[0], new[bit][1]]), cnf.conjunction([wen[1], old[bit][1]])]))
                     for bit in range(width)]
            dout = [(cnf.disjunction([cnf.conjunction([hold, dout[bit][0]]), cnf.conjunction([read, value[bit][0]])]),
                     cnf.disjunction([cnf.conjunction([hold, dout[bit][1]]), cnf.conjunction([read, value[bit][1]])]))
                    for bit in range(width)]
            writes.append((cnf.conjunction([write, known]), ones, new))
            poisoned = cnf.disjunction([poisoned, blind, cnf.conjunction([write, -known])])
        self.douts[key] = dout
        return dout


def pick(cnf, select, functional, bist):
    """A pair of the functional port where the select is 0 and of the BIST port where it is 1, else unknown."""
    return (cnf.disjunction([cnf.conjunction([select[1], functional[0]]), cnf.conjunction([select[0], bist[0]])]),
            cnf.disjunction([cnf.conjunction([select[1], functional[1]]), cnf.conjunction([select[0], bist[1]])]))


def restrict(model, cone_maker, cones, observers):
    """The parts of the cones that the given observers of the last frame depend on, across the frames."""
    kept = [set() for _ in cones]
    stacks = [[] for _ in cones]
    stacks[-1] = [node for _, node in observers]
    for frame in range(len(cones) - 1, -1, -1):
        stack = stacks[frame]
        while stack:
            node = stack.pop()
            if node in kept[frame] or node not in cones[frame]:
                continue
            kept[frame].add(node)
            stack.extend(model.fanin[node])
            if frame and node in cone_maker.state_flop:
                stacks[frame - 1].append(cone_maker.state_flop[node].node)
            if frame and node in cone_maker.dout_of:
                pins = cone_maker.macros[cone_maker.dout_of[node]].input_nodes()
                for earlier in range(frame):
                    stacks[earlier].extend(pins)
    return kept


def generate(model, mode, macros, cone_maker, fault, frames, conflict_limit, hidden_first=False, nearest=8,
             solver_name='glucose4'):
    """One memory test of a fault over a number of frames: ('sat', sources), ('unsat', None) or ('undecided', None).
    The nearest registers of the last frame are tried first, since a test found there is a test. With the first
    frame hidden the answer is only a search, so the whole cone is not tried after them."""
    cones = cone_maker.frames(fault, frames, hidden_first)
    model_kind = model.kind
    observers = [(0, node) for node in cones[0] if model_kind[node] == OUTPUT]
    observers += [(frames - 1, node) for node in cones[-1] if model_kind[node] == CAPTURE]
    if not observers:
        return 'unsat', None
    site = model.sites[fault // 2]
    driver = site.node if site.slot < 0 else model.fanin[site.node][site.slot]
    if mode.constant[driver] == fault % 2:
        return 'unsat', None
    last = [item for item in observers if item[0] == frames - 1]
    if len(last) > nearest:
        chosen = last[:nearest]
        answer = solve(model, mode, macros, restrict(model, cone_maker, cones, chosen), chosen, fault,
                       conflict_limit, solver_name)
        if answer[0] == 'sat' or hidden_first:
            return answer
    return solve(model, mode, macros, cones, observers, fault, conflict_limit, solver_name)


def solve(model, mode, macros, cones, observers, fault, conflict_limit, solver_name):
    unrolled = Unrolled(model, mode, macros, cones, fault)
    unrolled.build_faulty()
    cnf = unrolled.cnf
    detections = []
    for frame, node in sorted(observers):
        good1, good0 = unrolled.good_pair(frame, node)
        faulty1, faulty0 = unrolled.faulty_pair(frame, node)
        if (good1, good0) == (faulty1, faulty0):
            continue
        detections += [cnf.conjunction([good1, faulty0]), cnf.conjunction([good0, faulty1])]
    detections = [literal for literal in detections if literal != -TRUE]
    if not detections:
        return 'unsat', None
    cnf.clauses.append(detections)
    with Solver(name=solver_name, bootstrap_with=cnf.clauses) as solver:
        solver.conf_budget(conflict_limit)
        answer = solver.solve_limited()
        if answer is None:
            return 'undecided', None
        if not answer:
            return 'unsat', None
        values = solver.get_model()
    return 'sat', {node: int(values[variable - 1] > 0) for node, variable in unrolled.sources.items()}
