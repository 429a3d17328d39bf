"""Writes the change list of a metal-only release for the mask order."""
import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("layers", help="layer table of the base-layer comparison")
parser.add_argument("changes", help="change list of the metal-only change")
parser.add_argument("--release", required=True)
parser.add_argument("--base", required=True)
arguments = parser.parse_args()

with open(arguments.layers) as table:
    layers = list(csv.DictReader(table))
with open(arguments.changes) as text:
    records = [line.split() for line in text if line.strip()]
used = [record[1:] for record in records if record[0] == "used"]
nets = [record[1] for record in records if record[0] == "net"]

changed = [row for row in layers if row["state"] == "changed"]
if not layers or not changed or not used:
    sys.exit("mask_changes: the layer table or the change list is empty")
if any(row["stack"] == "base" for row in changed):
    sys.exit("mask_changes: a layer below Metal1 changed, so this is no metal-only change")

lines = [f"Release {arguments.release}: metal-only change of release {arguments.base}", ""]
lines.append("Layers to order new masks for (GDS layer/datatype):")
lines += [f"  {row['layer']} {row['gds']}" for row in changed]
lines += ["", "Layers kept from the base (GDS layer/datatype):"]
lines += [f"  {row['layer']} {row['gds']} ({row['stack']})" for row in layers if row["state"] == "unchanged"]
lines += ["", "Spare cells used (instance, cell, group):"]
lines += [f"  {' '.join(record)}" for record in used]
lines += ["", f"Nets rewired and routed again ({len(nets)}):"]
lines += [f"  {net}" for net in nets]
lines += ["", "The spare table of the hand-off marks the used cells in its state column."]
print("\n".join(lines))
