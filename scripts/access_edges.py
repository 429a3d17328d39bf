#!/usr/bin/env python3

import argparse
import itertools
import math
import sys

FABRIC_PERIOD = 20.0
GRADES = {'118 MHz': 1000.0 / 118, '130 MHz': 1000.0 / 130}
PHASES = 2000
EPSILON = 1e-6

# Core cycles from the first synchronizer stage to the acknowledge, three more for an SRAM's host
# request, stall and phase, and fabric_clk edges from the acknowledge's first stage to completion
KINDS = {
    'register, OKAY': (3, 3),
    'register, ERROR': (3, 4),
    'map, matrix or equalizer': (6, 3),
}
SHORT = {'register, OKAY': 'OKAY', 'register, ERROR': 'ERROR', 'map, matrix or equalizer': 'SRAM'}
CROSSINGS = ('request', 'acknowledge', 'core_reset_pin', 'core_reset_flag')


def next_edge(time, phase, period):
    return phase + math.ceil((time - phase) / period - 1e-9) * period


def fabric_edge(time):
    return next_edge(time, 0.0, FABRIC_PERIOD)


def access(kind, address, idle_from, phase, period, offsets):
    """Completion edge, and the edge after which the fabric side sees the acknowledge low."""
    request_rise, request_fall, acknowledge_rise, acknowledge_fall = offsets
    core_cycles, tail_edges = KINDS[kind]
    raised = max(address + FABRIC_PERIOD, idle_from + FABRIC_PERIOD)
    taken = next_edge(raised + request_rise, phase, period)
    acknowledge = taken + core_cycles * period
    seen = fabric_edge(acknowledge + acknowledge_rise)
    completed = seen + tail_edges * FABRIC_PERIOD
    dropped = seen + 2 * FABRIC_PERIOD
    lowered = next_edge(dropped + request_fall, phase, period) + 2 * period
    idle = fabric_edge(lowered + acknowledge_fall) + FABRIC_PERIOD
    return completed, idle


def access_edges(period, offset_sets):
    """Edges from the address phase to completion, alone and directly behind each kind."""
    counts = {}
    for offsets in offset_sets:
        for step in range(PHASES):
            phase = period * (step + 0.5) / PHASES
            for first, second in itertools.product(KINDS, repeat=2):
                completed, idle = access(first, 0.0, -1e9, phase, period, offsets)
                counts.setdefault((first, None), set()).add(round(completed / FABRIC_PERIOD))
                done, _ = access(second, completed, idle, phase, period, offsets)
                counts.setdefault((second, first), set()).add(round((done - completed) / FABRIC_PERIOD))
    return counts


def sram_spacing(period, offset_sets, accesses=6):
    """Core cycles between SRAM accesses taken back to back, as the core sees their requests."""
    spacings = set()
    for offsets in offset_sets:
        for step in range(PHASES):
            phase = period * (step + 0.5) / PHASES
            address, idle, previous = 0.0, -1e9, None
            for _ in range(accesses):
                raised = max(address + FABRIC_PERIOD, idle + FABRIC_PERIOD)
                taken = next_edge(raised + offsets[0], phase, period)
                if previous is not None:
                    spacings.add(round((taken - previous) / period))
                previous = taken
                address, idle = access('map, matrix or equalizer', address, idle, phase, period, offsets)
    return spacings


def reset_edges(period, pin_offsets, flag_offsets):
    """Fabric_clk edge after a core_rst_n change by which the fabric side's flag has followed it."""
    edges = set()
    for pin_offset, flag_offset in itertools.product(pin_offsets, flag_offsets):
        for step in range(PHASES):
            phase = period * (step + 0.5) / PHASES
            for change in [0.125 + 0.25 * index for index in range(80)]:
                first_stage = next_edge(change + pin_offset, phase, period)
                flag = first_stage + 2 * period
                followed = fabric_edge(flag + flag_offset) + FABRIC_PERIOD
                edges.add(round(followed / FABRIC_PERIOD))
    return edges


def read_offsets(path):
    ranges = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) != 4 or fields[0] not in CROSSINGS or fields[1] not in ('rise', 'fall'):
                sys.exit(f'access_edges: unexpected line in {path}: {line.rstrip()}')
            try:
                ranges[(fields[0], fields[1])] = (float(fields[2]), float(fields[3]))
            except ValueError:
                sys.exit(f'access_edges: unexpected line in {path}: {line.rstrip()}')
    for name in CROSSINGS:
        for edge in ('rise', 'fall'):
            if (name, edge) not in ranges:
                sys.exit(f'access_edges: {path} has no {name} {edge}')
    return ranges


def spread(low, high):
    return sorted({low, (low + high) / 2, high})


def text(values):
    values = sorted(values)
    if len(values) == 1:
        return str(values[0])
    return f'{values[0]} to {values[-1]}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('offsets', nargs='*', help='CORNER=FILE from flow/crossing_delays.tcl')
    arguments = parser.parse_args()

    # CASES
    cases = [('zero delay', [(EPSILON,) * 4], [EPSILON], [EPSILON])]
    for argument in arguments.offsets:
        corner, path = argument.split('=', 1)
        ranges = read_offsets(path)
        handshake = [spread(*ranges[('request', 'rise')]), spread(*ranges[('request', 'fall')]),
                     spread(*ranges[('acknowledge', 'rise')]), spread(*ranges[('acknowledge', 'fall')])]
        pin = [value for edge in ('rise', 'fall') for value in ranges[('core_reset_pin', edge)]]
        flag = [value for edge in ('rise', 'fall') for value in ranges[('core_reset_flag', edge)]]
        cases.append((corner, list(itertools.product(*handshake)), spread(min(pin), max(pin)),
                      spread(min(flag), max(flag))))
        both = [sum(values) for values in itertools.product(ranges[('request', 'rise')],
                                                            ranges[('acknowledge', 'rise')])]
        print(f'{corner}: request and acknowledge offsets {min(both):.2f} to {max(both):.2f} ns together')

    # ACKNOWLEDGE MARGIN AT ZERO DELAY
    for grade, period in GRADES.items():
        for kind, (core_cycles, _) in KINDS.items():
            if kind == 'register, ERROR':
                continue
            latest = FABRIC_PERIOD + (core_cycles + 1) * period
            print(f'{grade}, {SHORT[kind]}: latest acknowledge {fabric_edge(latest) - latest:.2f} ns '
                  f'before the edge that takes it, at zero delay')

    # EDGE COUNTS
    for grade, period in GRADES.items():
        for name, offset_sets, pin_offsets, flag_offsets in cases:
            counts = access_edges(period, offset_sets)
            print(f'{grade}, {name}:')
            for kind in KINDS:
                behind = ', '.join(f'{text(counts[(kind, first)])} behind {SHORT[first]}' for first in KINDS)
                print(f'  {kind}: {text(counts[(kind, None)])} alone, {behind}')
            print(f'  SRAM accesses back to back reach the core {text(sram_spacing(period, offset_sets))} '
                  f'core cycles apart')
            print(f'  core_rst_n seen by the fabric side by edge {max(reset_edges(period, pin_offsets, flag_offsets))}')


if __name__ == '__main__':
    main()
