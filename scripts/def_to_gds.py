import os
import sys

import pya

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
VIA_DATATYPE = 44
METAL_LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


technology = pya.Technology()
technology.load(os.path.abspath(tech))
options = technology.load_layout_options
config = options.lefdef_config
# The paths are made absolute, since the technology file would take them from the DEF's folder and the GDS would
# then lose its vias with only a warning.
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.read_lef_with_def = False
config.macro_layout_files = [os.path.abspath(path) for path in gds.split()]
# every cell takes its layout from the GDS files, also the SRAMs, whose LEFs name no FOREIGN cell
config.macro_resolution_mode = 2
# the soft blockages at the channel mouths and the regions have no mask layer
config.produce_placement_blockages = False
config.produce_regions = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(os.path.abspath(globals()["def"]), options)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"the DEF has no cell {top}")

# every placed cell must come with its own layout: a cell made from its LEF alone has pin shapes but nothing drawn
drawn = [
    index
    for index in layout.layer_indexes()
    if layout.get_info(index).datatype in (DRAWING_DATATYPE, VIA_DATATYPE)
]
missing = sorted(
    layout.cell(index).name
    for index in top_cell.each_child_cell()
    if all(layout.cell(index).bbox_per_layer(layer).empty() for layer in drawn)
)
if missing:
    fail(f"{len(missing)} cells have no layout of their own: {' '.join(missing[:20])}")

# the top's pin shapes are drawn metal as well
copied = 0
for number in METAL_LAYERS.values():
    pins = layout.find_layer(number, PIN_DATATYPE)
    if pins is None:
        continue
    drawing = layout.layer(number, DRAWING_DATATYPE)
    for shape in top_cell.shapes(pins).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top_cell.shapes(drawing).insert(shape)
            copied += 1

layout.write(os.path.abspath(out))
print(f"gds: {out} written, {len(list(top_cell.each_child_cell()))} cells placed, {copied} pin shapes drawn")
