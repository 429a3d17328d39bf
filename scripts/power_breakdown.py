#!/usr/bin/env python3
"""Power breakdown of the final layout from sign-off's power analysis.

Reads the final netlist, sign-off's per-instance power table and group list
(power/instances.tsv, power/clocks.log) and the net activity that sign-off's
power analysis was annotated with (activity/activity.tcl), and writes:

* the power by group: clock network (clock buffers, inverters and clock
  gates), registers, combinational logic, macros, with leakage as a group
  of its own (the other groups then hold internal and switching power);
* the power by unit (first level of the hierarchy; clock buffers stand in
  a unit of their own, "clock tree");
* the clock tree by level (stages from the clock port) and by clock gate:
  each gate's enable ratio (toggle density of its gated clock over that of
  its input clock, in the annotated workload), its registers, and the power
  of the gate, the buffers below it and its registers;
* the registers on the free-running clock, by unit.

Every input line must parse; an instance of the netlist missing from the
power table, or a clock gate whose nets carry no activity, is an error.

    power_breakdown.py --netlist N.v --signoff DIR [--csv OUT.csv] [--label TEXT]

Lines of the table, in mW:

    group,NAME,POWER
    unit,NAME,TOTAL,CLOCK_NETWORK,REGISTERS,COMBINATIONAL,MACROS,LEAKAGE
    level,LEVEL,buffer|gate,COUNT,POWER
    gate,NAME,ENABLE_RATIO,REGISTERS,GATE,BUFFERS_BELOW,REGISTERS_BELOW
    free,CLOCK,UNIT,REGISTERS,POWER
"""
import argparse
import collections
import re
import sys

REGISTER_CELLS = re.compile(r"^sg13g2_(sdfrbpq|dfrbpq|sdfrbp|dfrbp|dllrq|dlhq|dlhrq|sdfbbp|dfrbpq)_")
GATE_CELL = "sg13g2_slgcp_1"
MACRO_CELLS = re.compile(r"^RM_IHPSG13_")
# Cells of the layout that the netlist leaves out (fill, decap, antenna diodes).
PHYSICAL_CELLS = re.compile(r"^sg13g2_(fill|decap|antenna)")
CLOCK_PINS = {"CLK", "A_CLK", "GATE_N"}


class InputError(Exception):
    pass


def parse_netlist(path):
    """Return {instance: (cell, {pin: net})} of a flat structural netlist."""
    text = open(path).read()
    start = text.find(");")
    if not text.startswith("module ") or start < 0:
        raise InputError(f"{path}: no module header")
    body = text[start + 2:]
    end = body.rfind("endmodule")
    if end < 0:
        raise InputError(f"{path}: no endmodule")
    body = body[:end]
    instances = {}
    for statement in body.split(";"):
        s = " ".join(statement.split())
        if not s:
            continue
        head = s.split(" ", 1)[0]
        if head in ("input", "output", "inout", "wire", "assign"):
            continue
        m = re.match(r"^(\S+) (\\\S+|\S+) \((.*)\)$", s)
        if not m:
            raise InputError(f"{path}: unparsed statement: {s[:120]}")
        cell, name, pins = m.group(1), m.group(2), m.group(3)
        name = name.lstrip("\\")
        conns = {}
        for pm in re.finditer(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins):
            conns[pm.group(1)] = pm.group(2).lstrip("\\").strip()
        if not conns and pins.strip():
            raise InputError(f"{path}: unparsed pins of {name}")
        instances[name] = (cell, conns)
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances


def read_power(path):
    table = {}
    with open(path) as f:
        header = f.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}: unexpected header {header}")
        for n, line in enumerate(f, 2):
            parts = line.rstrip("\n").split("\t")
            if len(parts) != 6:
                raise InputError(f"{path}:{n}: unparsed line")
            try:
                values = [float(v) for v in parts[2:]]
            except ValueError:
                raise InputError(f"{path}:{n}: unparsed number")
            table[parts[0]] = (parts[1], *values)
    if not table:
        raise InputError(f"{path}: empty")
    return table


def read_groups(path):
    groups = {}
    clocks = {}
    finished = False
    for n, line in enumerate(open(path), 1):
        parts = line.split()
        if not parts:
            continue
        if parts[0] == "GROUP" and len(parts) == 3:
            groups[parts[2]] = parts[1]
        elif parts[0] == "CLOCK" and len(parts) == 4:
            clocks[parts[1]] = (float(parts[2]), int(parts[3]))
        elif line.startswith("SCRIPT FINISHED"):
            finished = True
    if not finished or not groups or not clocks:
        raise InputError(f"{path}: incomplete group list")
    return groups, clocks


def read_activity(path):
    act = {}
    pat = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for n, line in enumerate(open(path), 1):
        if not line.startswith("set \"::so::activity("):
            continue
        m = pat.match(line.rstrip("\n"))
        if not m:
            raise InputError(f"{path}:{n}: unparsed activity line")
        act[m.group(1).replace("\\", "")] = (float(m.group(2)), float(m.group(3)))
    if not act:
        raise InputError(f"{path}: no activity")
    return act


def unit_of(name):
    if name.startswith("spare_"):
        return "spare cells"
    return name.split(".", 1)[0] if "." in name else None


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--netlist", required=True)
    ap.add_argument("--signoff", required=True, help="sign-off output folder of one design")
    ap.add_argument("--csv")
    ap.add_argument("--label", default="")
    args = ap.parse_args()

    inst = parse_netlist(args.netlist)
    power = read_power(f"{args.signoff}/power/instances.tsv")
    groups, clocks = read_groups(f"{args.signoff}/power/clocks.log")
    act = read_activity(f"{args.signoff}/activity/activity.tcl")

    missing = [n for n in inst if n not in power]
    if missing:
        raise InputError(f"{len(missing)} netlist instances missing from the power table, e.g. {missing[:3]}")

    # Net -> driver instance and sink (instance, pin) lists.
    driver = {}
    sinks = collections.defaultdict(list)
    for name, (cell, conns) in inst.items():
        for pin, net in conns.items():
            if pin in ("Q", "Y", "X", "GCLK", "Q_N", "L_HI", "L_LO") or pin.startswith("A_DOUT"):
                driver[net] = name
            else:
                sinks[net].append((name, pin))

    def density(pin):
        if pin not in act:
            raise InputError(f"no activity for pin {pin}")
        return act[pin][0]

    # Clock network: from each clock port through buffers, inverters and gates.
    total = collections.Counter()
    kind_of = {}
    level_of = {}
    gate_of = {}  # clock-network instance or register -> nearest clock gate above it (or None)
    registers = {}
    for clock in clocks:
        frontier = [(clock, 0, None)]
        while frontier:
            net, level, gate = frontier.pop()
            for name, pin in sinks.get(net, []):
                cell = inst[name][0]
                if cell == GATE_CELL and pin == "CLK":
                    kind_of[name] = "gate"
                    level_of[name] = level
                    gate_of[name] = gate
                    frontier.append((inst[name][1]["GCLK"], level + 1, name))
                elif groups.get(name) == "clock" and pin == "A":
                    kind_of[name] = "buffer"
                    level_of[name] = level
                    gate_of[name] = gate
                    out = inst[name][1].get("X") or inst[name][1].get("Y")
                    frontier.append((out, level + 1, gate))
                elif PHYSICAL_CELLS.match(cell):
                    continue
                elif pin in CLOCK_PINS or MACRO_CELLS.match(cell):
                    if REGISTER_CELLS.match(cell):
                        registers[name] = (clock, gate, net)
                else:
                    raise InputError(f"clock net {net} reaches {name}.{pin} ({cell})")

    unclassified = [n for n, g in groups.items() if g == "clock" and n not in kind_of]
    if unclassified:
        raise InputError(f"clock-group instances not reached from a clock port: {unclassified[:5]}")
    unreached = [n for n, g in groups.items() if g == "sequential" and REGISTER_CELLS.match(inst[n][0]) and n not in registers]
    if unreached:
        raise InputError(f"registers not reached from a clock port: {unreached[:5]}")

    # Units of combinational cells: the unit of the registers, macros and gates that they feed.
    def own_unit(name):
        if kind_of.get(name) == "buffer":
            return unit_of(gate_of[name]) if gate_of[name] else "clock tree"
        return unit_of(name)

    fed_unit = {}

    def feeds(name):
        if name in fed_unit:
            return fed_unit[name]
        fed_unit[name] = None
        votes = collections.Counter()
        cell, conns = inst[name]
        for pin, net in conns.items():
            if net not in driver or driver[net] != name:
                continue
            for sink, _ in sinks.get(net, []):
                u = own_unit(sink) if (sink in kind_of or REGISTER_CELLS.match(inst[sink][0])
                                       or MACRO_CELLS.match(inst[sink][0])
                                       or unit_of(sink)) else feeds(sink)
                if u:
                    votes[u] += 1
        fed_unit[name] = votes.most_common(1)[0][0] if votes else "top level"
        return fed_unit[name]

    sys.setrecursionlimit(100000)

    # Groups.
    group_power = collections.Counter()
    unit_power = collections.defaultdict(collections.Counter)
    for name, (cell, internal, switching, leakage, tot) in power.items():
        if name not in inst and not PHYSICAL_CELLS.match(cell):
            raise InputError(f"power table instance {name} ({cell}) not in the netlist")
        if name in kind_of:
            g = "clock network"
        elif MACRO_CELLS.match(cell):
            g = "macros"
        elif REGISTER_CELLS.match(cell):
            g = "registers"
        else:
            g = "combinational"
        group_power[g] += internal + switching
        group_power["leakage"] += leakage
        if name not in inst:
            u = "fill and diodes"
        else:
            u = own_unit(name) or feeds(name)
        unit_power[u][g] += internal + switching
        unit_power[u]["leakage"] += leakage
    grand = sum(group_power.values())
    reported = sum(p[4] for p in power.values())

    # Clock tree by level (buffers and gates), per clock.
    by_level = collections.Counter()
    count_level = collections.Counter()
    for name, k in kind_of.items():
        p = power[name]
        by_level[(k, level_of[name])] += p[1] + p[2] + p[3]
        count_level[(k, level_of[name])] += 1

    # By clock gate.
    gate_rows = []
    subtree = collections.Counter()
    subtree_regs = collections.Counter()
    for name, k in kind_of.items():
        if k == "buffer" and gate_of[name]:
            p = power[name]
            subtree[gate_of[name]] += p[1] + p[2] + p[3]
    reg_power_by_gate = collections.Counter()
    free = collections.defaultdict(lambda: [0, 0.0])
    for name, (clock, gate, net) in registers.items():
        p = power[name]
        if gate:
            subtree_regs[gate] += 1
            reg_power_by_gate[gate] += p[4]
        else:
            u = unit_of(name) or "top level"
            free[(clock, u)][0] += 1
            free[(clock, u)][1] += p[4]
    for name, k in kind_of.items():
        if k != "gate":
            continue
        cin = density(name + ".CLK")
        cout = density(name + ".GCLK")
        if cin <= 0:
            raise InputError(f"clock gate {name} sees no clock")
        gate_rows.append((name.replace(".u_cell", ""), cout / cin, subtree_regs[name],
                          power[name][4], subtree[name], reg_power_by_gate[name]))

    out = []
    w = out.append
    w(f"# Generated by scripts/power_breakdown.py: power breakdown {args.label}".rstrip())
    w(f"total from the table,{reported*1e3:.3f},mW")
    for g in ("clock network", "registers", "combinational", "macros", "leakage"):
        w(f"group,{g},{group_power[g]*1e3:.3f}")
    for u, c in sorted(unit_power.items(), key=lambda x: -sum(x[1].values())):
        w(f"unit,{u},{sum(c.values())*1e3:.3f}," + ",".join(f"{c[g]*1e3:.3f}" for g in ("clock network", "registers", "combinational", "macros", "leakage")))
    for (k, lv), p in sorted(by_level.items(), key=lambda x: (x[0][1], x[0][0])):
        w(f"level,{lv},{k},{count_level[(k, lv)]},{p*1e3:.3f}")
    for row in sorted(gate_rows, key=lambda r: -(r[3] + r[4] + r[5])):
        w(f"gate,{row[0]},{row[1]:.4f},{row[2]},{row[3]*1e3:.4f},{row[4]*1e3:.4f},{row[5]*1e3:.4f}")
    for (clock, u), (n, p) in sorted(free.items(), key=lambda x: -x[1][1]):
        w(f"free,{clock},{u},{n},{p*1e3:.3f}")
    if abs(grand - reported) > 1e-9 * max(1.0, abs(reported)) + 1e-9:
        raise InputError(f"groups add to {grand} W, table to {reported} W")
    text = "\n".join(out) + "\n"
    if args.csv:
        open(args.csv, "w").write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    try:
        main()
    except InputError as e:
        print(f"power_breakdown: error: {e}", file=sys.stderr)
        sys.exit(1)
