"""Draws the block from a final DEF as a PNG, with the spare cells and the spares that a change uses marked."""
import csv
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, spares_path, png_path = sys.argv[1:4]
LAYERS = ["die", "cells", "memories", "spares", "used", "names"]
COLOURS = {"die": 0xffffff, "cells": 0x383838, "memories": 0x2050a0, "spares": 0xd09000, "used": 0xff2020,
           "names": 0xffffff}
SPARE_MARKER = 1.2
USED_MARKER = 3.0

# used spares from the change's report
with open(spares_path, newline="") as report:
    used = {row["spare"]: row for row in csv.DictReader(report, delimiter="\t")}

# sizes of the cells from the kit's LEFs
sizes = {}
for lef in sys.argv[4:]:
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("nie_top")
layers = {name: layout.layer(number, 0) for number, name in enumerate(LAYERS)}


def marker(box, size):
    centre = box.center()
    size = max(size, box.width(), box.height())
    return db.DBox(centre.x - size / 2, centre.y - size / 2, centre.x + size / 2, centre.y + size / 2)


units = 1000
found = set()
clusters = {}
for line in open(def_path):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = int(line.split()[3])
    match = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
    if match:
        x0, y0, x1, y1 = (int(value) / units for value in match.groups())
        top.shapes(layers["die"]).insert(db.DBox(x0, y0, x1, y1))
    match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
    if not match:
        continue
    name, master = match.group(1), match.group(2)
    if master.startswith(("FILLER", "TAPCELL")) or master not in sizes:
        continue
    x, y = int(match.group(3)) / units, int(match.group(4)) / units
    width, height = sizes[master]
    if match.group(5) in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(x, y, x + width, y + height)
    if name in used:
        found.add(name)
        top.shapes(layers["used"]).insert(marker(box, USED_MARKER))
        clusters.setdefault(name.split("_")[1], []).append(box)
    elif re.match(r"spare_\d+_", name):
        top.shapes(layers["spares"]).insert(marker(box, SPARE_MARKER))
    elif master.startswith("fake"):
        top.shapes(layers["memories"]).insert(box)
    else:
        top.shapes(layers["cells"]).insert(box)

# one label a cluster with its count of used spares, since a cluster's spares sit a few microns apart
for cluster, cells in sorted(clusters.items()):
    right = max(box.right for box in cells) + USED_MARKER / 2
    bottom = min(box.bottom for box in cells)
    top.shapes(layers["names"]).insert(db.DText(f"{cluster} ({len(cells)})", db.DTrans(right, bottom)))

missing = sorted(set(used) - found)
if missing:
    sys.exit(f"{def_path}: no placed cell for {', '.join(missing)}")

# render
view = lay.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell_by_name("nie_top"), index)
for name in LAYERS:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{LAYERS.index(name)}/0@{index + 1}"
    properties.fill_color = COLOURS[name]
    properties.frame_color = COLOURS[name]
    properties.dither_pattern = 1 if name == "die" else 0
    properties.width = 2 if name == "used" else 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("default-text-size", "1.5")
view.set_config("text-font", "1")
view.max_hier()
view.zoom_fit()
die = top.dbbox()
view.save_image(png_path, 1200, round(1200 * die.height() / die.width()) + 20)
print(f"{len(found)} used spares of {len(used)} listed marked in {png_path}")
