#!/usr/bin/env python3
# XOR of every layer but the metals and vias between two GDS files of one level

import argparse
import collections
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
import zlib

import klayout.db as db

KIT_TECH = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech")
METAL_NAMES = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
               "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]


class Failure(Exception):
    pass


class Parser(argparse.ArgumentParser):
    # A wrong call is a failure like any other, so it exits 1 and not argparse's 2
    def error(self, message):
        self.print_usage(sys.stderr)
        print(f"base layer XOR: FAIL, {message}")
        sys.exit(1)


def metal_layers(map_path):
    numbers = collections.defaultdict(set)
    with open(map_path) as map_file:
        for line in map_file:
            fields = line.split()
            if len(fields) < 4 or fields[0].startswith("#") or fields[0] not in METAL_NAMES:
                continue
            numbers[fields[0]].add(int(fields[2]))
    missing = [name for name in METAL_NAMES if name not in numbers]
    if missing:
        raise Failure(f"{map_path} gives no layer number for {', '.join(missing)}")
    return {number for name in METAL_NAMES for number in numbers[name]}


def layer_names(properties_path):
    names = {}
    for node in ElementTree.parse(properties_path).getroot().iter("properties"):
        name = node.findtext("name")
        source = node.findtext("source")
        if name and source and "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            names[(int(layer), int(datatype))] = name
    return names


def load(path, cell_name):
    if not os.path.isfile(path):
        raise Failure(f"no file {path}")
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(cell_name)
    if cell is None:
        raise Failure(f"{path} has no cell {cell_name}")
    return layout, cell


# Flat shape and text counts of each layer below the top, from the number of placements of each cell
def flat_counts(layout, top):
    placements = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        count = placements[index]
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            placements[instance.cell_index] += count * instance.cell_inst.size()

    counts = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        shapes = 0
        texts = 0
        for index, count in placements.items():
            cell_shapes = layout.cell(index).shapes(layer)
            if cell_shapes.is_empty():
                continue
            shapes += count * cell_shapes.size()
            texts += count * sum(1 for _ in cell_shapes.each(db.Shapes.STexts))
        if shapes:
            counts[(info.layer, info.datatype)] = (layer, shapes, texts)
    return counts


# Polygon XOR ignores texts, so each text becomes a square on a scratch layer, centred on its origin, whose
# size follows a hash of its string. A moved, added, removed or renamed text then leaves an XOR marker.
def text_markers(layout, layer):
    markers = layout.insert_layer(db.LayerInfo())
    for cell in layout.each_cell():
        for shape in cell.shapes(layer).each(db.Shapes.STexts):
            half = 1 + zlib.crc32(shape.text_string.encode()) % 997
            origin = shape.text_trans.disp
            cell.shapes(markers).insert(db.Box(origin.x - half, origin.y - half, origin.x + half, origin.y + half))
    return markers


# Hierarchical XOR: the new file's cells are mapped onto the old file's by their places
def xor_deep(pairs, threads):
    store = db.DeepShapeStore()
    store.threads = threads
    results = {}
    for key, (old_layout, old_top, old_layer, new_layout, new_top, new_layer) in pairs.items():
        old_region = db.Region(old_top.begin_shapes_rec(old_layer), store)
        new_region = db.Region(new_top.begin_shapes_rec(new_layer), store)
        difference = (old_region ^ new_region).merged()
        results[key] = (difference.area(), difference.count())
    return results


# Flat XOR tile by tile, kept to cross-check the hierarchical one
def xor_tiles(pairs, threads, tile, dbu):
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    results = {}
    for number, (key, (old_layout, old_top, old_layer, new_layout, new_top, new_layer)) in enumerate(pairs.items()):
        results[key] = db.Region()
        processor.input(f"old{number}", old_layout, old_top.cell_index(), old_layer)
        processor.input(f"new{number}", new_layout, new_top.cell_index(), new_layer)
        processor.output(f"xor{number}", results[key])
        processor.queue(f"_output(xor{number}, old{number} ^ new{number})")
    processor.execute("base layer XOR")
    return {key: (region.merged().area(), region.merged().count()) for key, region in results.items()}


def compare(args):
    metals = metal_layers(os.path.join(KIT_TECH, "sg13g2.map"))
    names = layer_names(os.path.join(KIT_TECH, "sg13g2.lyp"))

    start = time.time()
    old_layout, old_top = load(args.old_gds, args.cell)
    new_layout, new_top = load(args.new_gds, args.new_cell or args.cell)
    if old_layout.dbu != new_layout.dbu:
        raise Failure(f"database units differ: {old_layout.dbu} and {new_layout.dbu} um")
    dbu = old_layout.dbu
    old_counts = flat_counts(old_layout, old_top)
    new_counts = flat_counts(new_layout, new_top)
    read_time = time.time() - start

    lines = [f"old {args.old_gds} ({old_top.name})", f"new {args.new_gds} ({new_top.name})"]
    problems = []

    # Outline of the top cells, every layer included
    old_box = old_top.dbbox()
    new_box = new_top.dbbox()
    if old_box == new_box:
        lines.append(f"bounding box {old_box} same")
    else:
        lines.append(f"bounding box {old_box} old, {new_box} new DIFFERENT")
        problems.append("the bounding boxes differ")

    keys = sorted(set(old_counts) | set(new_counts))
    left_out = [key for key in keys if key[0] in metals]
    compared = [key for key in keys if key[0] not in metals]
    if not compared:
        raise Failure("no layer outside the metals and vias holds a shape")

    # Layer pairs to XOR, texts on their own scratch layers
    pairs = {}
    for key in compared:
        if key in old_counts and key in new_counts:
            old_layer = old_counts[key][0]
            new_layer = new_counts[key][0]
            pairs[key] = (old_layout, old_top, old_layer, new_layout, new_top, new_layer)
            if old_counts[key][2] or new_counts[key][2]:
                pairs[key + ("texts",)] = (old_layout, old_top, text_markers(old_layout, old_layer),
                                           new_layout, new_top, text_markers(new_layout, new_layer))
    if args.tiles:
        results = xor_tiles(pairs, args.threads, args.tile, dbu)
    else:
        results = xor_deep(pairs, args.threads)
    xor_time = time.time() - start - read_time

    lines.append(f"{'layer':<8} {'name':<18} {'old shapes':>12} {'new shapes':>12} {'XOR um2':>14} "
                 f"{'markers':>8}  result")
    for key in compared:
        label = f"{key[0]}/{key[1]}"
        name = names.get(key, "")
        old_shapes = old_counts[key][1] if key in old_counts else 0
        new_shapes = new_counts[key][1] if key in new_counts else 0
        if key not in pairs:
            only = "old" if key in old_counts else "new"
            lines.append(f"{label:<8} {name:<18} {old_shapes:>12} {new_shapes:>12} {'':>14} {'':>8}  "
                         f"ONLY IN {only.upper()}")
            problems.append(f"{label} is only in the {only} file")
            continue

        area = results[key][0] * dbu * dbu
        count = results[key][1]
        if key + ("texts",) in results:
            count += results[key + ("texts",)][1]

        if count:
            verdict = "DIFFERENT"
            problems.append(f"{label} differs")
        elif old_shapes != new_shapes:
            verdict = "COUNT DIFFERS"
            problems.append(f"{label} has the same area but not the same shapes")
        else:
            verdict = "same"
        lines.append(f"{label:<8} {name:<18} {old_shapes:>12} {new_shapes:>12} {area:>14.3f} {count:>8}  "
                     f"{verdict}")

    lines.append("left out as metal or via: " + " ".join(f"{layer}/{datatype}" for layer, datatype in left_out))

    # Metals and vias, listed for the notes on the masks that a change makes new
    if args.list_metals:
        metal_pairs = {key: (old_layout, old_top, old_counts[key][0], new_layout, new_top, new_counts[key][0])
                       for key in left_out if key in old_counts and key in new_counts}
        metal_results = xor_deep(metal_pairs, args.threads)
        for key in left_out:
            label = f"{key[0]}/{key[1]}"
            if key not in metal_pairs:
                state = "only in the old file" if key in old_counts else "only in the new file"
            else:
                area = metal_results[key][0] * dbu * dbu
                state = f"changed, XOR {area:.3f} um2" if metal_results[key][1] else "same"
            lines.append(f"metal or via {label:<8} {names.get(key, ''):<18} {state}")
    mode = f"flat in tiles of {args.tile:g} um" if args.tiles else "hierarchical"
    lines.append(f"read {read_time:.1f} s, XOR {xor_time:.1f} s, {time.time() - start:.1f} s in all, "
                 f"{mode}, {args.threads} threads")
    if problems:
        lines.append("base layer XOR: FAIL, " + "; ".join(problems))
    else:
        lines.append(f"base layer XOR: PASS, {len(compared)} layers identical")
    return lines, not problems


def main():
    parser = Parser(description="Compares every layer of two GDS files but the metals and vias")
    parser.add_argument("old_gds")
    parser.add_argument("new_gds")
    parser.add_argument("--cell", required=True, help="top cell of the old file, and of the new one by default")
    parser.add_argument("--new-cell", help="top cell of the new file where it is named otherwise")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--tiles", action="store_true", help="XOR flat in tiles instead of hierarchically")
    parser.add_argument("--tile", type=float, default=200.0, help="tile edge in um")
    parser.add_argument("--report", help="also write the lines to this file")
    parser.add_argument("--list-metals", action="store_true",
                        help="also XOR the metals and vias and list which differ, without judging them")
    args = parser.parse_args()

    try:
        lines, passed = compare(args)
    except Exception as error:
        lines, passed = [f"base layer XOR: FAIL, {error}"], False

    print("\n".join(lines))
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
