#!/usr/bin/env python3
"""Proves the drain rule of seed2_reset_rules on the core's event path, and shows its control failing."""

import argparse
import pathlib
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "mutants"

HARNESS = "seed2_drain_quiet"
FILES = ["rtl/common/rcmc_pkg.sv", "rtl/top/rcmc_link_rx.sv", "rtl/top/rcmc_mapper.sv",
         "rtl/top/rcmc_dispatch.sv", "rtl/top/rcmc_scheduler.sv", f"{HARNESS}.sv"]

# The proof starts from any state, since every register without an initial value starts free, and
# the rule's counter looks only at the cycles after a reset that the trace holds. A control looks
# for a counterexample by bounded model checking.
RUNS = {
    "seed2_drain_quiet": dict(patch=None, control=False),
    "seed2_drain_quiet_control": dict(patch="seed2_drain_quiet_control.patch", control=True),
}


def sby_text(control, timeout):
    lines = [
        "[options]",
        "mode bmc" if control else "mode prove",
        "multiclock on",
        "aigsmt z3",
        "depth 24",
        f"timeout {timeout}",
        "",
        "[engines]",
        "abc bmc3" if control else "abc pdr",
        "",
        "[script]",
        f"read_verilog -formal {HARNESS}_rule.v",
        f"read_slang --top {HARNESS} --ignore-assertions {' '.join(f'design/{name}' for name in FILES)}",
        f"hierarchy -top {HARNESS}",
        "proc",
        "flatten",
        "opt_clean",
        "",
        "[files]",
        f"{HARNESS}_rule.v",
        "design",
        "",
    ]
    return "\n".join(lines)


def run(name, out, timeout):
    job = RUNS[name]
    folder = pathlib.Path(out) / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    shutil.copytree(ROOT / "rtl", folder / "design" / "rtl")
    shutil.copy(HERE / f"{HARNESS}.sv", folder / "design")
    shutil.copy(HERE / f"{HARNESS}_rule.v", folder)
    if job["patch"]:
        subprocess.run(["patch", "-s", "-p1", "-d", str(folder / "design"), "-i", str(HERE / job["patch"])],
                       check=True)
    (folder / f"{name}.sby").write_text(sby_text(job["control"], timeout))

    began = time.monotonic()
    result = subprocess.run(["sby", "-f", f"{name}.sby"], cwd=folder, capture_output=True, text=True)
    seconds = time.monotonic() - began
    (folder / "sby.log").write_text(result.stdout + result.stderr)
    status_file = folder / name / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"

    # Only a closed proof passes, and a control only on a counterexample
    if job["control"]:
        passed = status == "FAIL"
        meaning = "counterexample found" if passed else f"no counterexample ({status})"
    else:
        passed = status == "PASS"
        meaning = "proved" if passed else f"not proved ({status})"
    print(f"{'PASS' if passed else 'FAIL'} {name}: {meaning}, {seconds:.0f} s; log {folder / 'sby.log'}",
          flush=True)
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("jobs", nargs="*", help=f"any of {', '.join(RUNS)}; all by default")
    parser.add_argument("--out", default=str(ROOT / "build" / "mutant_proofs"))
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each run")
    args = parser.parse_args()
    unknown = [name for name in args.jobs if name not in RUNS]
    if unknown:
        parser.error(f"unknown job {', '.join(unknown)}")

    results = [run(name, args.out, args.timeout) for name in (args.jobs or RUNS)]
    print(f"{results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
