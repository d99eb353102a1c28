"""Writes a level's copy of a constraint file with the memory derate on the level's own memories.

Release 2.0's constraints give the memories, which have typical views only, twice the cells' derate by naming their
library cells. A level with other memories reads a copy in which that list names its memories instead. The copy is
refused unless the list stands in the file exactly as expected, once for the early and once for the late derate.

usage: level_sdc.py SOURCE OUTPUT MEMORY...
"""
import sys

source, output, memories = sys.argv[1], sys.argv[2], sys.argv[3:]
released = "[get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]"
text = open(source).read()
count = text.count(released)
if count != 2:
    sys.exit(f"{source}: the memory derate's cell list stands {count} times, expected 2 (early and late)")
if not memories:
    sys.exit("no memories named")
level = "[get_lib_cells {" + " ".join(f"*/{memory}" for memory in memories) + "}]"
header = f"# written by scripts/level_sdc.py from {source}, with the memory derate on {', '.join(memories)}\n"
with open(output, "w") as out:
    out.write(header + text.replace(released, level))
