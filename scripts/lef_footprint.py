#!/usr/bin/env python3
import argparse
import re
import sys

# distance in um within which a pin shape touches the outline
TOLERANCE = 0.001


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
            elif pin is not None and words[0] not in ("PORT", "END", "SHAPE") and not words[0].startswith("ANTENNA"):
                raise SystemExit(f"{path}:{number}: unread line in PIN {pin}: {line.strip()}")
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


def pin_sides(size, origin, pins):
    # edge of each signal pin and its centre along that edge, from the shapes that touch the outline
    left, bottom = -origin[0], -origin[1]
    right, top = left + size[0], bottom + size[1]
    sides, strays = {}, []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        touched = set()
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            hits = [side for side, hit in (("west", x0 <= left + TOLERANCE), ("east", x1 >= right - TOLERANCE),
                                           ("south", y0 <= bottom + TOLERANCE), ("north", y1 >= top - TOLERANCE)) if hit]
            touched.add(hits[0] if len(hits) == 1 else None)
        if len(touched) != 1 or None in touched:
            strays.append(name)
            continue
        side = touched.pop()
        low = min(shape[1 if side in ("north", "south") else 2] for shape in pin["shapes"])
        high = max(shape[3 if side in ("north", "south") else 4] for shape in pin["shapes"])
        sides[name] = (side, (low + high) / 2)
    return sides, strays


def along(sides, side):
    return [name for centre, name in sorted((centre, name) for name, (edge, centre) in sides.items() if edge == side)]


def pin_order(reference, new, check):
    check(set(reference[3]) == set(new[3]), f"{len(new[3])} pins, the reference's names "
          f"(missing {sorted(set(reference[3]) - set(new[3]))[:5]}, added {sorted(set(new[3]) - set(reference[3]))[:5]})")
    common = sorted(set(reference[3]) & set(new[3]))
    relayered = [name for name in common if sorted({shape[0] for shape in reference[3][name]["shapes"]})
                 != sorted({shape[0] for shape in new[3][name]["shapes"]})]
    check(not relayered, f"{len(common) - len(relayered)} of {len(common)} pins on the reference's layers "
          f"(differ: {relayered[:5]})")
    turned = [name for name in common
              if (reference[3][name]["direction"], reference[3][name]["use"]) != (new[3][name]["direction"], new[3][name]["use"])]
    check(not turned, f"directions and uses equal (differ: {turned[:5]})")

    reference_sides, reference_strays = pin_sides(*reference[1:])
    new_sides, new_strays = pin_sides(*new[1:])
    check(not reference_strays and not new_strays, f"every signal pin on one edge of the outline "
          f"(not so: reference {reference_strays[:5]}, new {new_strays[:5]})")
    shared = sorted(set(reference_sides) & set(new_sides))
    moved_edge = [name for name in shared if reference_sides[name][0] != new_sides[name][0]]
    check(not moved_edge, f"{len(shared) - len(moved_edge)} of {len(shared)} signal pins on the reference's edge "
          f"(moved: {moved_edge[:5]})")

    largest = (-1.0, None, None)
    for side in ("north", "south", "west", "east"):
        reference_pins, new_pins = along(reference_sides, side), along(new_sides, side)
        axis = "x" if side in ("north", "south") else "y"
        centres = [new_sides[name][1] for name in new_pins]
        reference_centres = [reference_sides[name][1] for name in reference_pins]
        crowded = len(set(centres)) != len(centres) or len(set(reference_centres)) != len(reference_centres)
        check(not crowded, f"{side} edge: every pin centre distinct")
        first = next((index for index, pair in enumerate(zip(reference_pins, new_pins)) if pair[0] != pair[1]), None)
        if first is None and len(reference_pins) != len(new_pins):
            first = min(len(reference_pins), len(new_pins))
        moves = [(abs(new_sides[name][1] - reference_sides[name][1]), name) for name in new_pins
                 if name in reference_sides and reference_sides[name][0] == side]
        move, name = max(moves, default=(0.0, None))
        if name is not None and move > largest[0]:
            largest = (move, name, side)
        span = f"{axis} {min(centres):.3f} to {max(centres):.3f} um" if centres else "no pins"
        reference_span = (f"{axis} {min(reference_centres):.3f} to {max(reference_centres):.3f} um"
                          if reference_centres else "no pins")
        order = "in the reference's order" if first is None else (
            f"out of the reference's order from position {first} "
            f"({' '.join(reference_pins[first:first + 2])} in the reference, {' '.join(new_pins[first:first + 2])} here)")
        check(first is None, f"{side} edge: {len(new_pins)} pins {order}, centres {span} (reference {reference_span}), "
              f"largest move {move:.3f} um ({name})")
    print(f"largest move along an edge: {largest[0]:.3f} um ({largest[1]}, {largest[2]} edge)")


def main():
    parser = argparse.ArgumentParser(description="Compare a LEF abstract's outline and pins with a reference's.")
    parser.add_argument("--pin-order", action="store_true",
                        help="compare pin names, edges, layers and order along each edge, but not positions or size")
    parser.add_argument("--cell", help="the macro name that the new abstract must carry (the reference's if not given): "
                        "a level with a hand-off cell of its own is compared under that name")
    parser.add_argument("reference")
    parser.add_argument("new")
    args = parser.parse_args()
    reference, new = read_lef(args.reference), read_lef(args.new)
    failures = 0

    def check(condition, text):
        nonlocal failures
        print(("pass  " if condition else "FAIL  ") + text)
        failures += not condition

    if args.pin_order:
        print(f"macro {new[0]}, {new[1][0]} x {new[1][1]} um (reference {reference[0]}, "
              f"{reference[1][0]} x {reference[1][1]} um)")
        pin_order(reference, new, check)
        print("pin order: " + ("same" if not failures else f"{failures} difference" + "s" * (failures > 1)))
        return 1 if failures else 0

    expected = args.cell or reference[0]
    check(new[0] == expected, f"macro {new[0]} (expected {expected}, reference {reference[0]})")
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
