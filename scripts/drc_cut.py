#!/usr/bin/env python3
# Runs the kit's two KLayout DRC decks, the main rules (ihp-sg13g2.drc) and the extra ones (sg13g2_maximal.drc), on
# windows cut out of a level's GDS. The sign-off command runs the main deck on the whole top in tiles and leaves
# the extra rules out there, and a rule between two levels' shapes (a lane's fill under the top's straps) was
# seen to pass it unflagged. A window is cut flat, every cell's shapes in it. Each window is cut with a
# margin round it, and only markers that reach into the window itself count: the cut's own edges make false
# markers in the margin, which are counted apart. Density is not judged on a window, since its windows are the
# kit's 800 um squares of the whole die.

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

# Each deck, its report's name and the line that its log ends a completed run with
DECKS = {
    "main": ("ihp-sg13g2.drc", r"KLayout DRC run for tables 'main' completed in"),
    "extra": ("rule_decks/sg13g2_maximal.drc", r"KLayout DRC run for maximum ruleSet completed in"),
}


def parse_window(text):
    name, _, numbers = text.partition(":")
    try:
        x1, y1, x2, y2 = (float(value) for value in numbers.split(","))
    except ValueError:
        sys.exit(f"drc cut: FAIL, window {text} is not NAME:X1,Y1,X2,Y2")
    if not re.fullmatch(r"\w+", name) or x2 <= x1 or y2 <= y1:
        sys.exit(f"drc cut: FAIL, window {text} has no plain name or no area")
    return name, (x1, y1, x2, y2)


def edge_windows(def_path, lef_paths, master, width, reach):
    """Two windows on each placed instance of master: across its west edge and across its east edge, width wide,
    over its height and reach beyond its south and north edges."""
    size = None
    for path in lef_paths:
        found = re.search(rf"^MACRO {re.escape(master)}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read(), re.M | re.S)
        if found:
            size = (float(found[1]), float(found[2]))
    if size is None:
        sys.exit(f"drc cut: FAIL, no LEF gives the size of {master}")
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    placed = re.findall(rf"^\s*- (\S+) {re.escape(master)} \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M)
    if not placed:
        sys.exit(f"drc cut: FAIL, no placed {master} in {def_path}")
    windows = []
    for name, x, y, orient in placed:
        if orient not in ("N", "S", "FN", "FS"):
            sys.exit(f"drc cut: FAIL, {name} is turned ({orient})")
        left, bottom = int(x) / units, int(y) / units
        right, top = left + size[0], bottom + size[1]
        plain = re.sub(r"\W", "_", name)
        windows.append((f"{plain}_west", (left - width / 2, bottom - reach, left + width / 2, top + reach)))
        windows.append((f"{plain}_east", (right - width / 2, bottom - reach, right + width / 2, top + reach)))
    return windows


def cut(layout, top, name, box, path):
    """Writes what top and the cells below it hold inside box into a GDS with one flat cell, name. Flat, since a
    deck reports a marker in a cell's own coordinates, and a cell cut in two would draw false edges inside the
    window."""
    clipped = layout.cell(layout.clip(top.cell_index(), box))
    clipped.flatten(True)
    clipped.name = name
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    options.select_cell(clipped.cell_index())
    layout.write(path, options)
    layout.prune_cell(clipped.cell_index(), -1)


def run_decks(kit_drc, rules, name, gds, out, threads, timeout):
    """Both decks on one cut, one after the other. Returns each deck's report, or the reason that it has none."""
    results = {}
    for deck, (script, done) in DECKS.items():
        report = os.path.join(out, f"{name}.{deck}.lyrdb")
        log = os.path.join(out, f"{name}.{deck}.log")
        for old in (report, log):
            if os.path.exists(old):
                os.remove(old)
        switches = {"input": gds, "topcell": name, "report": report, "log": log, "run_mode": "deep",
                    "threads": threads, "no_recommended": "false"}
        if deck == "main":
            switches.update({"drc_json_default": rules[0], "drc_json": rules[1], "tables": "main",
                             "precheck_drc": "false", "no_feol": "false", "no_beol": "false", "no_offgrid": "false",
                             "no_angle": "false", "no_forbidden": "false", "no_pin": "false"})
        command = ["klayout", "-b", "-r", os.path.join(kit_drc, script)]
        for key, value in switches.items():
            command += ["-rd", f"{key}={value}"]
        started = time.time()
        try:
            run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
        except subprocess.TimeoutExpired:
            results[deck] = (None, f"ran over {timeout:.0f} s", time.time() - started)
            continue
        with open(os.path.join(out, f"{name}.{deck}.stdout"), "w") as handle:
            handle.write(" ".join(command) + "\n" + run.stdout)
        seconds = time.time() - started
        if run.returncode != 0:
            results[deck] = (None, f"exit {run.returncode}", seconds)
        elif not os.path.isfile(report):
            results[deck] = (None, "no report", seconds)
        elif not os.path.isfile(log) or not re.search(done, open(log).read()):
            results[deck] = (None, "no line of a completed run in its log", seconds)
        else:
            results[deck] = (report, "", seconds)
    return results


def markers(path, window):
    """The markers of a report by rule: those that reach into the window (um), and those only in the margin."""
    database = rdb.ReportDatabase("")
    database.load(path)
    inner, outer = {}, {}
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        cell = database.cell_by_id(item.cell_id()).name()
        if cell != database.top_cell_name:
            sys.exit(f"drc cut: FAIL, {path} has a {rule} marker in cell {cell}, not in the flat cut")
        boxes = []
        for value in item.each_value():
            for kind in ("box", "polygon", "edge_pair", "edge", "path"):
                if getattr(value, "is_" + kind)():
                    boxes.append(getattr(value, kind)().bbox())
                    break
        if not boxes:
            # A marker with no shape cannot be placed, so it counts
            inner.setdefault(rule, []).append(None)
            continue
        reach = any(box.overlaps(window) or box.inside(window) for box in boxes)
        (inner if reach else outer).setdefault(rule, []).append(boxes[0])
    return inner, outer


def main():
    parser = argparse.ArgumentParser(description="The kit's main and extra DRC decks on windows of a GDS")
    parser.add_argument("gds")
    parser.add_argument("--window", action="append", default=[], metavar="NAME:X1,Y1,X2,Y2", help="a window, in um")
    parser.add_argument("--edges-of", metavar="MASTER", help="windows across the west and east edges of every placed "
                        "instance of MASTER in --def")
    parser.add_argument("--def", dest="def_file", help="the level's DEF, for --edges-of")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the size of MASTER")
    parser.add_argument("--width", type=float, default=200.0, help="width of an edge's window (um)")
    parser.add_argument("--reach", type=float, default=12.0, help="an edge's window beyond the instance's south and "
                        "north edges (um)")
    parser.add_argument("--margin", type=float, default=30.0, help="the cut's margin round each window (um)")
    parser.add_argument("--kit-drc", required=True, help="the kit's KLayout DRC folder")
    parser.add_argument("--rules", action="append", default=[], help="the kit's rule values: default, then the tech's")
    parser.add_argument("--out", required=True, help="folder for the cuts, the reports and the logs")
    parser.add_argument("--jobs", type=int, default=1, help="windows checked side by side")
    parser.add_argument("--threads", type=int, default=1, help="threads of each deck's run")
    parser.add_argument("--timeout", type=float, default=3600.0, help="seconds for each deck on each window")
    args = parser.parse_args()

    paths = [args.gds] + args.rules + args.lef + [os.path.join(args.kit_drc, script) for script, _ in DECKS.values()]
    if args.def_file:
        paths.append(args.def_file)
    for path in paths:
        if not os.path.isfile(path):
            sys.exit(f"drc cut: FAIL, {path} is missing")
    if len(args.rules) != 2:
        sys.exit("drc cut: FAIL, give the kit's default rule values and the tech's, in that order")
    windows = [parse_window(text) for text in args.window]
    if args.edges_of:
        if not args.def_file:
            sys.exit("drc cut: FAIL, --edges-of needs --def")
        windows += edge_windows(args.def_file, args.lef, args.edges_of, args.width, args.reach)
    if not windows:
        sys.exit("drc cut: FAIL, no window")
    if len({name for name, _ in windows}) != len(windows):
        sys.exit("drc cut: FAIL, two windows have the same name")
    # KLayout reads a deck's paths from the deck's own folder
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"drc cut: FAIL, {args.gds} has {len(tops)} top cells")
    top = tops[0]
    dbu = layout.dbu
    extent = top.bbox()

    cuts = []
    for name, (x1, y1, x2, y2) in windows:
        window = db.DBox(x1, y1, x2, y2) & extent.to_dtype(dbu)
        if window.empty() or window.area() == 0:
            sys.exit(f"drc cut: FAIL, window {name} lies outside the layout")
        box = window.enlarged(args.margin, args.margin).to_itype(dbu) & extent
        path = os.path.join(args.out, f"{name}.gds")
        cut(layout, top, name, box, path)
        cuts.append((name, window, path))
    print(f"drc cut: {len(cuts)} windows of {args.gds}, each cut with {args.margin:g} um round it")

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        runs = {name: pool.submit(run_decks, args.kit_drc, args.rules, name, path, args.out, args.threads, args.timeout)
                for name, _, path in cuts}

    failed = []
    for name, window, _ in cuts:
        results = runs[name].result()
        counted, margin_only, lines, broken = 0, 0, [], []
        for deck, (report, reason, seconds) in results.items():
            if report is None:
                broken.append(f"the {deck} deck has no verdict ({reason}, {seconds:.0f} s)")
                continue
            inner, outer = markers(report, window)
            for rule in sorted(inner):
                first = inner[rule][0]
                where = f" first at ({first.center().x:.3f}, {first.center().y:.3f}) um" if first is not None else ""
                lines.append(f"drc cut: {name}: {deck} {rule}: {len(inner[rule])} markers{where}")
            counted += sum(len(found) for found in inner.values())
            margin_only += sum(len(found) for found in outer.values())
        seconds = sum(result[2] for result in results.values())
        box = f"({window.left:g}, {window.bottom:g})-({window.right:g}, {window.top:g}) um"
        if broken:
            print(f"drc cut: {name}: FAIL, {'; '.join(broken)}")
            failed.append(name)
        else:
            verdict = "PASS" if counted == 0 else "FAIL"
            print(f"drc cut: {name}: {verdict}, {counted} markers in {box}, {margin_only} only in the cut's margin "
                  f"and not counted, main and extra decks {seconds:.0f} s")
            if counted:
                failed.append(name)
        for line in lines:
            print(line)

    if failed:
        print(f"drc cut: FAIL, {len(failed)} of {len(cuts)} windows: {', '.join(failed)}")
        sys.exit(1)
    print(f"drc cut: PASS, {len(cuts)} windows, no marker of the main or the extra deck in any")


if __name__ == "__main__":
    main()
