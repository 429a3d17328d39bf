"""Writes the change list of a metal-only release for the mask order."""
import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("layers", help="layer table of the base-layer comparison")
parser.add_argument("changes", help="change list of the metal-only change")
parser.add_argument("start", help="final DEF of the base release")
parser.add_argument("final", help="final DEF of the change")
parser.add_argument("--release", required=True)
parser.add_argument("--base", required=True)
arguments = parser.parse_args()

with open(arguments.layers) as table:
    layers = list(csv.DictReader(table))
with open(arguments.changes) as text:
    records = [line.split() for line in text if line.strip()]
used = [record[1:] for record in records if record[0] == "used"]
nets = [record[1] for record in records if record[0] == "net"]

def net_blocks(path):
    with open(path) as text:
        content = text.read()
    start = content.index("\nNETS ")
    body = content[start:content.index("\nEND NETS", start)]
    return {block.split()[0]: block for block in body.split("\n    - ")[1:]}


start_nets, final_nets = net_blocks(arguments.start), net_blocks(arguments.final)
rerouted = sorted(name for name in set(start_nets) | set(final_nets) if start_nets.get(name) != final_nets.get(name))
escaped = {net.replace("[", "\\[").replace("]", "\\]") for net in nets}
beside = [name for name in rerouted if name not in nets and name not in escaped]

changed = [row for row in layers if row["state"] == "changed"]
if not layers or not changed or not used:
    sys.exit("mask_changes: the layer table or the change list is empty")
if any(row["stack"] == "base" for row in changed):
    sys.exit("mask_changes: a layer below Metal1 changed, so this is no metal-only change")

lines = [f"Release {arguments.release}: metal-only change of release {arguments.base}", ""]
lines.append("Layers to order new masks for (GDS layer/datatype):")
lines += [f"  {row['layer']} {row['gds']}" for row in changed]
lines += ["", "Layers kept from the base (GDS layer/datatype):"]
where = {"base": "below Metal1", "metal": "metal stack"}
lines += [f"  {row['layer']} {row['gds']} ({where[row['stack']]})" for row in layers if row["state"] == "unchanged"]
lines += ["", "Spare cells used (instance, cell, group):"]
lines += [f"  {' '.join(record)}" for record in used]
lines += ["", f"Nets rewired and routed again ({len(nets)}):"]
lines += [f"  {net}" for net in nets]
lines += ["", f"Nets that the router moved beside them ({len(beside)}; {len(rerouted)} nets differ from the base):"]
lines += [f"  {net}" for net in beside]
lines += ["", "The spare table of the hand-off marks the used cells in its state column."]
print("\n".join(lines))
