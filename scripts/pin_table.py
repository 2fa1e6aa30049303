#!/usr/bin/env python3
"""Pin table of a final DEF for the integration notes: each bus with its direction, width, side,
layer and span along its edge, and each supply with its layer and shape count."""

import argparse
import re
import sys
from collections import OrderedDict


def read_pins(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        sys.exit(f"pin table: {path} has no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]
    entries = re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]
    if len(entries) != int(section.group(1)):
        sys.exit(f"pin table: {path} declares {section.group(1)} pins and holds {len(entries)}")
    return die_box, scale, entries


def side_of(x, y, die_box):
    left, bottom, right, top = die_box
    distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", metavar="DEF")
    args = parser.parse_args()

    die_box, scale, entries = read_pins(args.def_path)
    buses = OrderedDict()
    supplies = OrderedDict()
    for entry in entries:
        name = entry.split()[0]
        layers = re.findall(r"\+ LAYER (\S+)", entry)
        if not layers:
            sys.exit(f"pin table: pin {name} has no shape")
        if "+ SPECIAL" in entry:
            supply = supplies.setdefault(name, {"layers": set(), "shapes": 0})
            supply["layers"].update(layers)
            supply["shapes"] += len(layers)
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not (direction and placed):
            sys.exit(f"pin table: pin {name} has no direction or placement")
        x, y = (int(value) / scale for value in placed.groups())
        side = side_of(x, y, die_box)
        bus = re.sub(r"\\?\[\d+\\?\]$", "", name)
        key = (bus, side)
        record = buses.setdefault(key, {"direction": direction.group(1).lower(), "width": 0,
                                        "layers": set(), "span": []})
        record["width"] += 1
        record["layers"].update(layers)
        record["span"].append(y if side in ("west", "east") else x)

    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - port\n     - direction\n     - width\n     - side\n     - layer\n     - span along the edge (um)")
    for (bus, side), record in buses.items():
        span = f"{min(record['span']):.1f} to {max(record['span']):.1f}"
        print(f"   * - ``{bus}``\n     - {record['direction']}\n     - {record['width']}\n     - {side}\n"
              f"     - {', '.join(sorted(record['layers']))}\n     - {span}")
    for name, supply in supplies.items():
        print(f"   * - ``{name}``\n     - supply\n     - {supply['shapes']} shapes\n     - all\n"
              f"     - {', '.join(sorted(supply['layers']))}\n     - straps")


if __name__ == "__main__":
    main()
