from pysat.solvers import Solver

from .model import INPUT, CONST0, CONST1, XSRC, CLOCK, CAPTURE, OUTPUT, MACRO_IN, SINK

TRUE = 1


class Mode:
    """Which inputs are held, whether SRAM outputs are X and whether SRAM inputs are observed."""

    def __init__(self, model, name, fixed, x_macros, observe_macros):
        self.name = name
        self.fixed = fixed  # node -> 0/1
        self.x_macros = x_macros
        self.observe_macros = observe_macros
        count = len(model.kind)
        constant = [None] * count
        may_x = [False] * count
        for node in model.order:
            kind = model.kind[node]
            if kind == CONST0:
                constant[node] = 0
            elif kind == CONST1:
                constant[node] = 1
            elif kind in (INPUT, CLOCK):
                constant[node] = fixed.get(node)
            elif kind == XSRC:
                may_x[node] = x_macros
            else:
                inputs = [constant[source] for source in model.fanin[node]]
                if any(value is not None for value in inputs):
                    constant[node] = evaluate3(model.tree[node], inputs)
                if constant[node] is None:
                    may_x[node] = any(may_x[source] for source in model.fanin[node])
        self.constant = constant
        self.may_x = may_x
        observed = [False] * count
        for node in reversed(model.order):
            kind = model.kind[node]
            if kind in (OUTPUT, CAPTURE) or (kind == MACRO_IN and observe_macros):
                observed[node] = True
            elif kind not in (MACRO_IN, SINK):
                observed[node] = any(observed[target] for target, _ in model.fanout[node])
        self.observed = observed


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
        return 0 if 0 in values else (1 if all(value == 1 for value in values) else None)
    if kind == 'or':
        return 1 if 1 in values else (0 if all(value == 0 for value in values) else None)
    return None if None in values else values[0] ^ values[1]


class Cnf:
    def __init__(self):
        self.clauses = [[TRUE]]
        self.top = 1
        self.cache = {}

    def new(self):
        self.top += 1
        return self.top

    def conjunction(self, literals):
        items = set()
        for literal in literals:
            if literal == TRUE:
                continue
            if literal == -TRUE or -literal in items:
                return -TRUE
            items.add(literal)
        if not items:
            return TRUE
        if len(items) == 1:
            return items.pop()
        key = ('and', frozenset(items))
        if key in self.cache:
            return self.cache[key]
        output = self.new()
        for literal in items:
            self.clauses.append([-output, literal])
        self.clauses.append([output] + [-literal for literal in items])
        self.cache[key] = output
        return output

    def disjunction(self, literals):
        return -self.conjunction([-literal for literal in literals])

    def exclusive(self, first, second):
        if first in (TRUE, -TRUE):
            return second if first == -TRUE else -second
        if second in (TRUE, -TRUE):
            return first if second == -TRUE else -first
        if first == second:
            return -TRUE
        if first == -second:
            return TRUE
        key = ('xor', frozenset((first, second)))
        if key in self.cache:
            return self.cache[key]
        output = self.new()
        self.clauses += [[-output, first, second], [-output, -first, -second],
                         [output, -first, second], [output, first, -second]]
        self.cache[key] = output
        return output

    def encode(self, tree, inputs):
        """Return the (one, zero) literal pair of a tree over input pairs; zero == -one when binary."""
        kind = tree[0]
        if kind == 'var':
            return inputs[tree[1]]
        if kind == 'const':
            return (TRUE, -TRUE) if tree[1] else (-TRUE, TRUE)
        if kind == 'not':
            one, zero = self.encode(tree[1], inputs)
            return zero, one
        pairs = [self.encode(argument, inputs) for argument in tree[1:]]
        binary = all(zero == -one for one, zero in pairs)
        if kind == 'and':
            one = self.conjunction([pair[0] for pair in pairs])
            return (one, -one) if binary else (one, self.disjunction([pair[1] for pair in pairs]))
        if kind == 'or':
            one = self.disjunction([pair[0] for pair in pairs])
            return (one, -one) if binary else (one, self.conjunction([pair[1] for pair in pairs]))
        (first1, first0), (second1, second0) = pairs
        if binary:
            one = self.exclusive(first1, second1)
            return one, -one
        one = self.disjunction([self.conjunction([first1, second0]), self.conjunction([first0, second1])])
        zero = self.disjunction([self.conjunction([first1, second1]), self.conjunction([first0, second0])])
        return one, zero


CONSTANT = {0: (-TRUE, TRUE), 1: (TRUE, -TRUE)}
UNKNOWN = (-TRUE, -TRUE)


def generate(model, mode, fault, conflict_limit, nearest=8, solver_name='glucose4'):
    """Look for a test of one fault. Returns ('sat', assignment), ('unsat', None) or ('undecided', None), where
    the assignment maps source nodes to 0 or 1. The nearest observation points are tried first, since a test
    found there is a test, and only an unsatisfiable answer needs them all."""
    site = model.sites[fault // 2]
    stuck = fault % 2
    node, slot = site.node, site.slot
    if not mode.observed[node]:
        return 'unsat', None
    driver = node if slot < 0 else model.fanin[node][slot]
    if mode.constant[driver] == stuck:
        return 'unsat', None

    # FANOUT CONE
    cone = {node}
    frontier = [node]
    observers = []
    while frontier:
        following = []
        for current in frontier:
            kind = model.kind[current]
            if kind in (OUTPUT, CAPTURE) or (kind == MACRO_IN and mode.observe_macros):
                observers.append(current)
            for target, _ in model.fanout[current]:
                if target not in cone and mode.observed[target]:
                    cone.add(target)
                    following.append(target)
        frontier = following
    if not observers:
        return 'unsat', None
    if len(observers) > nearest:
        answer = solve_cone(model, mode, fault, restrict(model, cone, observers[:nearest]), observers[:nearest],
                            conflict_limit, solver_name)
        if answer[0] == 'sat':
            return answer
    return solve_cone(model, mode, fault, cone, observers, conflict_limit, solver_name)


def restrict(model, cone, observers):
    kept = set(observers)
    stack = list(observers)
    while stack:
        current = stack.pop()
        for source in model.fanin[current]:
            if source in cone and source not in kept:
                kept.add(source)
                stack.append(source)
    return kept


def solve_cone(model, mode, fault, cone, observers, conflict_limit, solver_name):
    site = model.sites[fault // 2]
    stuck = fault % 2
    node, slot = site.node, site.slot
    cone_order = sorted(cone, key=lambda item: model.level[item])
    cnf = Cnf()
    good = {}
    sources = {}

    def good_pair(target):
        if target in good:
            return good[target]
        pending = [target]
        while pending:
            current = pending[-1]
            if current in good:
                pending.pop()
                continue
            constant = mode.constant[current]
            kind = model.kind[current]
            if constant is not None:
                good[current] = CONSTANT[constant]
                pending.pop()
                continue
            if kind in (INPUT, CLOCK) or (kind == XSRC and not mode.x_macros):
                variable = cnf.new()
                sources[current] = variable
                good[current] = (variable, -variable)
                pending.pop()
                continue
            if kind == XSRC:
                good[current] = UNKNOWN
                pending.pop()
                continue
            missing = [source for source in model.fanin[current] if source not in good]
            if missing:
                pending.extend(missing)
                continue
            good[current] = cnf.encode(model.tree[current], [good[source] for source in model.fanin[current]])
            pending.pop()
        return good[target]

    faulty = {}
    for current in cone_order:
        if current == node and slot < 0:
            faulty[current] = CONSTANT[stuck]
            continue
        inputs = [faulty[source] if source in faulty else good_pair(source) for source in model.fanin[current]]
        if current == node:
            inputs[slot] = CONSTANT[stuck]
        faulty[current] = cnf.encode(model.tree[current], inputs)
    for current in observers:
        good_pair(current)

    detections = []
    seen_at = []
    for current in observers:
        good1, good0 = good[current]
        faulty1, faulty0 = faulty[current]
        if (good1, good0) == (faulty1, faulty0):
            continue
        first = cnf.conjunction([good1, faulty0])
        second = cnf.conjunction([good0, faulty1])
        detections += [first, second]
        seen_at.append((current, first, second))
    detections = [literal for literal in detections if literal != -TRUE]
    if not detections:
        return 'unsat', None
    cnf.clauses.append(detections)
    pulses = [sources[model.pulse_node[name]] for name in model.clock_node if model.pulse_node[name] in sources]
    if len(pulses) > 1:
        cnf.clauses.append(pulses)
        for first in range(len(pulses)):
            for second in range(first + 1, len(pulses)):
                cnf.clauses.append([-pulses[first], -pulses[second]])

    with Solver(name=solver_name, bootstrap_with=cnf.clauses) as solver:
        solver.conf_budget(conflict_limit)
        answer = solver.solve_limited()
        if answer is None:
            return 'undecided', None
        if not answer:
            return 'unsat', None
        values = solver.get_model()

    def holds(literal):
        return (values[abs(literal) - 1] > 0) == (literal > 0)

    # the values at one detecting observation point depend only on its own support, so the rest stays free
    observer = next(current for current, first, second in seen_at if holds(first) or holds(second))
    support = set()
    stack = [observer]
    while stack:
        current = stack.pop()
        if current in support:
            continue
        support.add(current)
        stack.extend(model.fanin[current])
    assignment = {}
    for current, variable in sources.items():
        if current in support:
            assignment[current] = 1 if values[variable - 1] > 0 else 0
    return 'sat', assignment
