#!/usr/bin/env python3
# Picture of the top for the README and the packing study: parts drawn as filled boxes, wires left out

import argparse
import os
import re
import shutil
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

ROW_HEIGHT = 3780

PARTS = {
    # name: (fill colour, frame colour, dither pattern)
    "rows": (0xe8e8e8, 0xe8e8e8, 0),
    "cells": (0x505050, 0x505050, 0),
    "lane": (0x9ec5e8, 0x1f4e79, 0),
    "bank": (0xf4b183, 0x843c0c, 0),
    "keepout": (0xd0d0d0, 0x404040, 5),
    "strip": (0xe0a800, 0xbf9000, 2),
    "die": (0xffffff, 0x000000, 1),
}


def read_def(def_path):
    """Die, keep-out and rows of the final DEF. The keep-out is the obstruction that reaches the
    die's north-east corner."""
    with open(def_path) as handle:
        text = handle.read()
    rows = db.Region()
    for match in re.finditer(r"^ROW \S+ CoreSite (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        x, y, count, step = map(int, match.groups())
        rows.insert(db.Box(x, y, x + count * step, y + ROW_HEIGHT))
    if rows.is_empty():
        sys.exit(f"top picture: no rows in {def_path}")
    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M)
    if not die:
        sys.exit(f"top picture: no DIEAREA in {def_path}")
    die_box = db.Box(*map(int, die.groups()))
    for match in re.finditer(r"- LAYER Metal1 RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text):
        box = db.Box(*map(int, match.groups()))
        if box.right == die_box.right and box.top == die_box.top:
            return die_box, box, rows.merged()
    sys.exit(f"top picture: no keep-out in the north-east corner of {def_path}")


def lef_sizes(paths):
    """Outline of each LEF macro, in nm"""
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (round(float(width) * 1000), round(float(height) * 1000))
    return sizes


def def_instances(def_path, sizes):
    """(master, box) of each placed component of a DEF in nm; turned ones swap their sides"""
    with open(def_path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    found = []
    pattern = r"^\s*- \S+ (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)"
    for master, x, y, orient in re.findall(pattern, section, re.M):
        if master not in sizes:
            sys.exit(f"top picture: no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        left, bottom = int(x) * 1000 // units, int(y) * 1000 // units
        found.append((master, db.Box(left, bottom, left + width, bottom + height)))
    return found


def main():
    parser = argparse.ArgumentParser(description="PNG of the top's parts")
    parser.add_argument("gds", metavar="GDS", nargs="?", help="routed GDS; without it, the DEF's components and --lef")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF, for the keep-out and rows")
    parser.add_argument("--lef", action="append", default=[], help="LEFs of the cells and macros, without a GDS")
    parser.add_argument("--lane", default="rcmc_lane")
    parser.add_argument("--bank", required=True, help="bank SRAM cell name")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=600)
    args = parser.parse_args()

    for path in [args.gds, args.def_path] + args.lef:
        if path is not None and not os.path.isfile(path):
            sys.exit(f"top picture: {path} is missing")
    if args.gds is None and not args.lef:
        sys.exit("top picture: give a GDS, or LEFs for the DEF's components")

    die_box, keepout, rows = read_def(args.def_path)
    if args.gds is not None:
        source = db.Layout()
        source.read(args.gds)
        top = source.top_cell()
        scale = source.dbu / 0.001
        instances = [(inst.cell.name, inst.bbox().transformed(db.ICplxTrans(scale))) for inst in top.each_inst()]
        name = top.name
    else:
        instances = def_instances(args.def_path, lef_sizes(args.lef))
        name = "top"

    # Instance outlines, by kind
    picture = db.Layout()
    picture.dbu = 0.001
    cell = picture.create_cell(name)
    layers = {name: picture.layer(index, 0) for index, name in enumerate(PARTS)}
    lanes, banks = [], []
    for name, box in instances:
        if name == args.lane:
            lanes.append(box)
            cell.shapes(layers["lane"]).insert(box)
        elif name == args.bank:
            banks.append(box)
            cell.shapes(layers["bank"]).insert(box)
        elif name.startswith("sg13g2_") and not name.startswith("sg13g2_fill"):
            cell.shapes(layers["cells"]).insert(box)
    if len(lanes) != 4 or len(banks) != 8:
        sys.exit(f"top picture: found {len(lanes)} lanes and {len(banks)} banks, expected 4 and 8")

    # The crossbar strip lies between the lanes' east edge and the banks' west edge
    strip = db.Box(max(box.right for box in lanes), die_box.bottom, min(box.left for box in banks), keepout.top)
    cell.shapes(layers["strip"]).insert(strip)
    cell.shapes(layers["rows"]).insert(rows)
    cell.shapes(layers["keepout"]).insert(keepout)
    cell.shapes(layers["die"]).insert(die_box)

    labels = [(box, f"lane {index}") for index, box in enumerate(sorted(lanes, key=lambda box: box.bottom))]
    labels += [(keepout, "keep-out"), (db.Box(strip.left, keepout.bottom, strip.right, keepout.top), "crossbar")]
    for box, text in labels:
        label = db.Text(text, db.Trans(box.center().x, box.center().y))
        label.halign = db.HAlign.HAlignCenter
        cell.shapes(layers["die"]).insert(label)

    # The view draws a file, so the parts go through a GDS beside the picture
    scratch = tempfile.mkdtemp(prefix="top_picture_")
    parts_gds = os.path.join(scratch, "parts.gds")
    picture.write(parts_gds)
    view = lay.LayoutView()
    index = view.load_layout(parts_gds, False)
    shutil.rmtree(scratch)
    view.max_hier_levels = 1
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "120")
    view.set_config("text-color", "#000000")
    view.clear_layers()
    # Drawn last on top: cells over the strip, parts over cells
    for name in ("rows", "strip", "keepout", "cells", "lane", "bank", "die"):
        fill, frame, dither = PARTS[name]
        node = lay.LayerPropertiesNode()
        node.source = f"{list(PARTS).index(name)}/0@{index + 1}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.zoom_box(db.DBox(die_box.left * 0.001, die_box.bottom * 0.001, die_box.right * 0.001, die_box.top * 0.001).enlarged(20, 20))

    height = max(1, round(args.width * die_box.height() / die_box.width()))
    view.save_image_with_options(args.out, args.width, height, 0, 0, 0, db.DBox(), False)
    print(f"top picture: {args.out}, {args.width} x {height} pixels, {len(lanes)} lanes, {len(banks)} banks")


if __name__ == "__main__":
    main()
