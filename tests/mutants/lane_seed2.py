#!/usr/bin/env python3
"""Kills and proofs of the range lane's survivors of the second mutant draw, each with its control."""

import argparse
import concurrent.futures
import pathlib
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "mutants"
sys.path.insert(0, str(HERE))

import fft_control  # noqa: E402
import lane_mutants  # noqa: E402

# Survivors that a unit test of the lane catches: the target of tests/unit/lane that must pass on
# the RTL and fail on the mutant
KILLS = {
    "lane_s2_m4_square_im": "power",
    "lane_s2_m102_delta": "lane",
    "lane_s2_m103_two_releases": "buffer",
}

# Miter proofs on the beam buffer. Registers under "unequal" are left out of the comparison and the
# aid output compares them where they must match; those under "free" also start free in the
# mutant, as after power-up. A control compares ports and SRAM pins alone by bounded model checking
# and passes only when they differ.
HARNESS = "lane_seed2_buffer_path"
FILES = ["clock_gate_model.v", "rtl/common/rcmc_pkg.sv", "rtl/common/rcmc_clock_gate.sv",
         "rtl/common/rcmc_sram_2p256x32.sv", "rtl/lane/lane_buffer.sv", f"{HARNESS}.sv"]
COUNT = ["u_buffer.beams_waiting", "u_buffer.oldest_half"]
PENDING = ["u_buffer.release_pending"]

PROOFS = {
    "lane_s2_m0_last_sample": dict(patch="lane_s2_m0_last_sample.patch", unequal=COUNT,
                                   defines=["AID_LAST_SAMPLE"], engine="smtbmc z3", depth=6),
    "lane_s2_m0_last_sample_control": dict(patch="lane_s2_m0_control.patch", control=True, depth=600),
    "lane_s2_m14_release_pending": dict(patch="lane_s2_m14_release_pending.patch", unequal=PENDING,
                                        free=PENDING, defines=["AID_PENDING", "RESET_EDGES=1"],
                                        engine="smtbmc z3", depth=8),
    "lane_s2_m14_release_pending_control": dict(patch="lane_s2_m14_release_pending.patch", free=PENDING,
                                                defines=["RESET_EDGES=0"], control=True, depth=40),
}

# The FFT's clock enable and clk registers under mutant 104, as for mutant 5. Its control is
# lane_m5_cover_control of lane_mutants.py, which checks the same property.
fft_control.RUNS["lane_s2_m104_cover"] = ("pair", ["lane_s2_m104_drain_count.patch"],
                                          [fft_control.POINTER, "drain_count"], False)
FFT_RUNS = ["lane_s2_m104_cover"]


# Kills

def run_kill(name, target, out):
    folder = pathlib.Path(out) / name
    if folder.exists():
        shutil.rmtree(folder)
    passed = True
    for side, patch in (("rtl", None), ("mutant", f"{name}.patch")):
        copy = folder / side
        lane_mutants.copy_rtl(copy, patch)
        lane_mutants.drop_assertions(copy / "rtl")
        shutil.copytree(ROOT / "sim", copy / "sim")
        shutil.copytree(ROOT / "tests" / "unit" / "lane", copy / "tests" / "unit" / "lane")

        began = time.monotonic()
        run = subprocess.run(["make", "-C", str(copy / "tests" / "unit" / "lane"), target],
                             capture_output=True, text=True, timeout=1200)
        log = folder / f"{side}_{target}.log"
        log.write_text(run.stdout + run.stderr)
        seconds = time.monotonic() - began

        # The mutant must fail on a check of the testbench, which stops at its first error, and not
        # on a build error
        verdicts = [line for line in (run.stdout + run.stderr).splitlines()
                    if "PASS tb_" in line or "FAIL tb_" in line or "%Error: tb_" in line]
        verdict = verdicts[0].strip() if verdicts else "no verdict"
        if side == "rtl":
            expected = run.returncode == 0 and "PASS tb_" in verdict
        else:
            expected = run.returncode != 0 and ("FAIL tb_" in verdict or "%Error: tb_" in verdict)
        passed = passed and expected
        meaning = "caught" if side == "mutant" and expected else "passes" if run.returncode == 0 else "fails"
        print(f"{'PASS' if expected else 'FAIL'} {name} {side} {target}: {meaning} ({verdict}), "
              f"{seconds:.0f} s; log {log}", flush=True)
    return passed


# Buffer proofs

def read_side(proof, side):
    control = proof.get("control", False)
    files = " ".join(f"{side}/{name}" for name in FILES)
    defines = ["CONTRACT"] if side == "gold" else ["MUTANT"]
    defines += [name for name in proof.get("defines", []) if not control or name.startswith("RESET_")]
    if control:
        defines.append("PORTS_ONLY")
    define = " ".join(f"-D {name}" for name in defines)
    lines = [
        "read_verilog -sv -lib sram_boxes.v",
        "read_verilog -formal rules.v lane_buffer_rules.v lane_seed2_rules.v",
        f"read_slang --top {HARNESS} --ignore-assertions {define} {files}",
        f"hierarchy -top {HARNESS}",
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
    if side == "gate":
        lines += [f"setattr -unset init w:{name}" for name in proof.get("free", [])]
    if not control:
        unequal = proof.get("unequal", [])
        names = " ".join(f"w:{name}" for name in unequal)
        unions = " %u" * (len(unequal) - 1)
        lines.append(f"expose -dff w:* {names}{unions} %d")
    lines += [f"rename {HARNESS} {side}", f"design -stash {side}"]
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
        "lane_seed2_rules.v",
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
        lane_mutants.copy_rtl(folder / side, patch)
        for model in ("clock_gate_model.v", f"{HARNESS}.sv"):
            shutil.copy(HERE / model, folder / side / model)
    for model in ("sram_boxes.v", "rules.v", "lane_buffer_rules.v", "lane_seed2_rules.v"):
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    names = [*KILLS, *PROOFS, *FFT_RUNS]
    parser.add_argument("jobs", nargs="*", help=f"any of {', '.join(names)}; all by default")
    parser.add_argument("--out", default=str(ROOT / "build" / "mutant_proofs" / "lane_seed2"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each proof")
    parser.add_argument("-j", "--parallel", type=int, default=3, help="jobs at a time")
    args = parser.parse_args()
    jobs = args.jobs or names
    unknown = [name for name in jobs if name not in names]
    if unknown:
        parser.error(f"unknown job {', '.join(unknown)}")

    def job(name):
        if name in KILLS:
            return run_kill(name, KILLS[name], args.out)
        if name in PROOFS:
            return run_proof(name, args.out, args.timeout)
        return lane_mutants.run_fft(name, args.out, args.timeout)

    with concurrent.futures.ThreadPoolExecutor(args.parallel) as pool:
        results = list(pool.map(job, jobs))
    print(f"{results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
