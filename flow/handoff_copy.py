import os
import re
import shutil
import sys

import klayout.db as db

source, target, layout_name, handoff_name = sys.argv[1:5]

# the lines of each text view that name the cell, each of which must occur exactly once
header_lines = {
    ".lef": (r"(\s*MACRO\s+){}(\s*)", r"(\s*FOREIGN\s+){}(\s.*)?", r"(\s*END\s+){}(\s*)"),
    ".v": (r"(\s*module\s+){}(\s*\(.*)",),
    ".spef": (r'(\*DESIGN\s+"){}(".*)',),
    ".sdc": (r"(current_design\s+){}(\s*)",),
}


def fail(message):
    if os.path.exists(target + ".part"):
        os.remove(target + ".part")
    sys.exit(f"handoff copy: {message}")


def copy_text(patterns):
    patterns = [re.compile((pattern.format(re.escape(layout_name)) + r"(\r?\n)?").encode()) for pattern in patterns]
    found = [0] * len(patterns)
    with open(source, "rb") as reader, open(target + ".part", "wb") as writer:
        for line in reader:
            if layout_name.encode() in line:
                for number, pattern in enumerate(patterns):
                    match = pattern.fullmatch(line)
                    if match:
                        found[number] += 1
                        line = match.group(1) + handoff_name.encode() + line[match.end(1) + len(layout_name):]
                        break
            writer.write(line)
    for pattern, count in zip(patterns, found):
        if count != 1:
            fail(f"{source} has {count} lines of the form {pattern.pattern.decode()}")


def copy_stream():
    layout = db.Layout()
    layout.read(source)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [layout_name]:
        fail(f"{source} has the top cells {tops}, not {layout_name} alone")
    if handoff_name == layout_name:
        shutil.copyfile(source, target + ".part")
        return
    if layout.has_cell(handoff_name):
        fail(f"{source} already holds a cell {handoff_name}")
    layout.top_cell().name = handoff_name
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(target + ".part", options)


extension = os.path.splitext(target)[1]
if extension == ".gds":
    copy_stream()
elif extension in header_lines:
    copy_text(header_lines[extension])
else:
    fail(f"no hand-off copy for a {extension} file")
os.replace(target + ".part", target)
