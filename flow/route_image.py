import os
import re
import sys

import pya

def_file, report_file, png_file = sys.argv[1], sys.argv[2], sys.argv[3]
sram_lefs = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
with open(def_file) as text:
    design = text.read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", design, re.M).group(1))

# The picture holds the die, the frames of the SRAMs and the crowded gcells of the congestion report,
# each gcell grown to 10 um so that a single one still shows
layout = pya.Layout()
layout.dbu = 1.0 / units
frame = layout.create_cell("congestion")
outlines = layout.layer(1001, 0)
markers = layout.layer(1000, 0)
thickness = 4 * units

# DIE
die = re.search(r"^DIEAREA (.*?);", design, re.M).group(1)
points = [pya.Point(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
if len(points) == 2:
    points = [points[0], pya.Point(points[0].x, points[1].y), points[1], pya.Point(points[1].x, points[0].y)]
outline = pya.Region(pya.Polygon(points))
frame.shapes(outlines).insert(outline - outline.sized(-thickness))

# SRAMS
# N and FS keep the box at the placed corner, so the LEF size alone gives it
sizes = {}
for name, x, y in re.findall(r"^\s*-\s+\S+\s+(RM_IHPSG13_\w+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", design, re.M):
    if name not in sizes:
        with open(f"{sram_lefs}/{name}.lef") as text:
            width, height = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text.read(), re.M).groups()
        sizes[name] = (round(float(width) * units), round(float(height) * units))
    width, height = sizes[name]
    box = pya.Region(pya.Box(int(x), int(y), int(x) + width, int(y) + height))
    frame.shapes(outlines).insert(box - box.sized(-thickness))

# CONGESTION
count = 0
with open(report_file) as report:
    for line in report:
        found = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
        if found:
            box = pya.DBox(*(float(value) for value in found.groups()))
            grow_x = max(0.0, (10.0 - box.width()) / 2)
            grow_y = max(0.0, (10.0 - box.height()) / 2)
            frame.shapes(markers).insert(box.enlarged(grow_x, grow_y))
            count += 1

# PICTURE
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for source, color in (("1001/0@1", 0x303030), ("1000/0@1", 0xff0000)):
    node = pya.LayerPropertiesNode()
    node.source = source
    node.fill_color = node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier_levels = 1
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png_file, 1400, 1000)
print(f"{png_file}: {count} crowded gcells marked")
