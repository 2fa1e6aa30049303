#!/usr/bin/env python3
"""Kills and proofs of the range lane's surviving mutants, each with its control."""

import argparse
import concurrent.futures
import json
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "mutants"
sys.path.insert(0, str(HERE))

import fft_control  # noqa: E402

# Mutants that a bench run kills: the runs that must pass on the RTL and fail on the mutant
KILLS = {
    "lane_m98_beams_waiting": dict(patch="lane_m98_beams_waiting.patch", runs=["start_sweep"]),
}

# Miter proofs on the beam buffer. The mutated register is left out of the comparison and starts
# free in the mutant, as after power-up; the aid output compares it where it must match. A control
# compares ports and SRAM pins alone by bounded model checking and passes only when they differ.
BUFFER_FILES = ["clock_gate_model.v", "rtl/common/rcmc_pkg.sv", "rtl/common/rcmc_clock_gate.sv",
                "rtl/common/rcmc_sram_2p256x32.sv", "rtl/lane/lane_buffer.sv", "lane_buffer_path.sv"]

PROOFS = {
    "lane_m10_oldest_half": dict(patch="lane_m10_oldest_half.patch", free=["u_buffer.oldest_half"],
                                 defines=["AID_OLDEST"], engine="smtbmc z3", depth=4),
    "lane_m10_oldest_half_control": dict(patch="lane_m10_control.patch", free=["u_buffer.oldest_half"],
                                         control=True, depth=600),
    "lane_m27_valid_pipe": dict(patch="lane_m27_valid_pipe.patch", free=["u_buffer.valid_pipe"],
                                defines=["RESET_EDGES=2"], engine="smtbmc z3", depth=8),
    "lane_m27_valid_pipe_control": dict(patch="lane_m27_valid_pipe.patch", free=["u_buffer.valid_pipe"],
                                        defines=["RESET_EDGES=1"], control=True, depth=40),
}

# The FFT's clock enable and clk registers under mutant 5, as fft_control.py proves them for
# mutant 101 (its mutant 17, the same change)
fft_control.RUNS["lane_m5_cover"] = ("pair", ["lane_m5_drain_load.patch"],
                                     [fft_control.POINTER, "drain_count"], False)
fft_control.RUNS["lane_m5_cover_control"] = ("pair", ["lane_m5_control.patch"],
                                             [fft_control.POINTER, "drain_count"], True)
FFT_RUNS = ["lane_m5_cover", "lane_m5_cover_control"]


def copy_rtl(folder, patch):
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    if patch:
        subprocess.run(["patch", "-s", "-p1", "-d", str(folder), "-i", str(HERE / patch)], check=True)


# Kills

def drop_assertions(rtl):
    # The sign-off's mutant runs read the RTL without its assertions, so only the bench may fail
    for path in (rtl / "lane").glob("*.sv"):
        text = re.sub(r"\n[ \t]*(\w+[ \t]*:[ \t]*)?assert property\b.*?;(\s*else\s+\$error\(.*?\);)?",
                      "\n", path.read_text(), flags=re.S)
        path.write_text(text)
        if "assert" in text:
            raise RuntimeError(f"an assertion is left in {path}")


def bench_run(simulator, files, plusargs, log):
    command = [*shlex.split(simulator), *files, *plusargs, "+period_ns=8.0"]
    began = time.monotonic()
    run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    log.write_text(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines() if line.startswith("BENCH ")]
    verdict = lines[-1] if lines else "no verdict"
    return run.returncode == 0 and verdict == "BENCH PASS", verdict, time.monotonic() - began


def run_kill(name, simulator, out):
    kill = KILLS[name]
    design = json.loads((ROOT / "designs" / "rcmc_lane.json").read_text())
    folder = pathlib.Path(out) / name
    if folder.exists():
        shutil.rmtree(folder)
    passed = True
    for side, patch in (("rtl", None), ("mutant", kill["patch"])):
        copy_rtl(folder / side, patch)
        drop_assertions(folder / side / "rtl")
        files = [str(folder / side / path) if path.startswith("rtl/") else path
                 for path in design["files"] + design["bench"]["files"]]
        for run in kill["runs"]:
            ok, verdict, seconds = bench_run(simulator, files, [f"+test={run}"],
                                             folder / f"{side}_{run}.log")
            # The mutant must fail on the bench's own verdict
            expected = ok if side == "rtl" else (not ok and verdict.startswith("BENCH FAIL"))
            passed = passed and expected
            meaning = "caught" if side == "mutant" and expected else "passes" if ok else "fails"
            print(f"{'PASS' if expected else 'FAIL'} {name} {side} test={run}: {meaning} ({verdict}), "
                  f"{seconds:.0f} s; log {folder / f'{side}_{run}.log'}", flush=True)
    return passed


# Buffer proofs

def read_side(proof, side):
    control = proof.get("control", False)
    files = " ".join(f"{side}/{name}" for name in BUFFER_FILES)
    defines = ["CONTRACT"] if side == "gold" else ["MUTANT"]
    defines += [name for name in proof.get("defines", []) if not control or name.startswith("RESET_")]
    if control:
        defines.append("PORTS_ONLY")
    define = " ".join(f"-D {name}" for name in defines)
    lines = [
        "read_verilog -sv -lib sram_boxes.v",
        "read_verilog -formal rules.v lane_buffer_rules.v",
        f"read_slang --top lane_buffer_path --ignore-assertions {define} {files}",
        "hierarchy -top lane_buffer_path",
        "proc",
        "opt_dff -nodffe -nosdff",
        "opt_expr -mux_undef",
        "flatten",
        "memory_map",
        "opt_expr -mux_undef",
        "opt_clean",
        "setundef -zero",
        "setundef -zero -init",
        "expose -evert t:RM_IHPSG13_*",
    ]

    # The mutant's own register starts free; every other register is compared
    if side == "gate":
        lines += [f"setattr -unset init w:{name}" for name in proof["free"]]
    if not control:
        unequal = " ".join(f"w:{name}" for name in proof["free"])
        unions = " %u" * (len(proof["free"]) - 1)
        lines.append(f"expose -dff w:* {unequal}{unions} %d")
    lines += [f"rename lane_buffer_path {side}", f"design -stash {side}"]
    return lines


def proof_sby(proof, timeout):
    control = proof.get("control", False)
    lines = [
        "[options]",
        "mode bmc" if control else "mode prove",
        "multiclock on",
        f"timeout {timeout}",
        f"depth {proof['depth']}",
        "",
        "[engines]",
        "abc bmc3" if control else proof["engine"],
        "",
        "[script]",
        *read_side(proof, "gold"),
        *read_side(proof, "gate"),
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        "miter -equiv -flatten -make_assert gold gate miter",
        "hierarchy -top miter",
        "",
        "[files]",
        "sram_boxes.v",
        "rules.v",
        "lane_buffer_rules.v",
        "gold",
        "gate",
        "",
    ]
    return "\n".join(lines)


def run_proof(name, out, timeout):
    proof = PROOFS[name]
    control = proof.get("control", False)
    folder = pathlib.Path(out) / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for side, patch in (("gold", None), ("gate", proof["patch"])):
        copy_rtl(folder / side, patch)
        for model in ("clock_gate_model.v", "lane_buffer_path.sv"):
            shutil.copy(HERE / model, folder / side / model)
    for model in ("sram_boxes.v", "rules.v", "lane_buffer_rules.v"):
        shutil.copy(HERE / model, folder / model)
    (folder / f"{name}.sby").write_text(proof_sby(proof, timeout))

    began = time.monotonic()
    run = subprocess.run(["sby", "-f", f"{name}.sby"], cwd=folder, capture_output=True, text=True)
    seconds = time.monotonic() - began
    (folder / "sby.log").write_text(run.stdout + run.stderr)
    status_file = folder / name / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"

    # A control counts only where the miter's own assertion failed
    if control and status == "FAIL" and "create_miter_equiv" not in run.stdout:
        status = "FAIL_OTHER"
    if control:
        passed = status == "FAIL"
        meaning = "difference found" if passed else f"no difference shown ({status})"
    else:
        passed = status == "PASS"
        meaning = "proved equal" if passed else f"not proved ({status})"
    print(f"{'PASS' if passed else 'FAIL'} {name}: {meaning}, {seconds:.0f} s; log {folder / 'sby.log'}",
          flush=True)
    return passed


def run_fft(name, out, timeout):
    began = time.monotonic()
    folder = fft_control.prepare(name, out, timeout)
    with open(folder / "sby.log", "w") as log:
        subprocess.run(["sby", "-f", f"{name}.sby"], cwd=folder, stdout=log, stderr=subprocess.STDOUT)
    return fft_control.verdict(name, folder, (time.monotonic() - began) / 60)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    names = [*KILLS, *PROOFS, *FFT_RUNS]
    parser.add_argument("jobs", nargs="*", help=f"any of {', '.join(names)}, or a run of fft_control.py; "
                                                "all of the first by default")
    parser.add_argument("--simulator", help="command that compiles and runs the testbench, given its "
                                            "sources and plusargs after it; needed by the kills")
    parser.add_argument("--out", default=str(ROOT / "build" / "mutant_proofs" / "lane"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each proof")
    parser.add_argument("-j", "--parallel", type=int, default=3, help="jobs at a time")
    args = parser.parse_args()
    jobs = args.jobs or names
    unknown = [name for name in jobs if name not in names and name not in fft_control.RUNS]
    if unknown:
        parser.error(f"unknown job {', '.join(unknown)}")
    if any(name in KILLS for name in jobs) and not args.simulator:
        parser.error("the kills need --simulator")

    def job(name):
        if name in KILLS:
            return run_kill(name, args.simulator, args.out)
        if name in PROOFS:
            return run_proof(name, args.out, args.timeout)
        return run_fft(name, args.out, args.timeout)

    with concurrent.futures.ThreadPoolExecutor(args.parallel) as pool:
        results = list(pool.map(job, jobs))
    print(f"{results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
