#!/usr/bin/env python3
# Draws a GDS into a PNG with KLayout, in the kit's layer colours

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description="PNG of a layout")
    parser.add_argument("gds", metavar="GDS")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp)")
    parser.add_argument("--width", type=int, default=600, help="width in pixels; the height follows the die")
    parser.add_argument("--depth", type=int, default=1, help="levels of cells drawn below the top")
    args = parser.parse_args()

    for path in (args.gds, args.layers):
        if not os.path.isfile(path):
            sys.exit(f"layout picture: {path} is missing")

    view = lay.LayoutView()
    view.load_layout(args.gds, False)
    view.load_layer_props(args.layers)
    view.max_hier_levels = args.depth
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_fit()

    box = view.active_cellview().cell.dbbox()
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image_with_options(args.out, args.width, height, 0, 0, 0, db.DBox(), False)
    print(f"layout picture: {args.out}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
