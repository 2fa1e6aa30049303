#!/usr/bin/env python3
# Fails the filled timing on any negative slack, and on a report that lacks a corner, a check or a mode

import argparse
import os
import re
import sys

CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")
LINE = re.compile(r"^filled\.(\w+) (\w+) (\w+) WNS (\S+) TNS (\S+) ends (\S+)$")


def main():
    parser = argparse.ArgumentParser(description="Filled timing against zero slack")
    parser.add_argument("reports", nargs="+", help="filled.MODE.corners.rpt of flow/fill_timing.tcl")
    parser.add_argument("--mode", action="append", required=True, help="a mode that must be reported")
    args = parser.parse_args()

    faults, figures = [], {}
    for path in args.reports:
        if not os.path.isfile(path):
            faults.append(f"{path} is missing")
            continue
        for number, line in enumerate(open(path), 1):
            line = line.strip()
            if not line:
                continue
            match = LINE.match(line)
            if not match:
                faults.append(f"{path} line {number} is not read: {line}")
                continue
            mode, corner, check, worst, total, ends = match.groups()
            key = (mode, corner, check)
            if key in figures:
                faults.append(f"{path} line {number} gives {mode} {corner} {check} again")
                continue
            try:
                figures[key] = (float(worst), float(total), int(ends))
            except ValueError:
                faults.append(f"{path} line {number} has no figure: {line}")
                figures[key] = None
                continue
            print(f"fill timing {mode} {corner} {check}: WNS {worst} TNS {total} ends {ends}")

    for mode in args.mode:
        for corner in CORNERS:
            for check in CHECKS:
                if (mode, corner, check) not in figures:
                    faults.append(f"no {mode} {corner} {check} figure")
    for (mode, corner, check), figure in sorted(figures.items()):
        if mode not in args.mode:
            faults.append(f"{mode} {corner} {check} is of no expected mode")
        elif figure and (figure[0] < 0 or figure[1] < 0 or figure[2] > 0):
            faults.append(f"{mode} {corner} {check} WNS {figure[0]:.3f} TNS {figure[1]:.3f} ends {figure[2]}")

    for fault in faults:
        print(f"fill timing: {fault}")
    if faults:
        print(f"fill timing: FAIL, {len(faults)} faults")
        sys.exit(1)
    print(f"fill timing: PASS, {len(figures)} figures of {', '.join(args.mode)} at or above zero slack")


if __name__ == "__main__":
    main()
