# usage: wire_length.py BEFORE.def AFTER.def NETS.txt
# Vias and patches add no length, and a listed net missing from the second DEF stops the script.
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def net_lengths(path):
    lengths = {}
    units = None
    in_nets = False
    name = None
    with open(path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                lengths[name] = 0
                continue
            statement = re.search(r"(?:ROUTED|NEW)\s+\S+(.*)", stripped)
            if statement is None or name is None:
                continue
            text = statement.group(1).split("RECT")[0]
            previous = None
            for x, y in POINT.findall(text):
                if previous is None:
                    point = (int(x), int(y))
                else:
                    point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                    lengths[name] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                previous = point
    if not in_nets or units is None:
        sys.exit(f"wire length: no NETS section or no units in {path}")
    return {net: length / units for net, length in lengths.items()}


def main():
    before_path, after_path, nets_path = sys.argv[1:]
    before, after = net_lengths(before_path), net_lengths(after_path)
    nets = [line.split()[0] for line in open(nets_path) if line.strip() and not line.startswith("#")]
    if not nets:
        sys.exit(f"wire length: no nets in {nets_path}")
    missing = [net for net in nets if net not in after]
    if missing:
        sys.exit(f"wire length: {len(missing)} listed nets missing in {after_path}: {missing[:5]}")
    new = [net for net in nets if net not in before]
    total_before, total_after = sum(before.values()), sum(after.values())
    touched_before = sum(before.get(net, 0.0) for net in nets)
    touched_after = sum(after[net] for net in nets)
    unchanged = [net for net in set(before) & set(after) if net not in nets and abs(before[net] - after[net]) > 1e-9]
    print(f"all nets: {total_before:.1f} um before, {total_after:.1f} um after, change {total_after - total_before:+.1f} um")
    print(f"nets routed again: {len(nets)} ({len(new)} new), {touched_before:.1f} um before, {touched_after:.1f} um after, "
          f"change {touched_after - touched_before:+.1f} um")
    print(f"other nets whose wire length changed: {len(unchanged)}")
    for net in sorted(nets, key=lambda net: after[net] - before.get(net, 0.0), reverse=True)[:5]:
        print(f"  {net}: {before.get(net, 0.0):.1f} -> {after[net]:.1f} um")


if __name__ == "__main__":
    main()
