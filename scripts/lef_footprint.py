#!/usr/bin/env python3
import re
import sys


def read_lef(path):
    macro = None
    size = origin = None
    pins = {}
    pin = None
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                if macro is not None:
                    raise SystemExit(f"{path}:{number}: a second MACRO ({words[1]})")
                macro = words[1]
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN" and pin is None:
                origin = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
            elif pin is not None and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                values = re.findall(r"-?[0-9.]+", line)
                if len(values) != 4 or layer is None:
                    raise SystemExit(f"{path}:{number}: unread shape: {line.strip()}")
                pins[pin]["shapes"].append((layer, *(round(float(value), 4) for value in values)))
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pins[pin]["shapes"].sort()
                pin = None
                layer = None
    if macro is None or size is None or not pins:
        raise SystemExit(f"{path}: no macro, size or pins")
    return macro, size, origin or (0.0, 0.0), pins


def edge_order(size, pins):
    width, height = size
    edges = {"north": [], "south": [], "west": [], "east": []}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
            continue
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        side = min((y, "south"), (height - y, "north"), (x, "west"), (width - x, "east"))[1]
        edges[side].append((x if side in ("north", "south") else y, name))
    return {side: [name for _, name in sorted(names)] for side, names in edges.items()}


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: lef_footprint.py REFERENCE.lef NEW.lef")
    reference, new = (read_lef(path) for path in sys.argv[1:])
    failures = 0

    def check(condition, text):
        nonlocal failures
        print(("pass  " if condition else "FAIL  ") + text)
        failures += not condition

    check(reference[0] == new[0], f"macro {new[0]} (reference {reference[0]})")
    check(reference[1] == new[1], f"size {new[1][0]} x {new[1][1]} um (reference {reference[1][0]} x {reference[1][1]})")
    check(reference[2] == new[2], f"origin {new[2]} (reference {reference[2]})")
    missing = sorted(set(reference[3]) - set(new[3]))
    added = sorted(set(new[3]) - set(reference[3]))
    check(not missing and not added, f"{len(new[3])} pins, same names (missing {missing[:5]}, added {added[:5]})")
    common = sorted(set(reference[3]) & set(new[3]))
    moved = [name for name in common if reference[3][name]["shapes"] != new[3][name]["shapes"]]
    check(not moved, f"{len(common) - len(moved)} of {len(common)} pins with the same layers and shapes (differ: {moved[:5]})")
    turned = [name for name in common
              if (reference[3][name]["direction"], reference[3][name]["use"]) != (new[3][name]["direction"], new[3][name]["use"])]
    check(not turned, f"directions and uses equal (differ: {turned[:5]})")
    reference_order = edge_order(reference[1], reference[3])
    new_order = edge_order(new[1], new[3])
    for side in ("north", "south", "west", "east"):
        check(reference_order[side] == new_order[side],
              f"{side} edge: {len(new_order[side])} pins in the reference's order")
    print("footprint: " + ("equal" if not failures else f"{failures} differences"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
