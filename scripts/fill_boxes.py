#!/usr/bin/env python3
# Lists the metal fill of a filled GDS as rectangles, one "LAYER x1 y1 x2 y2" line each in nanometres, for the timer

import argparse
import os
import sys

import klayout.db as db

METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
FILL = 22


def main():
    parser = argparse.ArgumentParser(description="Metal fill of a GDS as rectangles")
    parser.add_argument("gds")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not os.path.isfile(args.gds):
        sys.exit(f"fill boxes: {args.gds} is missing")

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cells()[0]
    scale = round(1e-3 / layout.dbu)
    count = 0

    # Only the top cell's own fill: a block below it is timed through its views
    with open(args.out, "w") as handle:
        for name, number in METALS.items():
            index = layout.find_layer(number, FILL)
            if index is None:
                continue
            for shape in top.shapes(index).each():
                box = shape.bbox()
                if not shape.is_box() and db.Polygon(box) != shape.polygon:
                    sys.exit(f"fill boxes: a {name} fill shape at {box} is no rectangle")
                handle.write(f"{name} {box.left // scale} {box.bottom // scale} {box.right // scale} {box.top // scale}\n")
                count += 1
    print(f"fill boxes: {count} rectangles in {args.out}")


if __name__ == "__main__":
    main()
