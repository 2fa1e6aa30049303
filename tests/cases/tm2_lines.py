#!/usr/bin/env python3
# Writes the TopMetal2 spacing cases: close_lines.gds must fail, near_lines.gds must pass

import argparse
import os

import klayout.db as db

TOP_METAL2 = (134, 0)


def write(path, lines):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("tm2_case")
    layer = layout.layer(*TOP_METAL2)
    for left, bottom, right, top in lines:
        cell.shapes(layer).insert(db.DBox(left, bottom, right, top))
    layout.write(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir")
    args = parser.parse_args()
    os.makedirs(args.out_dir, exist_ok=True)

    # Two lines 6 um wide and 100 um long, 4 um apart
    write(os.path.join(args.out_dir, "close_lines.gds"), [(0, 0, 100, 6), (0, 10, 100, 16)])

    # Lines just outside the rule: 5 um wide over 100 um, and 6 um wide over a run of exactly 50 um, both 4 um apart
    write(os.path.join(args.out_dir, "near_lines.gds"),
          [(0, 0, 100, 5), (0, 9, 100, 14), (0, 100, 100, 106), (50, 110, 150, 116)])


if __name__ == "__main__":
    main()
