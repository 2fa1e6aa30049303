#!/usr/bin/env python3
# Static IR drop of the lane and the top added up, from each level's own sign-off report

import argparse
import json
import sys

LIMIT_PCT = 2.5


def main():
    parser = argparse.ArgumentParser(description="Sum of the levels' static IR drop against the rail's 2.5%")
    parser.add_argument("reports", nargs="+", metavar="REPORT_JSON", help="each level's report.json")
    args = parser.parse_args()
    if len(args.reports) < 2:
        print("ir drop sum: FAIL, the drop of one level alone says nothing about the rail")
        return 1

    total = 0.0
    missing = []
    for path in args.reports:
        try:
            with open(path) as handle:
                report = json.load(handle)
        except (OSError, ValueError) as error:
            missing.append(f"{path} cannot be read ({error})")
            continue
        name = report.get("name", path)
        figure = report.get("figures", {}).get("ir_drop_pct")
        status = report.get("checks", {}).get("ir", {}).get("status", "not run")
        if not isinstance(figure, (int, float)):
            missing.append(f"{name} has no ir_drop_pct (its ir check: {status})")
            continue
        total += figure
        print(f"ir drop sum: {name} {figure:.3f}% (its ir check: {status}, {path})")

    if missing:
        for line in missing:
            print(f"ir drop sum: {line}")
        print(f"ir drop sum: FAIL, {len(missing)} of {len(args.reports)} levels without a figure")
        return 1
    if total > LIMIT_PCT:
        print(f"ir drop sum: FAIL, {total:.3f}% over the {LIMIT_PCT}% of a rail")
        return 1
    print(f"ir drop sum: PASS, {total:.3f}% within the {LIMIT_PCT}% of a rail")
    return 0


if __name__ == "__main__":
    sys.exit(main())
