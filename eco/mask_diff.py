"""Compares two streams of the block layer by layer and fails when a layer below M2 differs."""
import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL = re.compile(r"(M[2-9]|V[1-8])([ .]|$)")
ORIENTATIONS = {"N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}


def kit_path(*parts):
    return os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", *parts)


def layer_names():
    names = {}

    # display names of the kit's layers ("19 / 0 M1 drawing")
    for properties in ElementTree.parse(kit_path("KLayout", "asap7.lyp")).iter("properties"):
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (properties.findtext("source") or "").strip())
        name = re.sub(r"^\d+\s*/\s*\d+\s+", "", (properties.findtext("name") or "").strip())
        if match and name:
            names[int(match[1]), int(match[2])] = name

    # names of the LEF/DEF layer map, which flow/stream.py reads the DEF with
    technology = ElementTree.parse(kit_path("KLayout", "asap7.lyt"))
    for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'",
                                            technology.findtext("reader-options/lefdef/layer-map") or ""):
        names[int(layer), int(datatype)] = name

    # The DEF reader has no map entry for the placement blockages and the region fences. It puts them on the
    # first free numbers after the kit's layers, which the stream keeps.
    names.setdefault((31, 0), "PLACEMENT_BLK")
    names.setdefault((32, 0), "REGIONS")
    return names


def read(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"{path}: cannot be read ({error})")
    if not layout.has_cell(top_name):
        sys.exit(f"{path}: no top cell {top_name}")
    return layout, layout.cell(top_name)


def contents(layout):
    found = collections.defaultdict(set)
    for cell in layout.each_cell():
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            shapes = cell.shapes(index)
            if next(iter(shapes.each(db.Shapes.STexts)), None) is not None:
                found[info.layer, info.datatype].add("texts")
            if next(iter(shapes.each(db.Shapes.SAll - db.Shapes.STexts)), None) is not None:
                found[info.layer, info.datatype].add("polygons")
    return found


def xor_polygons(first, second, layer, threads):
    processor = db.TilingProcessor()
    processor.dbu = first[0].dbu
    processor.tile_size(50, 50)
    processor.threads = threads
    processor.input("a", first[1].begin_shapes_rec(first[0].layer(layer)))
    processor.input("b", second[1].begin_shapes_rec(second[0].layer(layer)))
    result = db.Region()
    processor.output("x", result)
    processor.queue("_output(x, a ^ b)")
    processor.execute(f"xor {layer}")

    # polygons cut at the tile edges are joined again before counting
    result.merge()
    return result.area() * first[0].dbu ** 2, result.count()


def xor_texts(first, second, layer):
    counts = []
    for layout, top in (first, second):
        texts = db.Texts(top.begin_shapes_rec(layout.layer(layer)))
        counts.append(collections.Counter((text.string, text.x, text.y) for text in texts.each()))
    return sum(((counts[0] - counts[1]) + (counts[1] - counts[0])).values())


def compare(first_path, second_path, top_name, threads):
    names = layer_names()
    first = read(first_path, top_name)
    second = read(second_path, top_name)
    if first[0].dbu != second[0].dbu:
        sys.exit(f"database units differ: {first[0].dbu} and {second[0].dbu}")

    layers = sorted({(info.layer, info.datatype) for layout, _ in (first, second) for info in layout.layer_infos()})
    found = contents(first[0])
    for number, kinds in contents(second[0]).items():
        found[number] |= kinds
    print(f"{first_path} against {second_path}, top cell {top_name}, {len(layers)} layers")
    print(f"{'layer':<8} {'name':<16} {'class':<6} {'xor_um2':>12} {'shapes':>8} {'texts':>7}")

    changed = collections.defaultdict(list)
    unnamed = []
    for number in layers:
        name = names.get(number)
        if name is None:
            unnamed.append(number)
            kind = "none"
        else:
            kind = "metal" if METAL.match(name) else "base"
        info = db.LayerInfo(*number)
        area, shapes, texts = 0.0, 0, 0
        if "polygons" in found[number]:
            area, shapes = xor_polygons(first, second, info, threads)
        if "texts" in found[number]:
            texts = xor_texts(first, second, info)
        if shapes or texts:
            changed[kind].append(name or f"{number[0]}/{number[1]}")
            layer = f"{number[0]}/{number[1]}"
            print(f"{layer:<8} {name or '?':<16} {kind:<6} {area:12.4f} {shapes:8d} {texts:7d}")

    # summary and verdict
    print(f"{len(layers)} layers compared, {len(changed['metal'])} metal and {len(changed['base'])} base layers differ")
    problems = []
    if not layers:
        problems.append("no layer compared")
    if changed["base"]:
        problems.append(f"base layers changed: {', '.join(changed['base'])}")
    if unnamed:
        problems.append(f"layers not in the kit's map: {', '.join(f'{layer}/{datatype}' for layer, datatype in unnamed)}")
    for problem in problems:
        print(f"FAIL {problem}")
    if not problems:
        print("PASS only metal and via layers differ" if changed["metal"] else "PASS no layer differs")
    return 1 if problems else 0


def lef_size(master):
    lefs = [kit_path("lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += [kit_path("lef", f"{memory}.lef") for memory in ("fakeregfile_128x64", "fakeram7_64x256")]
    for lef in lefs:
        macro = None
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro == master:
                return float(words[1]), float(words[3])
    sys.exit(f"{master}: no SIZE in the kit's LEFs")


def move_instance(source, copy, definition, instance, step, top_name):
    units = 1000
    placement = None
    for line in open(definition):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if match and match[1] == instance:
            placement = match[2], int(match[3]) / units, int(match[4]) / units, match[5]
            break
    if placement is None:
        sys.exit(f"{definition}: no placed component {instance}")
    master, x, y, orientation = placement

    # The DEF location is the lower left corner of the turned LEF outline, while the stream places the cell's origin.
    layout, top = read(source, top_name)
    width, height = lef_size(master)
    rotation = db.Trans(ORIENTATIONS[orientation], 0, 0)
    corner = db.DBox(0, 0, width, height).transformed(db.DTrans(rotation)).p1
    expected = db.Trans(ORIENTATIONS[orientation], round((x - corner.x) / layout.dbu), round((y - corner.y) / layout.dbu))
    found = [inst for inst in top.each_inst() if inst.cell.name == master and inst.trans == expected]
    if len(found) != 1:
        sys.exit(f"{source}: {len(found)} instances of {master} at {expected} for {instance}")

    found[0].trans = db.Trans(round(step / layout.dbu), 0) * expected
    layout.write(copy)
    print(f"{instance} ({master} {orientation} at {x:.3f} {y:.3f}) moved by {step} um in x into {copy}")


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("streams", nargs=2, metavar="GDS", help="the two streams, or the source and the copy to write")
parser.add_argument("--top", default="nie_top")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--move-instance", metavar="NAME", help="write a copy of the first stream with NAME moved")
parser.add_argument("--def", dest="definition", help="the DEF that places NAME")
parser.add_argument("--step", type=float, default=0.054, help="shift in x, um")
arguments = parser.parse_args()

start = time.time()
if arguments.move_instance:
    if not arguments.definition:
        parser.error("--move-instance needs --def")
    move_instance(*arguments.streams, arguments.definition, arguments.move_instance, arguments.step, arguments.top)
    status = 0
else:
    status = compare(*arguments.streams, arguments.top, arguments.threads)
print(f"{time.time() - start:.0f} s")
sys.exit(status)
