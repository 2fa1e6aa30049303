#!/usr/bin/env python3
# Draws metal and front-end fill into the top cell of a merged GDS, with the kit's fill rules

import argparse
import json
import math
import os
import re
import sys
import time

import klayout.db as db

# GDS layers of the kit: drawing, pin, fill, no-fill and slit datatypes
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
ACTIV, GATPOLY, TRANS, NO_METAL_FILL = 1, 5, 26, (160, 0)
FRONT_END = [(1, 0), (5, 0), (6, 0), (7, 21), (14, 0), (28, 0), (31, 0), (46, 21)]
DRAWING, PIN, FILL, NO_FILL, SLIT = 0, 2, 22, 23, 24

# Routing direction of each metal, which its fill rectangles follow
VERTICAL = {"Metal1": False, "Metal2": True, "Metal3": False, "Metal4": True, "Metal5": False,
            "TopMetal1": True, "TopMetal2": False}


def kit_rules(paths):
    """The drc_rules of the kit's JSON files, later files over earlier ones, as the kit's decks merge them."""
    rules = {}
    for path in paths:
        with open(path) as handle:
            rules.update(json.load(handle)["drc_rules"])
    return rules


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size[1]), float(size[2]))
    return sizes


def def_outlines(path, sizes):
    """The die and every placed component of a DEF, as (name, master, box) in database units of 1 nm."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    if units != 1000:
        sys.exit(f"fill: {path} has {units} units a micron, the GDS 1000")
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    placed = re.findall(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", section, re.M)
    outlines = []
    for name, master, x, y, orient in placed:
        if master not in sizes:
            sys.exit(f"fill: no LEF gives the size of {master}")
        width, height = (round(value * 1000) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        outlines.append((name, master, db.Box(int(x), int(y), int(x) + width, int(y) + height)))
    return db.Box(*map(int, die.groups())), outlines


def quiet_wires(path, outlines, ports, kept_names=()):
    """Routed segments of the clock nets and of the buffer trees that the named ports drive, by layer, as centre
    lines in database units. Fill keeps further from these, since their delay is set by their wires. The segments
    of the kept nets come back apart, by layer too."""
    text = open(path).read()
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    masters = {name.replace("\\", ""): master for name, master, _ in outlines}
    nets, driven, clocks = {}, {}, set()
    for block in section.split("\n    - ")[1:]:
        name = block.split(None, 1)[0]
        head = block.split("+ ROUTED", 1)[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        segments = []
        for layer, rest in re.findall(r"(?:ROUTED|NEW) (\w+) (?:\d+ )?((?:\( [^)]*\) ?)+)", block):
            points, last = [], None
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", rest):
                last = (int(x) if x != "*" else last[0], int(y) if y != "*" else last[1])
                points.append(last)
            segments += [(layer, start, end) for start, end in zip(points, points[1:])]
        nets[name] = (pins, segments)
        for pin in pins:
            driven[pin] = name
        if "+ USE CLOCK" in head:
            clocks.add(name)
    quiet, frontier = set(clocks), [driven[("PIN", port)] for port in ports if ("PIN", port) in driven]
    missing = [port for port in ports if ("PIN", port) not in driven]
    if missing:
        sys.exit(f"fill: no net of the port {', '.join(missing)} in {path}")
    while frontier:
        net = frontier.pop()
        if net in quiet:
            continue
        quiet.add(net)
        for inst, pin in nets[net][0]:
            master = masters.get(inst, "")
            output = "X" if re.fullmatch(r"sg13g2_buf_\d+", master) else "Y" if re.fullmatch(r"sg13g2_inv_\d+", master) else None
            if output and pin == "A" and (inst, output) in driven:
                frontier.append(driven[(inst, output)])
    lines = net_lines(nets, quiet)

    # Kept nets by their names in the timer, which drops the DEF's escapes
    plain = {name.replace("\\", ""): name for name in nets}
    missing = sorted(name for name in kept_names if name not in plain)
    if missing:
        sys.exit(f"fill: {len(missing)} kept nets are not in {path}, the first {missing[0]}")
    kept = net_lines(nets, {plain[name] for name in kept_names})
    return len(clocks), len(quiet) - len(clocks), lines, kept


def net_lines(nets, names):
    """The nets' segments by layer, each widened to the layer's widest wire."""
    lines = {}
    for net in names:
        for layer, (x1, y1), (x2, y2) in nets[net][1]:
            box = db.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            lines.setdefault(layer, db.Region()).insert(box.enlarged(half_width(layer), half_width(layer)))
    return lines


def shapes_of(layout, top, layers, skipped):
    """Every shape on the layers in top and below it, but for the skipped cells' insides."""
    region = db.Region()
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_cells(skipped)
        region.insert(shapes)
    return region


def fill_cell(layout, name, boxes):
    cell = layout.create_cell(name)
    for (number, datatype), box in boxes:
        cell.shapes(layout.layer(number, datatype)).insert(box)
    return cell


def fill(top, region, cell, box, space):
    """Places the cell on a grid of box plus space wherever box fits into region, and returns what is left over,
    kept space away from the placed boxes."""
    left = db.Region()
    top.fill_region(region, cell.cell_index(), box, db.Vector(box.width() + space, 0), db.Vector(0, box.height() + space),
                    None, left, db.Vector(space, space), None)
    return left


def flatten(layout, top, cells):
    """Moves the fill cells' shapes into the top cell and deletes the cells, so that the GDS holds no structure
    that is not the design's or the kit's."""
    indexes = [cell.cell_index() for cell in cells]
    for layer in {layer for cell in cells for layer in layout.layer_indexes() if not cell.bbox(layer).empty()}:
        shapes = top.begin_shapes_rec(layer)
        shapes.unselect_all_cells()
        shapes.select_cells(indexes)
        boxes = db.Region()
        boxes.merged_semantics = False
        boxes.insert(shapes)
        top.shapes(layer).insert(boxes)
    layout.delete_cells(indexes)


def drop_crowded(top, layer, space):
    """Deletes every fill box that stands closer than space to another one, and returns how many went."""
    markers = db.Region(top.shapes(layer)).space_check(space).polygons(1)
    boxes = db.Region(top.shapes(layer))
    boxes.merged_semantics = False
    crowded = {(box.left, box.bottom, box.right, box.top) for box in (polygon.bbox() for polygon in boxes.interacting(markers).each())}
    doomed = [shape for shape in top.shapes(layer).each()
              if (shape.bbox().left, shape.bbox().bottom, shape.bbox().right, shape.bbox().top) in crowded]
    for shape in doomed:
        top.shapes(layer).erase(shape)
    return len(doomed)


def density_windows(die, size, step):
    """The kit's density windows over the die: a grid from the lower left corner, and a row and a column flush
    with the upper and right edges where the grid falls short of them, each clipped to the die."""
    def starts(low, high):
        count = max(1 + (high - low - size) // step, 1)
        points = [low + index * step for index in range(count)]
        if high - low > size + (count - 1) * step:
            points.append(high - size)
        return points
    return [db.Box(x, y, x + size, y + size) & die for x in starts(die.left, die.right) for y in starts(die.bottom, die.top)]


def short_windows(top, drawing, fill_layer, windows, zone, minimum):
    """The windows that the zone touches in which the layer, as drawn and filled so far, covers less than minimum."""
    short = db.Region()
    for window in windows:
        area = db.Region(window)
        if (zone & area).is_empty():
            continue
        # The top cell's own shapes and the fill give a lower bound, which settles most windows without
        # flattening the cells below
        covered = db.Region(top.begin_shapes_rec_touching(fill_layer, window))
        own = top.begin_shapes_rec_touching(drawing, window)
        own.max_depth = 0
        covered.insert(own)
        if (covered & area).area() >= minimum * window.area():
            continue
        covered.insert(top.begin_shapes_rec_touching(drawing, window))
        if (covered & area).area() < minimum * window.area():
            short.insert(window)
    return short


def unplace(layout, top, cells):
    indexes = {cell.cell_index() for cell in cells}
    for instance in [instance for instance in top.each_inst() if instance.cell_index in indexes]:
        instance.delete()
    layout.delete_cells(list(indexes))


def half_width(metal):
    """Half the widest wire that the level draws on a layer, in database units."""
    return 820 if metal.startswith("TopMetal") else 100


def placements(cell):
    return sum(parent.inst().size() for parent in cell.each_parent_inst())


def main():
    parser = argparse.ArgumentParser(description="Metal and front-end fill of a level's merged GDS")
    parser.add_argument("gds", help="merged GDS without fill")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the sizes of the DEF's masters")
    parser.add_argument("--rules", action="append", default=[], help="the kit's DRC rule values (JSON), default first")
    parser.add_argument("--block", default="", help="masters whose outlines no fill may enter (regular expression)")
    parser.add_argument("--block-drawn", default="",
                        help="masters whose outlines no fill may enter on the layers that their own layout draws")
    parser.add_argument("--quiet-port", action="append", default=[],
                        help="an input whose buffer tree, like every clock net, keeps fill at --quiet-space")
    parser.add_argument("--quiet-space", type=float, default=1.0, help="space from fill to those nets' wires (um)")
    parser.add_argument("--keep-nets", help="file of nets, one a line, whose wires keep --keep-space from fill on their "
                        "own metal and on the metals above and below it")
    parser.add_argument("--keep-space", type=float, default=2.0, help="space from fill to the kept nets' wires (um)")
    parser.add_argument("--layers", default=",".join(["Activ"] + list(METALS)), help="layers to fill, comma-separated")
    parser.add_argument("--wire-space", action="append", default=[], metavar="LAYER:SPACE",
                        help="space from fill to every shape of the level's own on LAYER (um), where above the kit's")
    parser.add_argument("--parent-straps", action="append", default=[], metavar="LAYER:CENTER:PITCH:WIDTH",
                        help="east-west straps that the parent draws over this level on LAYER, WIDTH wide, centred "
                        "at CENTER and every PITCH across the die (um); fill keeps the kit's fill space from them as "
                        "from the level's own metal")
    parser.add_argument("--out", required=True, help="GDS to write")
    args = parser.parse_args()

    for path in [args.gds, args.def_file] + args.lef + args.rules:
        if not os.path.isfile(path):
            sys.exit(f"fill: {path} is missing")
    rules = kit_rules(args.rules)
    wanted = args.layers.split(",")
    unknown = set(wanted) - set(METALS) - {"Activ"}
    if unknown:
        sys.exit(f"fill: no such fill layer {', '.join(sorted(unknown))}")

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"fill: {args.gds} has {len(tops)} top cells")
    top = tops[0]
    if layout.dbu != 0.001:
        sys.exit(f"fill: {args.gds} has a database unit of {layout.dbu} um")

    def um(value):
        return round(value * 1000)

    die, outlines = def_outlines(args.def_file, lef_sizes(args.lef))
    if die != top.bbox():
        sys.exit(f"fill: the DEF's die {die} is not the GDS's extent {top.bbox()}")
    # Each metal's keep-out: the blocks' outlines, and those of the drawn blocks that hold that metal
    blocks = re.compile(args.block) if args.block else None
    drawn_blocks = re.compile(args.block_drawn) if args.block_drawn else None
    block_masters = {master for _, master, _ in outlines if blocks and blocks.fullmatch(master)}
    drawn_masters = {master for _, master, _ in outlines if drawn_blocks and drawn_blocks.fullmatch(master)}
    kept_out = {}
    for metal, number in METALS.items():
        masters = block_masters | {master for master in drawn_masters if layout.has_cell(master) and any(
            layout.find_layer(number, datatype) is not None
            and not layout.cell(master).bbox(layout.find_layer(number, datatype)).empty() for datatype in (DRAWING, PIN))}
        kept_out[metal] = db.Region([outline for _, master, outline in outlines if master in masters])
    cell_boxes = db.Region([outline for _, _, outline in outlines])
    skipped = [layout.cell(master).cell_index() for master in block_masters | drawn_masters if layout.has_cell(master)]
    print(f"fill: {top.name}, {len(outlines)} components, of which "
          + ", ".join(f"{kept_out[metal].count()} keep {metal}" for metal in METALS) + " free of fill")
    kept_names = set()
    if args.keep_nets:
        if not os.path.isfile(args.keep_nets):
            sys.exit(f"fill: {args.keep_nets} is missing")
        kept_names = {line.strip() for line in open(args.keep_nets) if line.strip() and not line.startswith("#")}
    clock_nets, tree_nets, quiet, kept = quiet_wires(args.def_file, outlines, args.quiet_port, kept_names)
    print(f"fill: {clock_nets} clock nets and {tree_nets} nets of {', '.join(args.quiet_port) or 'no port'} kept "
          f"{args.quiet_space} um from fill")
    if args.keep_nets:
        print(f"fill: {len(kept_names)} nets of {args.keep_nets} kept {args.keep_space} um from fill on their metals "
              f"and the metals next to them")

    wire_spaces = {}
    for entry in args.wire_space:
        layer, _, space = entry.partition(":")
        try:
            wire_spaces[layer] = float(space)
        except ValueError:
            sys.exit(f"fill: --wire-space {entry} is not LAYER:SPACE")
        if layer not in METALS:
            sys.exit(f"fill: --wire-space {entry} names no metal")

    # The parent's straps over this level, which its fill must keep clear of as of the level's own metal
    straps = {}
    for entry in args.parent_straps:
        try:
            layer, center, pitch, width = entry.split(":")
            center, pitch, width = float(center), float(pitch), float(width)
        except ValueError:
            sys.exit(f"fill: --parent-straps {entry} is not LAYER:CENTER:PITCH:WIDTH")
        if layer not in METALS or pitch <= width:
            sys.exit(f"fill: --parent-straps {entry} names no metal or leaves no room")
        region = straps.setdefault(layer, db.Region())
        y = center - pitch * math.floor((center - die.bottom / 1000) / pitch)
        while y - width / 2 < die.top / 1000:
            region.insert(db.Box(die.left, um(y - width / 2), die.right, um(y + width / 2)))
            y += pitch
        print(f"fill: {layer} kept clear of {region.count()} straps of the parent, {width} um wide, every {pitch} um "
              f"from {center} um")

    report, cells, spacings = [], [], []

    # Front end: Activ squares, each crossed by a GatPoly bar, only outside every cell's outline. Keeping
    # clear of the outlines by the widest of the kit's front-end distances keeps them clear of the cells'
    # wells, implants and transistors too.
    if "Activ" in wanted:
        started = time.time()
        reach = um(max(rules["AFil_c"], rules["AFil_d"], rules["AFil_i"], rules["GFil_d"], rules["GFil_e"]))
        free = db.Region(die).sized(-reach)
        free -= cell_boxes.sized(reach)
        for number, datatype in FRONT_END + [(ACTIV, NO_FILL), (GATPOLY, NO_FILL), (TRANS, 0)]:
            free -= db.Region(top.shapes(layout.layer(number, datatype))).sized(reach)
        side = um(rules["AFil_size_x"])
        bar, end_cap = um(rules["GFil_size_y"]), 180
        square = db.Box(0, 0, side, side)
        gate = db.Box((side - bar) // 2, -end_cap, (side + bar) // 2, side + end_cap)
        cell = fill_cell(layout, f"{top.name}_fill_Activ", [((ACTIV, FILL), square), ((GATPOLY, FILL), gate)])
        cells.append(cell)
        fill(top, free, cell, square + gate, um(rules["AFil_space"]) - 2 * end_cap)
        placed = placements(cell)
        report.append(("Activ", placed, placed * square.area() * 1e-6, time.time() - started))
        report.append(("GatPoly", placed, placed * gate.area() * 1e-6, 0.0))

    # Metals: rectangles of the kit's fill size along the routing direction, then 2 um and 1 um squares in
    # what is left, each kept MFil.c from the level's own metal and from the blocks' outlines. The kit's own
    # spacing of 1.2 um between rectangles left Metal2 of the lane at 33% against the 35% minimum.
    for metal, number in METALS.items():
        if metal not in wanted:
            continue
        started = time.time()
        top_metal = metal.startswith("TopMetal")
        prefix = metal.replace("TopMetal", "TM") + "Fil_" if top_metal else "MFil_"
        kit_clear = um(rules[prefix + "c"])
        clear = max(kit_clear, um(wire_spaces[metal])) if metal in wire_spaces else kit_clear

        def free_of(clear):
            free = db.Region(die).sized(-clear)
            free -= kept_out[metal].sized(clear)
            free -= shapes_of(layout, top, [(number, DRAWING), (number, PIN)], skipped).sized(clear)
            free -= shapes_of(layout, top, [(number, NO_FILL), (number, SLIT), NO_METAL_FILL], skipped)
            if metal in straps:
                free -= straps[metal].sized(clear)
            # The wires grow by a further half width, which covers the clock tree's wider rule
            if metal in quiet:
                free -= quiet[metal].sized(um(args.quiet_space) + half_width(metal))
            return free

        free = free_of(clear)
        # Fill beside, above or below a kept wire would load it
        order = list(METALS)
        zone = db.Region()
        for neighbour in order[max(order.index(metal) - 1, 0):order.index(metal) + 2]:
            if neighbour in kept:
                zone += kept[neighbour].sized(um(args.keep_space) + half_width(neighbour))
        transistors = shapes_of(layout, top, [(TRANS, 0)], skipped).sized(um(rules[prefix + "d"]))
        free -= transistors
        unkept = free
        if not zone.is_empty():
            free = unkept - zone
        width, height = um(rules[prefix + "size_x"]), um(rules[prefix + "size_y"])
        if (width > height) == VERTICAL[metal]:
            width, height = height, width
        if top_metal:
            space = um(rules[prefix + "b"])
            passes = [(db.Box(0, 0, width, height), space), (db.Box(0, 0, min(width, height), min(width, height)), space)]
        else:
            space = um(rules["MFil_b"])
            passes = [(db.Box(0, 0, width, height), space), (db.Box(0, 0, 2000, 2000), space), (db.Box(0, 0, 1000, 1000), space)]
        spacings.append(((number, FILL), space))

        def place(free):
            made, placed, area = [], 0, 0
            for step, (box, space) in enumerate(passes):
                cell = fill_cell(layout, f"{top.name}_fill_{metal}_{step}", [((number, FILL), box)])
                made.append(cell)
                free = fill(top, free, cell, box, space)
                count = placements(cell)
                placed, area = placed + count, area + count * box.area() * 1e-6
            return made, placed, area

        made, placed, area = place(free)

        # A kept zone goes back to fill in every density window that it would leave within half a percent of
        # MFil.h, since boxes dropped as crowded later take a little more. Metal1 is left to the density deck:
        # flattening the cells' Metal1 in every window took ten minutes at the top.
        if not zone.is_empty() and metal in ("Metal2", "Metal3", "Metal4", "Metal5"):
            windows = density_windows(die, um(rules["MFil_h_w"]), um(rules["MFil_h_w"]) // 2)
            short = short_windows(top, layout.layer(number, DRAWING), layout.layer(number, FILL), windows, zone,
                                  rules["MFil_h"] + 0.005)
            if not short.is_empty():
                unplace(layout, top, made)
                made, placed, area = place(unkept - (zone - short))
                print(f"fill: {metal} fills the kept zones of {short.count()} density windows "
                      f"({', '.join(f'{box.left // 1000},{box.bottom // 1000}' for box in (polygon.bbox() for polygon in short.each()))})")
                # A window still short there also gets fill up to the kit's own distance from the wires, in
                # place of the wider space that the level asks for. At 8.0 ns a window of the top over the
                # scheduler held 23.3% of Metal4 with its kept zones filled, against 25%.
                if clear > kit_clear:
                    still = short_windows(top, layout.layer(number, DRAWING), layout.layer(number, FILL), windows,
                                          short, rules["MFil_h"] + 0.005)
                    if not still.is_empty():
                        unplace(layout, top, made)
                        closer = (free_of(kit_clear) - transistors) & still
                        made, placed, area = place((unkept - (zone - short)) | closer)
                        print(f"fill: {metal} fills up to {rules[prefix + 'c']} um from the wires in {still.count()} "
                              f"density windows ({', '.join(f'{box.left // 1000},{box.bottom // 1000}' for box in (polygon.bbox() for polygon in still.each()))})")
        cells += made
        report.append((metal, placed, area, time.time() - started))

    flatten(layout, top, cells)

    # Each free polygon gets its own grid, so boxes of two neighbouring polygons can stand closer than the
    # fill spacing (MnFil.b). Boxes that a space check flags are dropped.
    for layer, space in spacings:
        dropped = drop_crowded(top, layout.layer(*layer), space)
        print(f"fill: {dropped} boxes on {layer[0]}/{layer[1]} dropped as closer than {space} nm to another")

    # Without time stamps a rebuild of the same layout gives the same file and checksum
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)

    die_um2 = die.area() * 1e-6
    print(f"fill: {'layer':10} {'shapes':>9} {'area um2':>12} {'of die':>7} {'seconds':>8}")
    for layer, placed, area, seconds in report:
        print(f"fill: {layer:10} {placed:9d} {area:12.0f} {100 * area / die_um2:6.2f}% {seconds:8.1f}")
    print(f"fill: {args.out}")


if __name__ == "__main__":
    main()
