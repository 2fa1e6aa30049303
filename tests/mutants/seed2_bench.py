#!/usr/bin/env python3
"""Runs the top-level testbench on a copy of rtl/ with a mutant patch, which some run must fail."""

import argparse
import json
import os
import pathlib
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "mutants"

# Mutants of the second draw that the bench must catch, with the runs that catch them
KILLS = {
    "seed2_dispatch_spacing": ["+test=limits"],
    "seed2_core_reset_bypass": ["+test=core_reset"],
}


def build(folder, patch, threads):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    if patch:
        subprocess.run(["patch", "-s", "-p1", "-d", str(folder), "-i", str(HERE / f"{patch}.patch")], check=True)

    design = json.loads((ROOT / "design.json").read_text())
    sources = [str(folder / name) for name in design["files"]]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique",
               "--x-assign", "unique", "-j", str(threads), "--Mdir", str(folder / "obj"),
               "--top-module", design["bench"]["top"], "-o", "bench",
               str(ROOT / "sim" / "kit_models.vlt"), "-f", str(ROOT / "sim" / "kit_models.f"),
               *sources, *[str(ROOT / name) for name in design["bench"]["files"]]]
    with open(folder / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=os.environ)
    if result.returncode != 0:
        raise RuntimeError(f"bench not built: see {folder / 'build.log'}")
    return design["bench"]["plusargs"], design["clocks"][0]["period_ns"]


def run(folder, plusargs, period):
    # A run passes as the sign-off command judges it: BENCH PASS last, no error, no crash
    name = plusargs.replace("+", "").replace(" ", ",")
    command = [str(folder / "obj" / "bench"), "+verilator+seed+1", "+verilator+rand+reset+1",
               *plusargs.split(), f"+period_ns={period}"]
    started = time.time()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    output = result.stdout + result.stderr
    (folder / f"run.{name}.log").write_text(output)
    lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    passed = (result.returncode == 0 and "BENCH FAIL" not in output and "%Error" not in output
              and bool(lines) and lines[-1].strip() == "BENCH PASS")
    return passed, time.time() - started, [line for line in lines if line.startswith("ERROR")][:3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutants", nargs="*", help=f"patches to apply, by default {', '.join(KILLS)}")
    parser.add_argument("--clean", action="store_true", help="the unchanged RTL, on which every run must pass")
    parser.add_argument("--runs", nargs="*", help="plusargs of the runs, by default the mutant's own")
    parser.add_argument("--out", default=str(ROOT / "build" / "mutant_bench"))
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()

    jobs = [None] if args.clean else (args.mutants or list(KILLS))
    results = []
    for mutant in jobs:
        if mutant is not None and mutant not in KILLS and not args.runs:
            parser.error(f"{mutant}: name its runs with --runs")
        folder = pathlib.Path(args.out) / (mutant or "unchanged")
        every_run, period = build(folder, mutant, args.threads)
        runs = args.runs or (every_run if mutant is None else KILLS[mutant])
        outcomes = []
        for plusargs in runs:
            passed, seconds, errors = run(folder, plusargs, period)
            outcomes.append(passed)
            print(f"  {plusargs}: {'BENCH PASS' if passed else 'failed'}, {seconds:.1f} s", flush=True)
            for line in errors:
                print(f"    {line}")

        # A mutant is caught when some run fails; the unchanged RTL must pass every run
        if mutant is None:
            good = all(outcomes)
            print(f"{'PASS' if good else 'FAIL'} unchanged RTL: {outcomes.count(True)} of {len(runs)} runs pass")
        else:
            good = not all(outcomes)
            print(f"{'PASS' if good else 'FAIL'} {mutant}: {'caught' if good else 'not caught'}")
        results.append(good)
    print(f"{results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
