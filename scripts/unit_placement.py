#!/usr/bin/env python3
"""Where each unit's registers stand in a placed DEF, and how far the broadcast's group registers reach."""
import re
import statistics
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: unit_placement.py PLACED.def")
    text = open(sys.argv[1]).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    registers = {}
    for name, master, x, y in re.findall(
            r"^\s*- (\S+) ((?:SDF|DFF)\S+) \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text, re.M):
        registers[name.replace("\\", "")] = (int(x) / units, int(y) / units)
    if not registers:
        sys.exit("no placed register in the DEF")

    groups = {}
    for name, point in registers.items():
        if name.startswith("spare_"):
            continue
        match = re.match(r"(g_proj\[\d+\]|u_pass\.(?:west|east)|u_\w+)\.", name)
        unit = match.group(1) if match else "other"
        groups.setdefault(unit, []).append(point)

    print(f"{'unit':14s} {'registers':>9s} {'x min':>7s} {'x max':>7s} {'y min':>7s} {'y max':>7s} {'centre x':>8s} {'centre y':>8s}")
    for unit in sorted(groups):
        xs = [p[0] for p in groups[unit]]
        ys = [p[1] for p in groups[unit]]
        print(f"{unit:14s} {len(xs):9d} {min(xs):7.1f} {max(xs):7.1f} {min(ys):7.1f} {max(ys):7.1f} "
              f"{statistics.median(xs):8.1f} {statistics.median(ys):8.1f}")

    # each lane's operand registers against the group registers that feed them
    group_registers = [p for n, p in registers.items() if n.startswith(("u_front.bcast_group", "u_wgt.bcast_group"))]
    if not group_registers:
        sys.exit("no broadcast group register found")
    print()
    print("broadcast: Manhattan distance from the nearest group register to each lane's farthest operand register")
    for lane in sorted(u for u in groups if u.startswith("g_proj")):
        operands = [p for n, p in registers.items() if n.startswith(lane + ".u_proj.bcast_")]
        if not operands:
            sys.exit(f"no operand register of {lane}")
        reach = max(min(abs(o[0] - g[0]) + abs(o[1] - g[1]) for g in group_registers) for o in operands)
        print(f"{lane:14s} operand registers {len(operands):4d}  farthest {reach:6.1f} um")


if __name__ == "__main__":
    main()
