#!/usr/bin/env python3
"""Routing demand of a global route, drawn as a map of its gcells.

Each net's guide segments that span two gcells or more along their layer's direction count as one track in every gcell
they cover. A gcell's load is the larger of its horizontal and vertical demand over the tracks of those layers that are
open there (the memories close M1 to M4). Guide boxes of a single gcell (pin and via landings) are not counted.
"""
import argparse
import os
import re
import struct
import sys
import zlib

import numpy as np

PITCH = {"M2": 0.270 / 7, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")
UNDER_MEMORY = ("M2", "M3", "M4")


def read_def(path):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    memories = []
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (fake\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text):
        memories.append((master, int(x), int(y)))
    return dbu, die, memories


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_guides(path):
    with open(path) as guides:
        for line in guides:
            words = line.split()
            if len(words) == 5 and words[4] in PITCH:
                yield words[4], int(words[0]), int(words[1]), int(words[2]), int(words[3])


def png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].astype(np.uint8).tobytes() for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def colour(load):
    # blue at 0, green at 0.5, yellow at 0.8, red at 1 and above
    stops = [(0.0, (20, 30, 90)), (0.5, (40, 170, 60)), (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
    load = np.clip(load, 0.0, 1.0)
    rgb = np.zeros(load.shape + (3,))
    for (x0, c0), (x1, c1) in zip(stops, stops[1:]):
        inside = (load >= x0) & (load <= x1)
        t = (load[inside] - x0) / (x1 - x0)
        for k in range(3):
            rgb[..., k][inside] = c0[k] + t * (c1[k] - c0[k])
    return rgb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guides")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scale", type=int, default=3)
    parser.add_argument("--memories", nargs="+", metavar="KIND:COUNT", default=os.environ.get("MEMORY_COUNTS", "").split(),
                        help="the level's memories with their counts (default: MEMORY_COUNTS from the environment)")
    args = parser.parse_args()
    if not args.memories:
        sys.exit("no memory counts given (--memories or MEMORY_COUNTS)")

    dbu, die, memories = read_def(args.def_file)
    sizes = macro_sizes(args.lef)
    expected = {}
    for entry in args.memories:
        kind, _, count = entry.partition(":")
        if not count.isdigit():
            sys.exit(f"unread memory count: {entry}")
        expected[kind] = int(count)
    found = {kind: 0 for kind in expected}
    for master, _, _ in memories:
        found[master] = found.get(master, 0) + 1
    if found != expected:
        sys.exit("memories in the DEF: " + ", ".join(f"{count} {kind}" for kind, count in found.items()) + "; expected "
                 + ", ".join(f"{count} {kind}" for kind, count in expected.items()))
    boxes = list(read_guides(args.guides))
    if not boxes:
        sys.exit(f"no guides in {args.guides}")
    gcell = min(min(x1 - x0, y1 - y0) for _, x0, y0, x1, y1 in boxes)
    columns = -(-die[2] // gcell)
    rows = -(-die[3] // gcell)
    demand = {layer: np.zeros((rows, columns)) for layer in PITCH}
    for layer, x0, y0, x1, y1 in boxes:
        c0, c1 = x0 // gcell, -(-x1 // gcell)
        r0, r1 = y0 // gcell, -(-y1 // gcell)
        along = (c1 - c0) if layer in HORIZONTAL else (r1 - r0)
        if along < 2:
            continue
        demand[layer][r0:r1, c0:c1] += 1

    size = gcell / dbu
    capacity = {layer: np.full((rows, columns), size / PITCH[layer]) for layer in PITCH}
    closed = np.zeros((rows, columns), dtype=bool)
    for master, x, y in memories:
        width, height = sizes[master]
        c0, c1 = x // gcell, -(-(x + int(width * dbu)) // gcell)
        r0, r1 = y // gcell, -(-(y + int(height * dbu)) // gcell)
        closed[r0:r1, c0:c1] = True
    for layer in UNDER_MEMORY:
        capacity[layer][closed] = 0.0

    def load(layers):
        used = sum(demand[layer] for layer in layers)
        room = sum(capacity[layer] for layer in layers)
        return np.divide(used, room, out=np.zeros_like(used), where=room > 0)

    worst = np.maximum(load(HORIZONTAL), load(VERTICAL))
    image = colour(worst)
    for master, x, y in memories:
        width, height = sizes[master]
        c0, c1 = x // gcell, min(columns - 1, (x + int(width * dbu)) // gcell)
        r0, r1 = y // gcell, min(rows - 1, (y + int(height * dbu)) // gcell)
        image[r0:r1 + 1, [c0, c1]] = 255
        image[[r0, r1], c0:c1 + 1] = 255
    image = np.repeat(np.repeat(image[::-1], args.scale, axis=0), args.scale, axis=1)
    png(args.png, image)

    cells = worst.size
    print(f"gcell {size:.3f} um, {columns} x {rows}")
    for bound in (0.6, 0.8, 1.0):
        print(f"gcells loaded above {bound:.0%}: {np.count_nonzero(worst > bound) / cells:.1%}")
    peak = np.unravel_index(np.argmax(worst), worst.shape)
    print(f"peak load {worst.max():.0%} at ({peak[1] * size:.1f}, {peak[0] * size:.1f}) um")


if __name__ == "__main__":
    main()
