"""Each memory's power, and its clock gate's or clock buffer's, from sign-off power tables (power/instances.tsv).

usage: memory_power.py LABEL=instances.tsv [LABEL=instances.tsv ...]
Prints one reStructuredText table, a column of mW for each table given.
"""
import csv
import re
import sys

MEMORY_CELLS = {"fakeregfile_128x64", "fakeram7_64x256"}


def read(path):
    macros = {}
    clocks = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            total = float(row["total_w"]) * 1e3
            name = row["instance"]
            if row["cell"] in MEMORY_CELLS:
                macros[name.removesuffix(".u_macro")] = total
                continue
            # the memory's own clock cell: 1.0's buffer beside the pins or 1.1's gate in the wrapper
            match = re.match(r"(.*\.u_ram(?:_[ab])?)\.(?:u_macro\.clock_buffer|u_gate\..*u_icg)$", name)
            if match:
                clocks[match[1]] = clocks.get(match[1], 0.0) + total
    if len(macros) != 20:
        sys.exit(f"{path}: {len(macros)} memories, expected 20")
    if set(clocks) != set(macros):
        sys.exit(f"{path}: clock cells found for {len(clocks)} of the 20 memories")
    return macros, clocks


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    columns = []
    for argument in sys.argv[1:]:
        label, _, path = argument.partition("=")
        columns.append((label, *read(path)))
    names = sorted(columns[0][1], key=lambda name: [int(n) if n.isdigit() else n for n in re.split(r"(\d+)", name)])
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - memory")
    for label, _, _ in columns:
        print(f"     - {label}, memory mW")
        print(f"     - {label}, clock cell mW")
    for name in names:
        print(f"   * - ``{name}``")
        for _, macros, clocks in columns:
            print(f"     - {macros[name]:.3f}")
            print(f"     - {clocks[name]:.3f}")
    print("   * - all 20")
    for _, macros, clocks in columns:
        print(f"     - {sum(macros.values()):.1f}")
        print(f"     - {sum(clocks.values()):.2f}")


main()
