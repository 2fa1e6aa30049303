#!/usr/bin/env python3
# Writes the DRC cut check's case: TopMetal2 straps with fill beside them. In the window "close" one fill box stands
# 1.74 um from a strap, under the kit's 3 um (TM2Fil.c), and another does the same in the cut's margin east of
# the window; in the window "clear" the fill keeps 3 um. The check must fail "close" on the first box alone and
# pass "clear".

import argparse
import os

import klayout.db as db

TOP_METAL2, FILL = 134, 22


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    args = parser.parse_args()
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("drc_cut_case")
    drawn = layout.layer(TOP_METAL2, 0)
    fill = layout.layer(TOP_METAL2, FILL)
    # Window "close" is (0, 0)-(200, 100) um: a strap, a box too close inside and one too close in the margin
    cell.shapes(drawn).insert(db.DBox(0, 20, 300, 30))
    cell.shapes(fill).insert(db.DBox(100, 31.74, 105, 41.74))
    cell.shapes(fill).insert(db.DBox(210, 31.74, 215, 41.74))
    # Window "clear" is (0, 180)-(200, 260) um: a strap and a box at the kit's distance
    cell.shapes(drawn).insert(db.DBox(0, 200, 300, 210))
    cell.shapes(fill).insert(db.DBox(100, 213, 105, 223))
    layout.write(args.out)


if __name__ == "__main__":
    main()
