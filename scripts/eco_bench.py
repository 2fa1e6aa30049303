#!/usr/bin/env python3
"""Runs the testbench on a copy of the sources, and on copies with a deliberate fault each."""

import argparse
import concurrent.futures
import json
import pathlib
import shlex
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
FAULT_MARK = "deliberate test bug"
RUN_SECONDS = 600


def run_name(plusargs):
    words = []
    for word in plusargs.split():
        key, _, value = word.lstrip("+").partition("=")
        words.append(f"{key}={value.split('/')[-1]}" if value else key)
    return ",".join(words)


def bench_run(simulator, files, plusargs, period, log):
    command = [*shlex.split(simulator), *files, *plusargs.split(), f"+period_ns={period}"]
    began = time.monotonic()
    try:
        run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_SECONDS)
        output = run.stdout + run.stderr
        status = run.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") + f"\ntimed out after {RUN_SECONDS} s\n"
        status = None
    log.write_text(" ".join(shlex.quote(word) for word in command) + "\n\n" + output)
    verdicts = [line.strip() for line in output.splitlines() if line.startswith("BENCH ")]
    verdict = verdicts[-1] if verdicts else "no verdict"
    return status, verdict, time.monotonic() - began


def outcome(status, verdict):
    """pass, fail (the bench's own verdict) or broken (no verdict, a crash or a time-out)."""
    if status == 0 and verdict == "BENCH PASS":
        return "pass"
    if status is not None and status != 0 and verdict.startswith("BENCH FAIL"):
        return "fail"
    return "broken"


def run_all(simulator, jobs, plan):
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(bench_run, simulator, *item) for item in plan]
        return [future.result() for future in futures]


def fault_copy(src, patch, folder):
    head = patch.read_text().splitlines()[:1]
    if not head or FAULT_MARK not in head[0]:
        sys.exit(f"eco bench: {patch} does not begin with '{FAULT_MARK}'")
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(src / "rtl", folder / "rtl")
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-d", str(folder),
                             "-i", str(patch.resolve())], capture_output=True, text=True)
    if result.returncode != 0 or "fuzz" in result.stdout or "offset" in result.stdout:
        sys.exit(f"eco bench: {patch} does not apply exactly to {src}\n{result.stdout}{result.stderr}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--src", required=True, help="copy of the sources that eco_sources.py wrote, relative to the project")
    parser.add_argument("--simulator", required=True, help="simulator command that takes sources and plusargs")
    parser.add_argument("--out", required=True, help="folder for logs and fault copies")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--run", action="append", default=[],
                        help="plusargs entry of design.json to run, by its first words; all if none")
    parser.add_argument("--faults", nargs="*", default=[], help="fault patches; each must make every run fail")
    parser.add_argument("--rtl", help="RTL folder to run instead of the copy's, such as the frozen rtl")
    args = parser.parse_args()

    src = pathlib.Path(args.src)
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / src / "design.json").read_text())
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    runs = [entry for entry in bench["plusargs"]
            if not args.run or any(entry.split()[:len(wanted.split())] == wanted.split() for wanted in args.run)]
    if not runs:
        sys.exit(f"eco bench: no run of {src}/design.json matches {args.run}")

    # Clean copy first: a fault counts only against runs that pass without it
    rtl = design["files"]
    if args.rtl:
        rtl = [str(pathlib.Path(args.rtl) / pathlib.Path(path).relative_to(src / "rtl")) for path in rtl]
    plan = [(rtl + bench["files"], entry, period, out / f"{run_name(entry)}.log") for entry in runs]
    results = run_all(args.simulator, args.jobs, plan)
    passed = 0
    failed = 0
    for entry, (status, verdict, seconds) in zip(runs, results):
        verdict_word = outcome(status, verdict)
        print(f"{'PASS' if verdict_word == 'pass' else 'FAIL'} {run_name(entry)}: {verdict}, {seconds:.0f} s")
        passed += verdict_word == "pass"
        failed += verdict_word != "pass"
    if failed and args.faults:
        print(f"{passed} passed, {failed} failed")
        sys.exit("eco bench: the clean copy fails, so no fault can be judged")

    # Each fault in its own copy of the RTL, with the patched testbench and cases
    for patch in map(pathlib.Path, args.faults):
        folder = out / patch.stem
        fault_copy(ROOT / src, patch, folder)
        prefix = str(src / "rtl")
        files = [str(folder.relative_to(ROOT) / path[len(str(src)) + 1:]) if path.startswith(prefix) else path
                 for path in design["files"]]
        plan = [(files + bench["files"], entry, period, folder / f"{run_name(entry)}.log") for entry in runs]
        for entry, (status, verdict, seconds) in zip(runs, run_all(args.simulator, args.jobs, plan)):
            verdict_word = outcome(status, verdict)
            caught = verdict_word == "fail"
            print(f"{'PASS' if caught else 'FAIL'} {patch.stem} {run_name(entry)}: "
                  f"{'caught' if caught else 'not caught'} ({verdict}), {seconds:.0f} s")
            passed += caught
            failed += not caught

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
