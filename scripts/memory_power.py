"""Each memory's power, and its clock gate's or clock buffer's, from sign-off power tables (power/instances.tsv).

usage: memory_power.py [--memories KIND:COUNT ...] LABEL=instances.tsv [LABEL=instances.tsv ...]
Prints one reStructuredText table, a column of mW for each table given. The memories default to release 2.0's
(fakeregfile_128x64:18 fakeram7_64x256:2); a level with others names its own, as its MEMORY_COUNTS in make.
"""
import csv
import re
import sys

RELEASED = ["fakeregfile_128x64:18", "fakeram7_64x256:2"]


def read(path, expected):
    macros = {}
    clocks = {}
    found = {kind: 0 for kind in expected}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            total = float(row["total_w"]) * 1e3
            name = row["instance"]
            if row["cell"] in expected or row["cell"].startswith("fake"):
                found[row["cell"]] = found.get(row["cell"], 0) + 1
                macros[name.removesuffix(".u_macro")] = total
                continue
            # the memory's own clock cell: 1.0's buffer beside the pins or 1.1's gate in the wrapper, one to each quarter
            # of a weight store in 128-word memories
            match = re.match(r"(.*\.u_ram(?:_[ab])?(?:\.g_quarter\[\d+\])?)\.(?:u_macro\.clock_buffer|u_gate\..*u_icg)$", name)
            if match:
                clocks[match[1]] = clocks.get(match[1], 0.0) + total
    count = sum(expected.values())
    if found != expected:
        sys.exit(f"{path}: memories " + ", ".join(f"{number} {kind}" for kind, number in found.items())
                 + ", expected " + ", ".join(f"{number} {kind}" for kind, number in expected.items()))
    if set(clocks) != set(macros):
        sys.exit(f"{path}: clock cells found for {len(set(clocks) & set(macros))} of the {count} memories")
    return macros, clocks


def main():
    arguments = sys.argv[1:]
    counts = RELEASED
    if arguments[:1] == ["--memories"]:
        tables = [index for index, argument in enumerate(arguments) if "=" in argument]
        if not tables:
            sys.exit(__doc__)
        counts = arguments[1:tables[0]]
        arguments = arguments[tables[0]:]
    expected = {}
    for entry in counts:
        kind, _, number = entry.partition(":")
        if not number.isdigit():
            sys.exit(f"unread memory count: {entry}")
        expected[kind] = int(number)
    if not arguments or not expected:
        sys.exit(__doc__)
    columns = []
    for argument in arguments:
        label, _, path = argument.partition("=")
        columns.append((label, *read(path, expected)))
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
    print(f"   * - all {sum(expected.values())}")
    for _, macros, clocks in columns:
        print(f"     - {sum(macros.values()):.1f}")
        print(f"     - {sum(clocks.values()):.2f}")


main()
