#!/usr/bin/env python3
# Writes the GDS cases of the cell audit from the kit's layouts: good.gds must pass, bad.gds must fail

import argparse
import os

import klayout.db as db

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
CELLS = os.path.join(KIT, "sg13g2_stdcell/gds/sg13g2_stdcell.gds")
MACRO = "RM_IHPSG13_2P_256x32_c2_bm_bist"
METAL2 = (10, 0)


def place(parent, child, x):
    parent.insert(db.DCellInstArray(child.cell_index(), db.DTrans(x, 0.0)))


def write(path, bad):
    layout = db.Layout()
    layout.read(CELLS)
    layout.read(os.path.join(KIT, f"sg13g2_sram/gds/{MACRO}.gds"))
    top = layout.create_cell("audit_case")
    block = layout.create_cell("audit_block")

    # A via as the DEF reader names it, and approved cells at the top and inside the block
    via = layout.create_cell("VIA_Via1_case")
    via.shapes(layout.layer(*METAL2)).insert(db.DBox(0, 0, 0.2, 0.2))
    for index, name in enumerate(["sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_buf_16", "sg13g2_fill_2"]):
        place(top, layout.cell(name), 10.0 * index)
        place(block, layout.cell(name), 10.0 * index)
    place(top, via, 50.0)
    place(top, layout.cell(MACRO), 100.0)
    place(top, block, 1000.0)

    if bad:
        # A removed cell at the top, a delay cell inside the block, a structure of our own, a via that
        # holds a cell, and an approved name over a changed layout
        place(top, layout.cell("sg13g2_mux4_1"), 60.0)
        place(block, layout.cell("sg13g2_dlygate4sd3_1"), 60.0)
        place(top, layout.create_cell("spare_gate"), 70.0)
        place(via, layout.cell("sg13g2_inv_1"), 0.0)
        changed = layout.cell("sg13g2_buf_2")
        changed.shapes(layout.layer(*METAL2)).insert(db.DBox(0, 0, 0.5, 0.5))
        place(top, changed, 80.0)

    written = db.Layout()
    written.dbu = layout.dbu
    written.create_cell(top.name).copy_tree(top)
    written.write(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir")
    args = parser.parse_args()
    os.makedirs(args.out_dir, exist_ok=True)
    write(os.path.join(args.out_dir, "good.gds"), bad=False)
    write(os.path.join(args.out_dir, "bad.gds"), bad=True)


if __name__ == "__main__":
    main()
