import re
import sys

import klayout.db as db
import klayout.lay as lay

# dump and picture, and the GDS for a routed picture
dump, picture = sys.argv[1], sys.argv[2]
gds = sys.argv[3] if len(sys.argv) > 3 else None

# one colour per unit, in the order of the data flow
units = [
    ("lanes", r"u_lane_rx\d|u_elastic_ram", 0x2f6fd0),
    ("lane_align", r"u_lane_align", 0x39a0c8),
    ("interpolator", r"u_interpolator", 0x2e9e5b),
    ("detector_dm", r"u_detector_dm", 0x8fbf3a),
    ("timing_loop", r"u_timing_loop", 0xd8c43a),
    ("butterfly", r"u_butterfly", 0xe07b28),
    ("detector_hist", r"u_detector_hist", 0xb0468f),
    ("tap_update", r"u_tap_update", 0xc8384a),
    ("ahb_regs", r"u_ahb_regs", 0x7d5fc0),
    ("other", r".", 0xcfcfcf),
]

# signal layers of the GDS from the bottom up, and the M9 straps
metals = [
    ("M2", "20/0", 0x3b6fd6),
    ("M3", "30/0", 0x2e9e5b),
    ("M4", "40/0", 0xd8a23a),
    ("M5", "50/0", 0xc8384a),
    ("M6", "60/0", 0x8a5fc0),
    ("M7", "70/0", 0x39a0c8),
    ("M9", "90/0", 0xa0a0a0),
]

layout = db.Layout()
if gds:
    layout.read(gds)
    top = layout.top_cell()
else:
    layout.dbu = 0.001
    top = layout.create_cell("renfrew_eq")
layers = {name: layout.layer(number + 1, 0) for number, (name, _, _) in enumerate(units)}
outline_layer = layout.layer(1000, 0)
macro_layer = layout.layer(1001, 0)


def box(values):
    x0, y0, x1, y1 = (float(value) for value in values)
    return db.DBox(x0, y0, x1, y1)


for line in open(dump):
    words = line.split()
    if words[0] in ("die", "blockage"):
        top.shapes(outline_layer).insert(box(words[1:5]))
    elif words[0] == "macro":
        top.shapes(macro_layer).insert(box(words[2:6]))
    elif not gds:
        name = words[1].lstrip("\\")
        unit = next(unit for unit, pattern, _ in units if re.match(pattern, name))
        top.shapes(layers[unit]).insert(box(words[2:6]))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
# the macros' cells are empty in the GDS; their boxes come from the dump, without the names that the viewer
# would draw for empty cells and cut at the picture's edge
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.show_layout(layout, False)
if gds:
    shown = [(name, source, colour, 0) for name, source, colour in metals]
else:
    shown = [(name, f"{number + 1}/0", colour, 0) for number, (name, _, colour) in enumerate(units)]
shown += [("outline", "1000/0", 0x202020, 1), ("macros", "1001/0", 0x404040, 1)]
for name, source, colour, pattern in shown:
    properties = lay.LayerProperties()
    properties.source = source
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 900, 620)
