"""Fails unless two GDS files hold the same shapes on every layer below the metal stack."""
import sys

import pya

# Metal1 to TopMetal2 and the cuts between them, by GDS layer number in the kit's map
METAL_LAYERS = {8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}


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
base = flat_layers(base_path)
changed = flat_layers(changed_path)
differing = []
metal_changes = []
for key in sorted(set(base) | set(changed)):
    if key not in base or key not in changed:
        only = base.get(key) or changed.get(key)
        difference = only
    else:
        difference = base[key] ^ changed[key]
    if difference.is_empty():
        continue
    if key[0] in METAL_LAYERS:
        metal_changes.append(f"{key[0]}/{key[1]}")
    else:
        differing.append(f"{key[0]}/{key[1]} ({difference.count()} shapes)")
print(f"base_layers: {len(base)} layers compared, metal and via layers changed: {' '.join(metal_changes) or 'none'}")
if differing:
    print("FAIL layers below the metal stack differ: " + ", ".join(differing))
    sys.exit(1)
if not metal_changes:
    print("FAIL no metal or via layer changed")
    sys.exit(1)
print("base_layers: every layer below the metal stack is unchanged")
