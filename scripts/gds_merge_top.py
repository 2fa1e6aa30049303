#!/usr/bin/env python3
# Streams the top's routed DEF to GDS with KLayout, with the kit's layouts and each hardened block's own GDS merged in

import argparse
import os
import sys

import klayout.db as db


def fingerprint(layout, cell):
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    return shapes, cell.child_instances(), str(cell.bbox())


def copy_cell(target, target_cell, source, source_cell, mapping):
    for layer in source.layer_indexes():
        shapes = source_cell.shapes(layer)
        if shapes.size():
            target_cell.shapes(target.layer(source.get_info(layer))).insert(shapes)
    for inst in source_cell.each_inst():
        array = inst.cell_inst.dup()
        array.cell_index = mapping[inst.cell_index]
        target_cell.insert(array)


def merge_block(target, path, abstract_names):
    """Fills the block's abstract cell from its GDS. Cells that the top already holds under the same name (kit
    cells, SRAMs and their parts, vias named by their geometry) are shared, and must be equal; the rest are copied."""
    source = db.Layout()
    source.read(path)
    tops = source.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds merge: {path} has {len(tops)} top cells")
    block = tops[0]
    if block.name not in abstract_names:
        sys.exit(f"gds merge: {path} holds {block.name}, which the top does not place")
    if source.dbu != target.dbu:
        sys.exit(f"gds merge: {path} has a database unit of {source.dbu}, the top {target.dbu}")

    mapping = {}
    copied = []
    for index in block.called_cells():
        cell = source.cell(index)
        existing = target.cell(cell.name)
        if existing is not None and not existing.is_empty():
            if fingerprint(source, cell) != fingerprint(target, existing):
                sys.exit(f"gds merge: {cell.name} differs between {path} and the top")
            mapping[index] = existing.cell_index()
        else:
            new = existing if existing is not None else target.create_cell(cell.name)
            mapping[index] = new.cell_index()
            copied.append(index)
    mapping[block.cell_index()] = target.cell(block.name).cell_index()
    for index in copied + [block.cell_index()]:
        copy_cell(target, target.cell(mapping[index]), source, source.cell(index), mapping)
    return block.name, len(copied), len(mapping) - len(copied) - 1


def main():
    parser = argparse.ArgumentParser(description="Top DEF to GDS, with the kit's layouts and the blocks' GDS merged in")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--out", required=True, help="GDS to write")
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="LEF, technology first")
    parser.add_argument("--gds", action="append", default=[], help="GDS of the kit's cells and macros")
    parser.add_argument("--block", action="append", default=[], help="GDS of a hardened block, one top cell")
    args = parser.parse_args()

    for path in [args.def_file, args.tech] + args.lef + args.gds + args.block:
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

    # Cells from LEF hold only pins and obstructions: empty them, then fill them from the real layouts
    abstract_names = set()
    for cell in layout.each_cell():
        if cell.name != top_name and not cell.name.startswith("VIA_"):
            abstract_names.add(cell.name)
            cell.clear()
    for path in args.gds:
        layout.read(path)
    for path in args.block:
        name, copied, shared = merge_block(layout, path, abstract_names)
        print(f"gds merge: {name} from {path}, {copied} cells copied, {shared} shared with the top")

    used = {layout.cell(index).name for index in layout.cell(top_name).called_cells()}
    empty = sorted(name for name in used & abstract_names if layout.cell(name).is_empty())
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
    if len(merged.top_cells()) != 1:
        sys.exit(f"gds merge: {args.out} has {len(merged.top_cells())} top cells")

    instances = sum(1 for _ in layout.cell(top_name).each_inst())
    print(f"gds merge: {args.out}, top cell {top_name}, {instances} instances, {len(used)} cells below it")


if __name__ == "__main__":
    main()
