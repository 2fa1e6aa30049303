#!/usr/bin/env python3
# Streams a routed DEF to GDS with KLayout and merges the kit's cell and SRAM layouts into it

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="DEF to GDS, with the kit's cell layouts merged in")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--out", required=True, help="GDS to write")
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="LEF, technology first")
    parser.add_argument("--gds", action="append", default=[], help="GDS of the cells and macros")
    parser.add_argument("--allow-empty", default="", help="cell names that may stay empty (regular expression)")
    args = parser.parse_args()

    for path in [args.def_file, args.tech] + args.lef + args.gds:
        if not os.path.isfile(path):
            sys.exit(f"gds merge: {path} is missing")

    # The technology's LEF and map paths count from the DEF's folder, so they are given here in full
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), lefdef.map_file)
    lefdef.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds merge: the DEF gives {len(tops)} top cells")
    top_name = tops[0].name

    # Cells from LEF hold only pins and obstructions: empty them, then read the real layouts over them
    abstract_cells = set()
    for cell in layout.each_cell():
        if cell.name != top_name and not cell.name.startswith("VIA_"):
            abstract_cells.add(cell.name)
            cell.clear()
    for path in args.gds:
        layout.read(path)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    used = set()
    for index in layout.cell(top_name).each_child_cell():
        used.add(layout.cell(index).name)
    empty = sorted(name for name in used & abstract_cells
                   if layout.cell(name).is_empty() and not (allowed and allowed.fullmatch(name)))
    if empty:
        sys.exit(f"gds merge: no layout for {len(empty)} cells, such as {', '.join(empty[:5])}")

    # Only the design's own tree is written, without the libraries' other cells
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(top_name)
    merged_top.copy_tree(layout.cell(top_name))
    # Without time stamps a rebuild of the same layout gives the same file and checksum
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    merged.write(args.out, save_options)

    instances = sum(1 for _ in layout.cell(top_name).each_inst())
    print(f"gds merge: {args.out}, top cell {top_name}, {instances} instances of {len(used)} cells")


if __name__ == "__main__":
    main()
