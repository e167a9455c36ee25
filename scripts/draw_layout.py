#!/usr/bin/env python3
"""Draw the placed design by unit into a small PNG: python3 scripts/draw_layout.py BOXES PNG"""
import re
import sys

import klayout.db as db
import klayout.lay as lay

# unit, instance name pattern, colour
UNITS = [
    ("table", r"^u_spine/u_table/", 0xd62728),
    ("lanes", r"^u_spine/g_lane", 0xff9896),
    ("crossbar and snoop", r"^u_spine/", 0xff7f0e),
    ("banks", r"^u_bank\d/", 0x1f77b4),
    ("ingress and egress", r"^u_(ingress|response_buffer|snoop_buffer)", 0x2ca02c),
    ("registers and AHB-Lite", r"^u_(regfile|ahb_slave|core_reset|fabric_reset)", 0x9467bd),
    ("passing bus", r"^u_pass_reg/", 0x8c564b),
]
EXTRA = [("other", 0x7f7f7f), ("macro", 0xc8c8c8), ("spare", 0x000000), ("pin", 0x000000), ("die", 0x000000)]
SPARE = re.compile(r"^spare_")

boxes_file, png_file = sys.argv[1], sys.argv[2]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("dagupan_dir")
names = [u[0] for u in UNITS] + [e[0] for e in EXTRA]
layers = {name: layout.layer(i + 1, 0) for i, name in enumerate(names)}
patterns = [(name, re.compile(regex)) for name, regex, _ in UNITS]

for line in open(boxes_file):
    kind, name, *coords = line.split()
    x0, y0, x1, y1 = map(int, coords)
    box = db.Box(x0, y0, x1, y1)
    if kind == "die":
        corners = [db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1), db.Point(x0, y1), db.Point(x0, y0)]
        top.shapes(layers["die"]).insert(db.Path(corners, 600))
    elif kind == "macro":
        top.shapes(layers["macro"]).insert(box)
    elif kind == "pin" and name not in ("VDD", "VSS"):
        top.shapes(layers["pin"]).insert(box.enlarged(300, 300))
    elif kind == "CORE" and SPARE.search(name):
        # a spare cluster is under 3 um wide, so it is drawn larger to show at this scale
        top.shapes(layers["spare"]).insert(box.enlarged(700, 700))
    elif kind == "CORE":
        unit = "other"
        for candidate, pattern in patterns:
            if pattern.search(name.replace("\\", "")):
                unit = candidate
                break
        top.shapes(layers[unit]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "dagupan_dir"
view.clear_layers()
colours = {name: colour for name, _, colour in UNITS}
colours.update(dict(EXTRA))
for name, layer in layers.items():
    properties = lay.LayerProperties()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = colours[name]
    properties.frame_color = 0x606060 if name == "macro" else colours[name]
    properties.dither_pattern = 0
    properties.width = 1 if name in ("macro", "die") else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 900, 730)
