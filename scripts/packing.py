#!/usr/bin/env python3
# Packing study of the top: outline, channels and free area of each arrangement of lanes, banks and keep-out

import argparse
import os
import re
import sys

ASPECT = 1.3
KEEPOUT_FRACTION = 0.2
TARGET_UTILIZATION = 0.52
LANE_UTILIZATION = 0.53

# Kit macros (um)
BANK = (784.48, 336.46)
LANE_SRAM = (702.83, 136.97)

# Margins and channels (um)
OFFSET = 20.0
HALO = 20.0
LANE_CHANNEL = 30.0
WEST_STRIP = 120.0
CROSSBAR_STRIP = 150.0
PIN_CHANNEL = 150.0
DRAIN_STRIP = 150.0

SCAN_FLOP = "sg13g2_sdfrbpq_1"
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+\S+\s*\(", re.MULTILINE)


def cell_areas(liberty):
    with open(liberty) as handle:
        text = handle.read()
    return {name: float(area) for name, area in
            re.findall(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)', text)}


def netlist_area(paths, areas, growth):
    """Standard-cell area of netlists once every flop is a scan flop and the tree and repair are in."""
    area = 0.0
    flops = 0
    for path in paths:
        with open(path) as handle:
            for cell in INSTANCE.findall(handle.read()):
                if cell not in areas:
                    sys.exit(f"packing: {path}: no Liberty area for {cell}")
                if cell.startswith(("sg13g2_dfrbp", "sg13g2_sdfrbp")):
                    flops += 1
                    area += areas[SCAN_FLOP]
                else:
                    area += areas[cell]
    return area * (1.0 + growth), flops


def lane_height(width, lane_cells):
    """Lane outline height for a given width: its core holds the cells at the lane's utilization and its two SRAMs."""
    core_area = lane_cells / LANE_UTILIZATION + 2 * LANE_SRAM[0] * LANE_SRAM[1]
    return 2 * OFFSET + core_area / (width - 2 * OFFSET)


def bank_column_height(rows_per_pair, pairs):
    """Banks facing pin channels in pairs of rows, back to back between pairs, from the core's bottom edge."""
    return pairs * (rows_per_pair * BANK[1] + PIN_CHANNEL) + (pairs - 1) * 2 * HALO


# Each packing gives the outline that its parts need for a lane of w x h, and the x from which the
# keep-out may start (the east end of lanes and strips that it must not cover).
def plan_2x2(w, h):
    lanes_east = OFFSET + WEST_STRIP + 2 * w + LANE_CHANNEL + CROSSBAR_STRIP
    width = lanes_east + 2 * BANK[0] + 2 * HALO + OFFSET
    banks = OFFSET + bank_column_height(2, 2) + DRAIN_STRIP
    height = 2 * OFFSET + 2 * h + LANE_CHANNEL
    return width, height, banks, lanes_east


def column_1x4(w, h):
    lanes_east = OFFSET + WEST_STRIP + w + CROSSBAR_STRIP
    width = lanes_east + 2 * BANK[0] + 2 * HALO + OFFSET
    banks = OFFSET + bank_column_height(2, 2) + DRAIN_STRIP
    height = 2 * OFFSET + 4 * h + 3 * LANE_CHANNEL
    return width, height, banks, lanes_east


def wide_banks(w, h):
    lanes_east = OFFSET + WEST_STRIP + 2 * w + LANE_CHANNEL + CROSSBAR_STRIP
    width = lanes_east + 4 * BANK[0] + 3 * 2 * HALO + OFFSET
    banks = OFFSET + bank_column_height(2, 1) + DRAIN_STRIP
    height = 2 * OFFSET + 2 * h + LANE_CHANNEL
    return width, height, banks, lanes_east


def row_4x1(w, h):
    # Lanes in one row along the south edge, crossbar strip above them, two bank rows above that
    bank_row = 4 * BANK[0] + 3 * 2 * HALO
    width = 2 * OFFSET + WEST_STRIP + max(4 * w + 3 * LANE_CHANNEL, bank_row) + DRAIN_STRIP
    banks = OFFSET + h + CROSSBAR_STRIP + bank_column_height(2, 1) + DRAIN_STRIP
    return width, 0.0, banks, 0.0


PACKINGS = [
    ("A", plan_2x2),
    ("B", column_1x4),
    ("C", wide_banks),
    ("D", row_4x1),
]


def outline(packing, w, h):
    """Die of the packing at the aspect ratio, grown until the keep-out clears the banks and lanes."""
    needed_width, needed_height, banks, lanes_east = packing(w, h)
    needed_height = max(needed_height, banks / (1.0 - KEEPOUT_FRACTION))
    needed_width = max(needed_width, lanes_east / (1.0 - KEEPOUT_FRACTION))
    width, height = needed_width, needed_height
    if width < ASPECT * height:
        width = ASPECT * height
    else:
        height = width / ASPECT
    spare = {
        "width": width - needed_width,
        "height": height - needed_height,
        "banks": (1.0 - KEEPOUT_FRACTION) * height - banks,
    }
    return width, height, spare


def free_area(width, height, w, h):
    core = (width - 2 * OFFSET) * (height - 2 * OFFSET)
    keepout = (KEEPOUT_FRACTION * width - OFFSET) * (KEEPOUT_FRACTION * height - OFFSET)
    return core - 4 * w * h - 8 * BANK[0] * BANK[1] - keepout


def study(lane_cells, top_cells):
    narrowest = LANE_SRAM[0] + 2 * OFFSET + 2 * HALO
    results = []
    for key, packing in PACKINGS:
        best = None
        for step in range(0, 3000):
            w = narrowest + step
            h = lane_height(w, lane_cells)
            if h < 2 * OFFSET + 2 * (LANE_SRAM[1] + HALO) + 100.0:
                break
            width, height, spare = outline(packing, w, h)
            if best is None or width * height < best[0] * best[1]:
                best = (width, height, spare, w, h)
        width, height, spare, w, h = best
        free = free_area(width, height, w, h)
        results.append({
            "key": key, "width": width, "height": height, "spare": spare, "lane_width": w,
            "lane_height": h, "free": free, "utilization": top_cells / free,
        })
    return results


def report(results, lane_cells, lane_flops, top_cells, top_flops):
    print(f"Lane cells {lane_cells / 1e6:.3f} mm2 ({lane_flops} flops), top cells {top_cells / 1e6:.3f} mm2 "
          f"({top_flops} flops); at 52% the top needs {top_cells / TARGET_UTILIZATION / 1e6:.2f} mm2 of free area")
    print()
    header = ["packing", "die (um)", "aspect", "lane (um)", "spare x, y, banks (um)", "free (mm2)", "utilization"]
    rows = []
    for result in results:
        rows.append([
            result["key"],
            f"{result['width']:.0f} x {result['height']:.0f}",
            f"{result['width'] / result['height']:.2f}",
            f"{result['lane_width']:.0f} x {result['lane_height']:.0f}",
            "{width:.0f}, {height:.0f}, {banks:.0f}".format(**result["spare"]),
            f"{result['free'] / 1e6:.2f}",
            f"{100 * result['utilization']:.1f}%",
        ])
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(name.ljust(width) for name, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


def main():
    parser = argparse.ArgumentParser(description="Packing study of the top level")
    parser.add_argument("--liberty", default="build/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
    parser.add_argument("--lane", nargs="+", required=True, help="synthesized lane netlist")
    parser.add_argument("--top", nargs="+", required=True, help="synthesized netlists of the top's own logic")
    parser.add_argument("--top-extra", type=float, default=0.0,
                        help="cell area (um2) of top units not yet synthesized, scan and growth included")
    parser.add_argument("--growth", type=float, default=0.15, help="clock tree and repair, as a fraction")
    args = parser.parse_args()

    for path in [args.liberty] + args.lane + args.top:
        if not os.path.exists(path):
            sys.exit(f"packing: {path} is missing")
    areas = cell_areas(args.liberty)
    lane_cells, lane_flops = netlist_area(args.lane, areas, args.growth)
    top_cells, top_flops = netlist_area(args.top, areas, args.growth)
    top_cells += args.top_extra
    report(study(lane_cells, top_cells), lane_cells, lane_flops, top_cells, top_flops)


if __name__ == "__main__":
    main()
