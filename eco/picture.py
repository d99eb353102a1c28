"""Draws the ECO's cells over the placed block, from the final DEF, as a PNG."""
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1], sys.argv[2]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("nie_top")
layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "cells", "memories", "eco", "counters"])}

# sizes of the cells from the kit's LEFs
sizes = {}
for lef in sys.argv[3:]:
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

units = 1000
for line in open(def_path):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = int(line.split()[3])
    match = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
    if match:
        x0, y0, x1, y1 = (int(value) / units for value in match.groups())
        top.shapes(layers["die"]).insert(db.DBox(x0, y0, x1, y1))
    match = re.match(r"\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
    if not match:
        continue
    name, master = match.group(1), match.group(2)
    if master.startswith(("FILLER", "TAPCELL")) or master not in sizes:
        continue
    x, y = int(match.group(3)) / units, int(match.group(4)) / units
    width, height = sizes[master]
    if match.group(5) in ("E", "W", "FE", "FW"):
        width, height = height, width
    if name.startswith("counter_clear"):
        layer = "eco"
    elif re.search(r"(noset|frame|stray|slot|short|long)_count_q|cnt_outlier|cnt_update", name):
        layer = "counters"
    elif master.startswith("fake"):
        layer = "memories"
    else:
        layer = "cells"
    top.shapes(layers[layer]).insert(db.DBox(x, y, x + width, y + height))

# render
view = lay.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell_by_name("nie_top"), index)
colours = {"die": 0xffffff, "cells": 0x505050, "memories": 0x2050a0, "counters": 0x30c030, "eco": 0xff3030}
for number, name in enumerate(["die", "cells", "memories", "counters", "eco"]):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{['die', 'cells', 'memories', 'eco', 'counters'].index(name)}/0@{index + 1}"
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 1 if name == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 1200, 760)
