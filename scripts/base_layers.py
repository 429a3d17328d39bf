"""Fails unless two GDS files hold the same shapes on every layer below the metal stack."""
import os
import sys
import xml.etree.ElementTree as tree

import pya

# Metal1 to TopMetal2 and the cuts between them, by GDS layer number in the kit's map
METAL_LAYERS = {8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}


def layer_names():
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    names = {}
    for entry in tree.parse(path).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if name and source and "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            names[(int(layer), int(datatype))] = name
    return names


# Regions stay hierarchical, so that the SRAMs are compared once and not shape by shape
store = pya.DeepShapeStore()
layouts = []


def flat_layers(path):
    layout = pya.Layout()
    layout.read(path)
    layouts.append(layout)
    top = layout.top_cell()
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found[(info.layer, info.datatype)] = pya.Region(top.begin_shapes_rec(index), store)
    return found


base_path, changed_path = sys.argv[1], sys.argv[2]
table_path = sys.argv[3] if len(sys.argv) > 3 else None
base = flat_layers(base_path)
changed = flat_layers(changed_path)
names = layer_names()
differing = []
metal_changes = []
rows = []
for key in sorted(set(base) | set(changed)):
    if key not in base or key not in changed:
        difference = base.get(key) or changed.get(key)
    else:
        difference = base[key] ^ changed[key]
    stack = "metal" if key[0] in METAL_LAYERS else "base"
    state = "unchanged" if difference.is_empty() else "changed"
    rows.append((names.get(key, "unnamed"), f"{key[0]}/{key[1]}", stack, state))
    if difference.is_empty():
        continue
    if stack == "metal":
        metal_changes.append(f"{key[0]}/{key[1]}")
    else:
        differing.append(f"{key[0]}/{key[1]} ({difference.count()} shapes)")

if table_path:
    with open(table_path, "w") as table:
        table.write("layer,gds,stack,state\n")
        for row in rows:
            table.write(",".join(row) + "\n")
print(f"base_layers: {len(rows)} layers compared, metal and via layers changed: {' '.join(metal_changes) or 'none'}")
if differing:
    print("FAIL layers below the metal stack differ: " + ", ".join(differing))
    sys.exit(1)
if not metal_changes:
    print("FAIL no metal or via layer changed")
    sys.exit(1)
print("base_layers: every layer below the metal stack is unchanged")
