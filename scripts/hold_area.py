#!/usr/bin/env python3
# Area of the hold repair's buffers against the cell area of a placed level (DEF)

import argparse
import glob
import os
import re
import sys

# The repair names each cell that it inserts for hold hold<N>
HOLD_PATTERN = r"hold\d+"

# Fill, decap and antenna cells are not counted as cell area, nor are macros and partitions
COUNTED_CLASSES = {"CORE", "CORE TIEHIGH", "CORE TIELOW"}


def read_lef(path, masters):
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": None, "area": None}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:])
            elif name and words[0] == "SIZE" and len(words) >= 4:
                masters[name]["area"] = float(words[1]) * float(words[3])
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None


def read_components(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.MULTILINE)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not units or not design or not section:
        sys.exit(f"hold area: {path} has no DESIGN, UNITS or COMPONENTS section")
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            sys.exit(f"hold area: cannot read the component '{statement.strip()[:80]}'")
        components.append((words[1], words[2]))
    if len(components) != int(section.group(1)):
        sys.exit(f"hold area: {path} declares {section.group(1)} components and lists {len(components)}")
    return design.group(1), components


def leaf(name):
    return re.split(r"(?<!\\)/", name)[-1]


def main():
    parser = argparse.ArgumentParser(description="Hold buffer area of a placed level")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a partition or other macro")
    parser.add_argument("--pattern", default=HOLD_PATTERN, help="instance name of a hold buffer, last level")
    parser.add_argument("--limit", type=float, default=10.0, help="percent of the cell area")
    args = parser.parse_args()

    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "*.lef")))
    masters = {}
    for path in lefs + args.lef:
        if not os.path.isfile(path):
            sys.exit(f"hold area: {path} is missing")
        read_lef(path, masters)
    if not os.path.isfile(args.def_file):
        sys.exit(f"hold area: {args.def_file} is missing")

    design, components = read_components(args.def_file)
    hold = re.compile(args.pattern + "$")
    cell_area = 0.0
    hold_area = 0.0
    hold_cells = 0
    hold_masters = {}
    for name, master in components:
        if master not in masters or masters[master]["area"] is None:
            sys.exit(f"hold area: no LEF size for {master} of {name}")
        if masters[master]["class"] not in COUNTED_CLASSES:
            continue
        area = masters[master]["area"]
        cell_area += area
        if hold.match(leaf(name)):
            hold_area += area
            hold_cells += 1
            hold_masters[master] = hold_masters.get(master, 0) + 1
    if cell_area == 0.0:
        sys.exit(f"hold area: {args.def_file} has no standard cells")

    share = 100.0 * hold_area / cell_area
    used = ", ".join(f"{count} {master}" for master, count in sorted(hold_masters.items()))
    if used:
        print(f"hold buffers: {used}")
    verdict = "PASS" if share < args.limit else "FAIL"
    print(f"hold area {design}: {verdict}, {share:.2f}% of cell area ({hold_cells} cells, {hold_area:.1f} of "
          f"{cell_area:.1f} um2), limit under {args.limit:g}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
