#!/usr/bin/env python3
# Writes the base layer XOR cases from the kit's cell layouts, or a copy of a GDS with one cell moved by a site

import argparse
import os

import klayout.db as db

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
CELLS = os.path.join(KIT, "sg13g2_stdcell/gds/sg13g2_stdcell.gds")
SITE = 0.48
ROW = 3.78

ACTIV_FILLER = (1, 22)
GATPOLY_FILLER = (5, 22)
METAL2 = (10, 0)
VIA1 = (19, 0)
TEXT = (63, 0)
THICK_OXIDE = (44, 0)
BOUNDARY = (189, 4)

ROW_CELLS = ["sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_dfrbpq_1", "sg13g2_buf_2", "sg13g2_tiehi",
             "sg13g2_decap_4", "sg13g2_fill_2"]


def place(parent, child, x, y, mirrored=False):
    transformation = db.DTrans(db.DTrans.M0 if mirrored else db.DTrans.R0, db.DVector(x, y))
    return parent.insert(db.DCellInstArray(child.cell_index(), transformation))


def box(cell, layer, left, bottom, right, top):
    cell.shapes(cell.layout().layer(*layer)).insert(db.DBox(left, bottom, right, top))


# Two rows of cells in a block that the top places twice, a row of its own, fill squares, wires and a label
def build(change):
    layout = db.Layout()
    layout.read(CELLS)
    top = layout.create_cell("xor_case")
    block = layout.create_cell("xor_block")

    x = 0.0
    for name in ROW_CELLS:
        place(block, layout.cell(name), x, 0.0)
        place(block, layout.cell(name), x, 2 * ROW, mirrored=True)
        x += layout.cell(name).dbbox().width() - 0.48 + 4 * SITE
    block_width = x
    place(top, block, 10 * SITE, 2 * ROW)
    place(top, block, 10 * SITE + block_width + 20 * SITE, 2 * ROW)

    top_cells = []
    x = 10 * SITE
    for name in ROW_CELLS:
        top_cells.append(place(top, layout.cell(name), x, 6 * ROW))
        x += layout.cell(name).dbbox().width() - 0.48 + 2 * SITE

    die_width = 2 * block_width + 40 * SITE
    die_height = 9 * ROW
    box(top, BOUNDARY, 0.0, 0.0, die_width, die_height)
    for column in range(int(die_width // 4.64) - 1):
        left = 1.0 + 4.64 * column
        box(top, ACTIV_FILLER, left, 1.0, left + 3.4, 4.4)
        box(top, GATPOLY_FILLER, left + 1.0, 0.82, left + 2.4, 4.58)
    box(top, METAL2, 2.0, 20.0, die_width - 2.0, 20.4)
    top.shapes(layout.layer(*TEXT)).insert(db.DText("xor_case", db.DTrans(db.DVector(1.0, die_height - 1.0))))

    # Changes of the metals alone, which must pass
    if change == "metal":
        top.shapes(layout.layer(*METAL2)).clear()
        box(top, METAL2, 2.0, 21.0, die_width - 2.0, 21.4)
        box(top, VIA1, 5.0, 21.0, 5.19, 21.19)

    # Changes that must fail
    if change == "moved":
        move(top_cells[1], SITE)
    elif change == "moved_in_block":
        move(next(block.each_inst()), SITE)
    elif change == "fill":
        for shape in top.shapes(layout.layer(*ACTIV_FILLER)).each():
            top.shapes(layout.layer(*ACTIV_FILLER)).erase(shape)
            break
    elif change == "text":
        top.shapes(layout.layer(*TEXT)).clear()
        top.shapes(layout.layer(*TEXT)).insert(db.DText("xor_cas", db.DTrans(db.DVector(1.0, die_height - 1.0))))
    elif change == "layer":
        box(top, THICK_OXIDE, 30.0, 30.0, 31.0, 31.0)
    elif change == "outline":
        box(top, METAL2, die_width - 2.0, 20.0, die_width + 2.0, 20.4)

    written = db.Layout()
    written.dbu = layout.dbu
    written.create_cell(top.name).copy_tree(top)
    return written


def move(instance, distance):
    transformation = instance.dcell_inst.trans
    instance.dcell_inst = db.DCellInstArray(instance.cell_index,
                                            db.DTrans(transformation.rot, transformation.is_mirror(),
                                                      transformation.disp + db.DVector(distance, 0.0)))


# The lowest, then leftmost logic cell placed in the top is moved east by a site
def move_in_copy(source, cell_name, target):
    layout = db.Layout()
    layout.read(source)
    top = layout.cell(cell_name)
    skipped = ("fill", "decap", "tap", "antenna")
    candidates = [instance for instance in top.each_inst()
                  if instance.cell.name.startswith("sg13g2_")
                  and not any(word in instance.cell.name for word in skipped)
                  and instance.cell_inst.size() == 1]
    chosen = min(candidates, key=lambda instance: (instance.dcell_inst.trans.disp.y, instance.dcell_inst.trans.disp.x))
    before = chosen.dcell_inst.trans.disp
    move(chosen, SITE)
    layout.write(target)
    print(f"moved {chosen.cell.name} at ({before.x:.3f}, {before.y:.3f}) by {SITE} um east into {target}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir", nargs="?")
    parser.add_argument("--move", nargs=3, metavar=("GDS", "CELL", "OUT"),
                        help="write a copy of GDS with one cell of CELL moved by a site")
    args = parser.parse_args()
    if args.move:
        move_in_copy(*args.move)
        return

    os.makedirs(args.out_dir, exist_ok=True)
    for change in ["base", "same", "metal", "moved", "moved_in_block", "fill", "text", "layer", "outline"]:
        build(change).write(os.path.join(args.out_dir, f"{change}.gds"))


if __name__ == "__main__":
    main()
