import os
import re
import sys

import pya

design = "marsabit_shb"
def_file, gds_file = sys.argv[1], sys.argv[2]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
cell_lef = f"{kit}/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
tech_lef = f"{kit}/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"
cell_gds = f"{kit}/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
layer_map = f"{kit}/libs.tech/klayout/tech/sg13g2.map"
cut_layers = {"Via1": (19, 0), "Via2": (29, 0), "Via3": (49, 0), "Via4": (66, 0), "TopVia1": (125, 0)}
pin_layers = {"Metal2": (10, 2), "Metal3": (30, 2), "TopMetal1": (126, 2)}
label_layers = {"Metal2": (10, 25), "Metal3": (30, 25), "TopMetal1": (126, 25)}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# MACROS OF THE DEF
with open(def_file) as text:
    masters = set(re.findall(r"^\s*-\s+\S+\s+(RM_IHPSG13_\w+)", text.read(), re.M))
macro_lefs = [f"{kit}/libs.ref/sg13g2_sram/lef/{name}.lef" for name in sorted(masters)]
macro_gds = [f"{kit}/libs.ref/sg13g2_sram/gds/{name}.gds" for name in sorted(masters)]

# DEF
# The LEF files are named in full, so that no path depends on the DEF's folder and every via of the
# technology LEF is found
config = pya.LEFDEFReaderConfiguration()
config.map_file = layer_map
config.read_lef_with_def = False
config.lef_files = [tech_lef, cell_lef] + macro_lefs
config.produce_pins = True
config.produce_labels = True
options = pya.LoadLayoutOptions()
options.lefdef_config = config
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    fail(f"the DEF holds no cell {design}")

# CELL LAYOUTS
# Each placed master is emptied of its LEF abstract and takes a copy of its drawn layout, read from a
# library of its own, so that SRAMs that share subcell names keep their own subcells
libraries = []
drawn = {}
for path in [cell_gds] + macro_gds:
    library = pya.Layout()
    library.read(path)
    if abs(library.dbu - layout.dbu) > 1e-9:
        fail(f"{path} has a database unit of {library.dbu}, not {layout.dbu}")
    libraries.append(library)
    for cell in library.each_cell():
        drawn.setdefault(cell.name, cell)

used = {layout.cell(index).name for index in top.called_cells()}
filled = 0
vias = []
for name in sorted(used):
    cell = layout.cell(name)
    if name in drawn:
        cell.clear()
        cell.copy_tree(drawn[name])
        filled += 1
    elif cell.child_cells() == 0 and not cell.is_empty():
        vias.append(name)
    else:
        fail(f"{name} is placed but has no drawn layout")

# VIAS
# A via lost on the way shows as a via cell without cut shapes
cuts = {name: layout.layer(*number) for name, number in cut_layers.items()}
for name in vias:
    cell = layout.cell(name)
    if not any(not cell.shapes(index).is_empty() for index in cuts.values()):
        fail(f"via cell {name} holds no cut")
via_instances = sum(1 for instance in top.each_inst() if instance.cell.name in vias)
if via_instances == 0:
    fail("the top cell places no via")

# PINS
for name, number in pin_layers.items():
    if top.shapes(layout.layer(*number)).is_empty():
        fail(f"no pin shapes of {name} on {number[0]}/{number[1]}")
    if top.shapes(layout.layer(*label_layers[name])).is_empty():
        fail(f"no pin labels of {name} on {label_layers[name][0]}/{label_layers[name][1]}")

# OUTPUT
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(gds_file, save)
print(f"{gds_file}: top {design}, {filled} masters drawn, {len(vias)} via cells placed {via_instances} times")
