#!/usr/bin/env python3
# Lane pins by edge, and the lane outline that holds its SRAMs and routed cells at each height

import argparse
import math
import re
import sys
import tomllib


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def lef_size(path, name):
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^(?:MACRO|SITE)\s+{name}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M)
    if not match:
        sys.exit(f"lane outline: no size of {name} in {path}")
    return float(match.group(1)), float(match.group(2))


def layer_pitch(path, layer):
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^LAYER\s+{layer}\s*$.*?PITCH\s+([\d.]+)", text, re.S | re.M)
    if not match:
        sys.exit(f"lane outline: no pitch of {layer} in {path}")
    return float(match.group(1))


def signal_pins(path, width, height):
    """Signal pin shapes of an abstract by edge: (name, layer, position along the edge)."""
    with open(path) as handle:
        text = handle.read()
    edges = {"west": [], "east": [], "south": [], "north": []}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.S | re.M):
        name, body = match.groups()
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        layer = None
        for token in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body):
            if token.group(1):
                layer = token.group(1)
                continue
            x0, y0, x1, y1 = (float(value) for value in token.groups()[1:])
            if x0 <= 0.001:
                edges["west"].append((name, layer, (y0 + y1) / 2))
            elif x1 >= width - 0.001:
                edges["east"].append((name, layer, (y0 + y1) / 2))
            elif y0 <= 0.001:
                edges["south"].append((name, layer, (x0 + x1) / 2))
            elif y1 >= height - 0.001:
                edges["north"].append((name, layer, (x0 + x1) / 2))
            else:
                sys.exit(f"lane outline: pin {name} lies on no edge")
    return edges


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the lane's abstract")
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--cell-lef", required=True, help="for the site")
    parser.add_argument("--tech-lef", required=True, help="for the pin layer's pitch")
    parser.add_argument("--settings", required=True, help="the lane's flow settings")
    parser.add_argument("--limits", required=True, help="the lane's limits, for its outline goal")
    parser.add_argument("--report", required=True, help="strip usage report with the lane's cell area")
    parser.add_argument("--heights", nargs=3, type=float, default=[560.0, 1400.0, 40.0], metavar=("LOW", "HIGH", "STEP"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    margin_x = float(settings["core_margin_x"])
    margin_y = float(settings["core_margin_y"])
    halo = float(settings["macro_halo"])
    utilization = float(settings["utilization_target"])
    pin_layer = settings["pin_layer"]
    pin_spacing = float(settings["pin_spacing"])
    tightest = layer_pitch(args.tech_lef, pin_layer)
    sram_width, sram_height = lef_size(args.sram_lef, settings["sram"])
    site_width, row_height = lef_size(args.cell_lef, "CoreSite")
    lane_width, lane_height = lef_size(args.lef, settings["design"])

    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    goals = [goal["max"] for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if not goals:
        sys.exit(f"lane outline: no die_area_um2 goal in {args.limits}")
    goal = goals[0]

    with open(args.report) as handle:
        match = re.search(r"lane cell area: ([\d.]+) um2", handle.read())
    if not match:
        sys.exit(f"lane outline: no lane cell area in {args.report}")
    cell_area = float(match.group(1))

    lines = []
    lines.append(f"lane abstract {lane_width:.2f} x {lane_height:.2f} um, signal pins by edge")
    lines.append(f"  {'edge':<6} {'pins':>5} {'layer':<7} {'lowest':>8} {'highest':>8} {'span':>8} {'pitch':>6} {'gaps':>5}")
    edges = signal_pins(args.lef, lane_width, lane_height)
    counts = {}
    for edge, pins in edges.items():
        counts[edge] = len(pins)
        if not pins:
            lines.append(f"  {edge:<6} {0:>5}")
            continue
        positions = sorted(position for _, _, position in pins)
        steps = [round(high - low, 3) for low, high in zip(positions, positions[1:])]
        pitch = min(steps) if steps else 0.0
        gaps = sum(1 for step in steps if step > pitch + 0.001)
        layers = ",".join(sorted({layer for _, layer, _ in pins}))
        lines.append(f"  {edge:<6} {len(pins):>5} {layers:<7} {positions[0]:8.2f} {positions[-1]:8.2f} "
                     f"{positions[-1] - positions[0]:8.2f} {pitch:6.2f} {gaps:>5}")
    between = lane_height - 2 * (margin_y + sram_height + halo)
    lines.append(f"  between the SRAM halos on the west edge: {margin_y + sram_height + halo:.2f} to "
                 f"{lane_height - margin_y - sram_height - halo:.2f} um ({between:.2f} um)")

    # Core area: the cells at the partition's utilization over the core less the SRAMs, plus the SRAMs
    sram_area = 2 * sram_width * sram_height
    core_area = cell_area / utilization + sram_area
    lines.append("")
    lines.append(f"lane outline: {cell_area:.0f} um2 of routed cells at {100 * utilization:.0f}% and two "
                 f"{sram_width} x {sram_height} um SRAMs need {core_area:.0f} um2 of core; margins {margin_x} um (x) "
                 f"and {margin_y} um (y), SRAM halo {halo} um, goal {goal:.0f} um2")
    lines.append(f"  pin columns: the {counts['west']} west pins between the SRAM halos at {pin_spacing} um and at {tightest} um "
                 f"(one {pin_layer} track), the {counts['east']} east pins along the core at {pin_spacing} um; a negative "
                 f"figure is the shortfall in um")
    lines.append(f"  {'height':>8} {'width':>8} {'die_um2':>10} {'aspect':>6} {'goal':>5} "
                 f"{'west@' + str(pin_spacing):>9} {'west@' + str(tightest):>10} {'east@' + str(pin_spacing):>9}")
    low, high, step = args.heights
    target = low
    while target <= high + 0.001:
        rows = round((target - 2 * margin_y) / row_height)
        core_height = rows * row_height
        core_width = math.ceil(core_area / core_height / site_width - 1e-9) * site_width
        core_width = max(core_width, math.ceil((sram_width + halo) / site_width) * site_width)
        die_width = core_width + 2 * margin_x
        die_height = core_height + 2 * margin_y
        die_area = die_width * die_height
        span = core_height - 2 * (sram_height + halo)
        fits = []
        for count, spacing, room in ((counts["west"], pin_spacing, span), (counts["west"], tightest, span),
                                     (counts["east"], pin_spacing, core_height)):
            need = (count - 1) * spacing
            fits.append("fits" if need <= room else f"-{need - room:.0f}")
        lines.append(f"  {die_height:8.2f} {die_width:8.2f} {die_area:10.0f} {die_width / die_height:6.2f} "
                     f"{'over' if die_area > goal else 'ok':>5} {fits[0]:>9} {fits[1]:>10} {fits[2]:>9}")
        target += step

    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
