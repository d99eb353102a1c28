import re
import sys

import klayout.db as db

stream, abstract, top_name = sys.argv[1:4]
tolerance = 0.001

# outline layers in order of preference: the die area that the stream takes from the DEF, then the cell boundary
outline_layers = ((235, 0, "DIEAREA"), (100, 0, "BOUNDARY"))


def fail(message):
    print(f"readback FAIL: {message}")
    sys.exit(1)


# size and origin of the macro in the LEF
with open(abstract) as lef:
    text = lef.read()
name = re.escape(top_name)
macro = re.search(rf"^\s*MACRO\s+{name}\s*$(.*?)^\s*END\s+{name}\s*$", text, re.M | re.S)
if not macro:
    fail(f"no MACRO {top_name} in {abstract}")
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), re.M)
if not size:
    fail(f"no SIZE in MACRO {top_name}")
foreign = re.findall(r"^\s*FOREIGN\s+(\S+)", macro.group(1), re.M)
if foreign != [top_name]:
    fail(f"MACRO {top_name} takes its layout from the cells {foreign}, not from {top_name} alone")
origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", macro.group(1), re.M)
origin_x, origin_y = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
width, height = float(size.group(1)), float(size.group(2))

# LEF ORIGIN shifts the macro's shapes, so its boundary starts at minus the origin
expected = db.DBox(-origin_x, -origin_y, width - origin_x, height - origin_y)

layout = db.Layout()
layout.read(stream)
tops = [cell.name for cell in layout.top_cells()]
print(f"readback gds: top cells {tops}, {layout.cells()} cells, database unit {layout.dbu} um")
if tops != [top_name]:
    fail(f"the stream has the top cells {tops}, not {top_name} alone")
top = layout.top_cell()

outline = None
source = "whole cell"
for layer, datatype, name in outline_layers:
    index = layout.find_layer(layer, datatype)
    if index is not None and not top.shapes(index).is_empty():
        outline = top.dbbox(index)
        source = f"{name} {layer}/{datatype}"
        break
if outline is None:
    outline = top.dbbox()

print(f"readback gds: outline {outline} from {source}, LEF MACRO {top_name} FOREIGN {foreign[0]} SIZE {width} BY {height}"
      f" ORIGIN {origin_x} {origin_y}")
corners = (outline.left - expected.left, outline.bottom - expected.bottom, outline.right - expected.right,
           outline.top - expected.top)
if outline.empty() or max(abs(gap) for gap in corners) > tolerance:
    fail(f"outline {outline} differs from the LEF's {expected} by more than {tolerance * 1000:.0f} nm")
print("readback gds: pass")
