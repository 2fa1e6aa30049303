#!/usr/bin/env python3
# Space beside wide TopMetal2 lines (the kit's TM2.bR), in a GDS or in the routing of a DEF

import argparse
import os
import sys

import klayout.db as db

TOP_METAL2 = (134, 0)
WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0

# Neighbours are measured up to this far for the report; only those closer than SPACE_UM fail
REACH_UM = 100.0


def read_layout(path, tech, lefs):
    layout = db.Layout()
    if path.lower().endswith(".def"):
        technology = db.Technology()
        technology.load(tech)
        options = technology.load_layout_options
        config = options.lefdef_config
        config.lef_files = [os.path.abspath(lef) for lef in lefs]
        config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech)), config.map_file)
        config.read_lef_with_def = False
        config.net_property_name = "net"
        layout.read(path, options)
    else:
        layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"tm2 spacing: FAIL, {path} has {len(tops)} top cells")
    return layout, tops[0]


def net_regions(top, layer):
    nets = {}
    for shape in top.shapes(layer).each():
        name = shape.property("net")
        if name is not None:
            nets.setdefault(name, db.Region()).insert(shape.polygon)
    return nets


def local_width(polygon, edge, reach):
    # Width of the line across the edge's middle, measured on a thin cut at right angles to it
    middle = db.Point((edge.p1.x + edge.p2.x) // 2, (edge.p1.y + edge.p2.y) // 2)
    if edge.dx() == 0:
        probe = db.Box(middle.x - reach, middle.y, middle.x + reach, middle.y + 1)
    else:
        probe = db.Box(middle.x, middle.y - reach, middle.x + 1, middle.y + reach)
    cut = db.Region(polygon) & db.Region(probe)
    for piece in cut.each():
        box = piece.bbox()
        if box.enlarged(1, 1).contains(middle):
            return box.width() if edge.dx() == 0 else box.height()
    return 0


def describe(polygon, width, nets, dbu):
    box = polygon.bbox()
    names = sorted(name for name, region in nets.items() if not region.interacting(db.Region(polygon)).is_empty())
    label = "/".join(names) + " " if names else ""
    return (f"{label}line ({box.left * dbu:.2f}, {box.bottom * dbu:.2f})-({box.right * dbu:.2f}, {box.top * dbu:.2f}) "
            f"{width * dbu:.2f} um wide")


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 space beside lines wider than 5 um over runs above 50 um")
    parser.add_argument("layout", metavar="GDS_OR_DEF")
    parser.add_argument("--tech", help="KLayout technology (.lyt) with the DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF, for a DEF")
    parser.add_argument("--require-shapes", action="store_true", help="fail if the layout has no TopMetal2")
    args = parser.parse_args()

    if not os.path.isfile(args.layout):
        sys.exit(f"tm2 spacing: FAIL, {args.layout} is missing")
    if args.layout.lower().endswith(".def") and (not args.tech or not args.lef):
        sys.exit("tm2 spacing: FAIL, a DEF needs --tech and --lef")

    layout, top = read_layout(args.layout, args.tech, args.lef)
    dbu = layout.dbu
    layer = layout.find_layer(*TOP_METAL2)
    lines = db.Region() if layer is None else db.Region(top.begin_shapes_rec(layer)).merged()
    nets = {} if layer is None else net_regions(top, layer)
    polygons = list(lines.each())
    if not polygons and args.require_shapes:
        print(f"tm2 spacing: FAIL, {args.layout} has no TopMetal2 shapes on {TOP_METAL2[0]}/{TOP_METAL2[1]}")
        return 1

    half = int(round(WIDE_UM / 2 / dbu))
    reach = int(round(REACH_UM / dbu))
    space = int(round(SPACE_UM / dbu))
    run = int(round(RUN_UM / dbu)) + 1

    # Every pair of lines, and every notch of one line, that face each other over a run above RUN_UM
    pairs = {}
    wide_count = 0
    for index, polygon in enumerate(polygons):
        own = db.Region(polygon)
        wide = own.sized(-half).sized(half)
        if wide.is_empty():
            continue
        wide_count += 1
        near = polygon.bbox().enlarged(reach, reach)
        found = [(edges, index) for edges in
                 own.notch_check(reach, False, db.Metrics.Projection, None, run, None).each()]
        for number, other in enumerate(polygons):
            if number != index and other.bbox().overlaps(near):
                found += [(edges, number) for edges in wide.separation_check(
                    db.Region(other), reach, False, db.Metrics.Projection, None, run, None).each()]
        for edges, number in found:
            first_width = local_width(polygon, edges.first, reach)
            second_width = local_width(polygons[number], edges.second, reach)
            if max(first_width, second_width) <= 2 * half:
                continue
            key = (min(index, number), max(index, number))
            distance = edges.distance()
            length = min(edges.first.length(), edges.second.length())
            if key not in pairs or distance < pairs[key][0]:
                pairs[key] = (distance, length, polygon, first_width, polygons[number], second_width)

    print(f"tm2 spacing: {args.layout}, {len(polygons)} TopMetal2 lines, {wide_count} wider than {WIDE_UM:.1f} um")
    print(f"tm2 spacing: {len(pairs)} {'pair faces' if len(pairs) == 1 else 'pairs face'} each other within {REACH_UM:.0f} um "
          f"over more than {RUN_UM:.0f} um")
    violations = 0
    for distance, length, first, first_width, second, second_width in sorted(pairs.values(), key=lambda item: item[0]):
        if distance >= space:
            continue
        violations += 1
        if first is second:
            pair = f"{describe(first, max(first_width, second_width), nets, dbu)} faces itself across a notch"
        else:
            pair = f"{describe(first, first_width, nets, dbu)} and {describe(second, second_width, nets, dbu)} are"
        print(f"tm2 spacing: {pair} {distance * dbu:.2f} um apart over {length * dbu:.2f} um, "
              f"at least {SPACE_UM:.1f} um needed")
    if pairs:
        closest = min(pairs.values(), key=lambda item: item[0])
        print(f"tm2 spacing: closest, {describe(closest[2], closest[3], nets, dbu)} and "
              f"{describe(closest[4], closest[5], nets, dbu)}, {closest[0] * dbu:.2f} um apart over {closest[1] * dbu:.2f} um")
    if violations:
        print(f"tm2 spacing: FAIL, {violations} pair{'' if violations == 1 else 's'} closer than {SPACE_UM:.1f} um")
        return 1
    print(f"tm2 spacing: PASS, no pair closer than {SPACE_UM:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
