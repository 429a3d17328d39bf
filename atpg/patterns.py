import numpy as np

ALL = 0xFFFFFFFFFFFFFFFF


class Pattern:
    __slots__ = ('clock', 'inputs', 'state', 'pulses')

    def __init__(self, clock, inputs, state, pulses=1):
        self.clock = clock  # index into model clock list
        self.inputs = inputs  # uint8 per model.inputs
        self.state = state  # uint8 per model.flops
        self.pulses = pulses  # capture vectors, each pulsing the clock once


class Patterns:
    """Builds the source values of up to 64 capture patterns for the simulator."""

    def __init__(self, model, settings):
        self.model = model
        self.clock_names = list(model.clock_node)
        self.input_nodes = np.array([model.input_node[bit] for bit in model.inputs], dtype=np.int64)
        self.state_nodes = np.array([flop.state for flop in model.flops], dtype=np.int64)
        self.pulse_nodes = [model.pulse_node[name] for name in self.clock_names]
        self.clock_nodes = [model.clock_node[name] for name in self.clock_names]
        held = dict(settings['test']['held'])
        held.update(settings['test']['capture'])
        self.fixed = {}
        for index, bit in enumerate(model.inputs):
            port = bit.split('[')[0]
            if bit in held:
                self.fixed[index] = int(held[bit])
            elif port in held:
                self.fixed[index] = int(held[port])
        self.count = len(model.kind)

    def apply_fixed(self, inputs):
        for index, value in self.fixed.items():
            inputs[index] = value
        return inputs

    def word(self, patterns):
        one = np.zeros(self.count, dtype=np.uint64)
        zero = np.zeros(self.count, dtype=np.uint64)
        total = len(patterns)
        weights = (np.uint64(1) << np.arange(total, dtype=np.uint64))[:, None]
        inputs = np.array([pattern.inputs for pattern in patterns], dtype=np.uint64)
        states = np.array([pattern.state for pattern in patterns], dtype=np.uint64)
        valid = np.uint64(ALL if total == 64 else (1 << total) - 1)
        input_ones = np.bitwise_or.reduce(inputs * weights, axis=0) if total else 0
        state_ones = np.bitwise_or.reduce(states * weights, axis=0) if total else 0
        one[self.input_nodes] = input_ones
        zero[self.input_nodes] = ~input_ones & valid
        one[self.state_nodes] = state_ones
        zero[self.state_nodes] = ~state_ones & valid
        for index, node in enumerate(self.pulse_nodes):
            mask = sum(1 << bit for bit, pattern in enumerate(patterns) if pattern.clock == index)
            one[node] = np.uint64(mask)
            zero[node] = np.uint64(mask) ^ valid
        for node in self.clock_nodes:
            one[node] = 0
            zero[node] = valid
        return one, zero, valid



def chunks(patterns):
    """Runs of up to 64 consecutive patterns with the same number of pulses, as (start, patterns)."""
    start = 0
    while start < len(patterns):
        end = start
        while end < len(patterns) and end - start < 64 and patterns[end].pulses == patterns[start].pulses:
            end += 1
        yield start, patterns[start:end]
        start = end
