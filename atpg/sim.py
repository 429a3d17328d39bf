import ctypes
import os

import numpy as np

from .errors import AtpgError

OP_END, OP_PUSH, OP_NOT, OP_AND, OP_OR, OP_XOR, OP_CONST0, OP_CONST1 = range(8)
ALL = np.uint64(0xFFFFFFFFFFFFFFFF)


def compile_tree(tree, code):
    kind = tree[0]
    if kind == 'var':
        code += [OP_PUSH, tree[1]]
    elif kind == 'const':
        code.append(OP_CONST1 if tree[1] else OP_CONST0)
    elif kind == 'not':
        compile_tree(tree[1], code)
        code.append(OP_NOT)
    elif kind in ('and', 'or'):
        for argument in tree[1:]:
            compile_tree(argument, code)
        code += [OP_AND if kind == 'and' else OP_OR, len(tree) - 1]
    elif kind == 'xor':
        compile_tree(tree[1], code)
        compile_tree(tree[2], code)
        code.append(OP_XOR)
    else:
        raise AtpgError(f'cannot compile {kind}')


def ints(values):
    array = np.ascontiguousarray(np.array(values, dtype=np.int32))
    return array, array.ctypes.data_as(ctypes.POINTER(ctypes.c_int))


def pointer(array, kind=ctypes.c_int):
    return array.ctypes.data_as(ctypes.POINTER(kind))


class Simulator:
    def __init__(self, model, library_path):
        if not os.path.exists(library_path):
            raise AtpgError(f'fault simulator {library_path} is not built')
        self.lib = ctypes.CDLL(library_path)
        self.model = model
        count = len(model.kind)
        program, program_at, cache = [OP_CONST0, OP_END], [], {}
        for node in range(count):
            tree = model.tree[node]
            if tree is None:
                program_at.append(0)
                continue
            if tree not in cache:
                cache[tree] = len(program)
                compile_tree(tree, program)
                program.append(OP_END)
            program_at.append(cache[tree])
        fanin_at, fanin = [0], []
        for node in range(count):
            fanin += model.fanin[node]
            fanin_at.append(len(fanin))
            if len(model.fanin[node]) > 64:
                raise AtpgError(f'{model.label[node]} has more than 64 inputs')
        fanout_at, fanout = [0], []
        for node in range(count):
            targets = sorted({target for target, _ in model.fanout[node]})
            fanout += targets
            fanout_at.append(len(fanout))
        rank = [-1] * count
        for index, bit in enumerate(model.outputs):
            rank[model.output_node[bit]] = index
        offset = len(model.outputs)
        self.observation = [('out', bit) for bit in model.outputs]
        for chain in model.chains:
            for position, flop in enumerate(chain['cells']):
                rank[flop.node] = offset
                self.observation.append(('chain', chain['index'], position))
                offset += 1
        next_at, clear_at = [], []
        for flop in model.flops:
            for tree, target in ((flop.next_tree, next_at), (flop.clear_tree, clear_at)):
                if tree not in cache:
                    cache[tree] = len(program)
                    compile_tree(tree, program)
                    program.append(OP_END)
                target.append(cache[tree])
        self.keep = []
        arrays = [ints(values) for values in (model.kind, program_at, program, fanin_at, fanin, fanout_at, fanout,
                                              model.level, model.order, rank,
                                              [flop.node for flop in model.flops],
                                              [flop.state for flop in model.flops],
                                              [flop.slots[flop.clock_pin] for flop in model.flops], next_at, clear_at)]
        self.keep.append(arrays)
        pointers = [item[1] for item in arrays]
        self.lib.circuit_new.restype = ctypes.c_void_p
        self.handle = self.lib.circuit_new(
            ctypes.c_int(count), pointers[0], pointers[1], pointers[2], ctypes.c_int(len(program)),
            pointers[3], pointers[4], pointers[5], pointers[6], pointers[7], pointers[8], pointers[9],
            ctypes.c_int(len(model.flops)), pointers[10], pointers[11], pointers[12], pointers[13], pointers[14])
        self.handle = ctypes.c_void_p(self.handle)
        self.rank = rank
        self.count = count

    # CAPTURE
    def good(self, one, zero):
        self.lib.good_sim(self.handle, pointer(one, ctypes.c_uint64), pointer(zero, ctypes.c_uint64))

    def capture_faults(self, one, zero, valid, faults, threads):
        model = self.model
        total = len(faults)
        nodes = np.array([model.sites[fault // 2].node for fault in faults], dtype=np.int32)
        slots = np.array([model.sites[fault // 2].slot for fault in faults], dtype=np.int32)
        values = np.array([fault % 2 for fault in faults], dtype=np.int32)
        results = [np.zeros(max(total, 1), dtype=np.int32) for _ in range(4)]
        self.lib.capture_faults(self.handle, pointer(one, ctypes.c_uint64), pointer(zero, ctypes.c_uint64),
                                ctypes.c_uint64(int(valid)), ctypes.c_int(total), pointer(nodes), pointer(slots),
                                pointer(values), ctypes.c_int(threads), *[pointer(item) for item in results])
        return [item[:total] for item in results]

    # CHAIN TEST
    def chain_test(self, stimulus, inputs, clocks, pulse, strobes, compare, named, expected, order, registers,
                   faults, threads):
        model = self.model
        named = np.ascontiguousarray(named, dtype=np.uint8)
        scan_in_slot = np.array([flop.slots[flop.scan_in_pin] for flop in model.flops] or [0], dtype=np.int32)
        scan_enable_slot = np.array([flop.slots[flop.scan_enable_pin] for flop in model.flops] or [0],
                                    dtype=np.int32)
        vectors = len(pulse)
        stimulus = np.ascontiguousarray(stimulus, dtype=np.int8)
        input_nodes = np.array(inputs, dtype=np.int32)
        clock_nodes = np.array(clocks, dtype=np.int32)
        pulse = np.ascontiguousarray(pulse, dtype=np.uint8)
        strobe_nodes = np.array(strobes, dtype=np.int32)
        compare = np.ascontiguousarray(compare, dtype=np.uint8)
        order = np.array(order, dtype=np.int32)
        registers = np.array(registers or [0], dtype=np.int32)
        total = len(faults)
        nodes = np.array([model.sites[fault // 2].node for fault in faults] or [0], dtype=np.int32)
        slots = np.array([model.sites[fault // 2].slot for fault in faults] or [0], dtype=np.int32)
        values = np.array([fault % 2 for fault in faults] or [0], dtype=np.int32)
        results = [np.full(max(total, 1), -1, dtype=np.int32) for _ in range(5)]
        self.lib.chain_test(self.handle, ctypes.c_int(vectors), ctypes.c_int(len(inputs)), pointer(input_nodes),
                            pointer(stimulus, ctypes.c_int8), ctypes.c_int(len(clocks)), pointer(clock_nodes),
                            pointer(pulse, ctypes.c_uint8), ctypes.c_int(len(strobes)), pointer(strobe_nodes),
                            pointer(compare, ctypes.c_uint8), pointer(named, ctypes.c_uint8),
                            pointer(scan_in_slot), pointer(scan_enable_slot),
                            pointer(expected, ctypes.c_int8),
                            ctypes.c_int(len(order)), pointer(order), ctypes.c_int(len(registers)),
                            pointer(registers), ctypes.c_int(total), pointer(nodes),
                            pointer(slots), pointer(values), ctypes.c_int(threads), *[pointer(item) for item in results])
        return [item[:total] for item in results]

    # MEMORY PATTERNS
    def set_macros(self, layout, count):
        self.layout, self.macro_count = layout, count

    def memory_good(self, one, zero, valid, frames):
        first = [np.zeros(self.count, dtype=np.uint64) for _ in range(2)]
        last = [np.zeros(self.count, dtype=np.uint64) for _ in range(2)]
        self.lib.memory_good.restype = ctypes.c_int
        status = self.lib.memory_good(self.handle, ctypes.c_int(frames), ctypes.c_int(self.macro_count),
                                      pointer(self.layout), pointer(one, ctypes.c_uint64),
                                      pointer(zero, ctypes.c_uint64), ctypes.c_uint64(int(valid)),
                                      *[pointer(item, ctypes.c_uint64) for item in first + last])
        if status != 0:
            raise AtpgError('the fault simulator refused the SRAM description')
        return first, last

    def memory_faults(self, one, zero, valid, frames, faults, threads):
        model = self.model
        total = len(faults)
        nodes = np.array([model.sites[fault // 2].node for fault in faults] or [0], dtype=np.int32)
        slots = np.array([model.sites[fault // 2].slot for fault in faults] or [0], dtype=np.int32)
        values = np.array([fault % 2 for fault in faults] or [0], dtype=np.int32)
        results = [np.full(max(total, 1), -1, dtype=np.int32) for _ in range(4)]
        self.lib.memory_faults.restype = ctypes.c_int
        status = self.lib.memory_faults(self.handle, ctypes.c_int(frames), ctypes.c_int(self.macro_count),
                                        pointer(self.layout), pointer(one, ctypes.c_uint64),
                                        pointer(zero, ctypes.c_uint64), ctypes.c_uint64(int(valid)),
                                        ctypes.c_int(total), pointer(nodes), pointer(slots), pointer(values),
                                        ctypes.c_int(threads), *[pointer(item) for item in results])
        if status != 0:
            raise AtpgError('the fault simulator refused the SRAM description')
        return [item[:total] for item in results]
