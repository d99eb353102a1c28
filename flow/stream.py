import os
import sys

import klayout.db as db

definition, output = sys.argv[1:3]
memories = sys.argv[3:]
if not memories:
    sys.exit("usage: stream.py DEF GDS MEMORY...")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
thresholds = ("R", "L", "SL")

# reader set-up from the platform's technology file: its layer map, with pins on datatype 251 and labels on 2
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in thresholds
] + [os.path.join(platform, "lef", f"{memory}.lef") for memory in memories]
config.read_lef_with_def = False

# cells
# Each cell is taken whole from the kit's GDS and placed as an instance. The memories have no layout in the kit, so
# their cells stay empty and the checks treat them as black boxes with their LEF pins.
config.macro_layout_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in thresholds]
config.macro_resolution_mode = 0

layout = db.Layout()
layout.read(definition, options)

top = layout.top_cell()
empty = sorted(cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty())
missing = [name for name in empty if name not in memories]
if missing:
    sys.exit(f"no layout for {', '.join(missing[:10])}")
print(f"top {top.name}, {layout.cells()} cells, empty: {', '.join(empty)}")

layout.write(output)
