#!/usr/bin/env python3
"""Proves the stacker's contract and the lanes' port rules on the top, and shows each control failing."""

import argparse
import json
import os
import pathlib
import shutil
import subprocess
import sys
import time
import tomllib

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "mutants"
SETTINGS = tomllib.loads((HERE / "top_contract.toml").read_text())
PROOFS = SETTINGS["proof"]

COMMON = ["rtl/common/rcmc_pkg.sv", "rtl/common/rcmc_sine_pkg.sv", "rtl/common/rcmc_clock_gate.sv",
          "rtl/common/rcmc_reset_sync.sv", "rtl/common/rcmc_sync.sv",
          "rtl/common/rcmc_sram_1p1024x64.sv", "rtl/common/rcmc_sram_2p256x32.sv"]
LANE = ["rtl/lane/lane_buffer.sv", "rtl/lane/lane_ramp.sv", "rtl/lane/lane_fft.sv",
        "rtl/lane/lane_fft_butterfly.sv", "rtl/lane/lane_fft_sram_delay.sv",
        "rtl/lane/lane_fft_twiddle.sv", "rtl/lane/lane_power.sv", "rtl/lane/rcmc_lane.sv"]
LANE_MODEL = ["rtl/lane/lane_buffer.sv", "top_contract_lane.sv"]
TOP = ["rtl/top/rcmc_link_rx.sv", "rtl/top/rcmc_mapper.sv", "rtl/top/rcmc_dispatch.sv",
       "rtl/top/rcmc_scheduler.sv", "rtl/top/rcmc_stacker.sv", "rtl/top/rcmc_bank_rmw.sv",
       "rtl/top/rcmc_drain.sv", "rtl/top/rcmc_async_fifo.sv", "rtl/top/rcmc_packetizer.sv",
       "rtl/top/rcmc.sv", "top_contract.sv"]
MODEL_FILES = ["sram_boxes.v", "top_contract_gate.v", "rules.v", "top_contract_rules.v", "top_contract.sv",
               "top_contract_lane.sv"]


def prepare(folder, proof, patch):
    # A control checks the properties alone, so that only a broken property counts, unless its
    # counterexample from reset is too deep for bounded model checking
    keep = proof.get("control_invariants", False)
    defines = [define for define in proof["defines"]
               if not (patch and not keep and define.endswith("INVARIANTS"))]
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    for name in MODEL_FILES:
        shutil.copy(HERE / name, folder / name)
    if patch:
        subprocess.run(["patch", "-s", "-p1", "-d", str(folder), "-i", str(HERE / patch)], check=True)

    files = COMMON + (LANE_MODEL if proof.get("lane_model", False) else LANE) + TOP
    config = {
        "top": "top_contract",
        "defines": defines,
        "files": files,
        "cut": SETTINGS["cut"] + proof.get("cut", []),
        "absent": SETTINGS["absent"],
    }
    (folder / "config.json").write_text(json.dumps(config, indent=1))


def sby_text(proof, control):
    # A control looks for a counterexample from reset by bounded model checking
    engine = proof.get("control_engine", "smtbmc yices") if control else proof["engine"]
    lines = [
        "[options]",
        "mode bmc" if control else "mode prove",
        "multiclock off",
        f"depth {proof.get('control_depth', 40) if control else proof.get('depth', 20)}",
        f"timeout {proof.get('timeout', 1800)}",
        "",
        "[engines]",
        engine,
        "",
        "[script]",
        "read_rtlil model.il",
        "prep -top top_contract",
        "setundef -anyseq",
        "",
        "[files]",
        "model.il",
        "",
    ]
    return "\n".join(lines)


def run_proof(key, control, out):
    proof = PROOFS[key]
    name = key + ("_control" if control else "")
    folder = pathlib.Path(out) / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    prepare(folder, proof, proof["control"] if control else None)
    start = time.monotonic()

    # Model: one clock, clock gates as enables, cuts, and only the properties' cone left
    model = subprocess.run(["yosys", "-q", "-l", "model.log", "-y", str(HERE / "top_contract_model.py")],
                           cwd=folder, capture_output=True, text=True,
                           env={**os.environ, "TOP_CONTRACT_CONFIG": "config.json",
                                "TMPDIR": "/tmp"})
    (folder / "model.out").write_text(model.stdout + model.stderr)
    if model.returncode != 0 or not (folder / "model.il").exists():
        status = "ERROR"
    else:
        (folder / f"{name}.sby").write_text(sby_text(proof, control))
        run = subprocess.run(["sby", "-f", f"{name}.sby"], cwd=folder, capture_output=True, text=True)
        (folder / "sby.log").write_text(run.stdout + run.stderr)
        status_file = folder / name / "status"
        status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    seconds = time.monotonic() - start

    # Only a closed proof passes, and a control passes only on a counterexample
    if control:
        passed = status == "FAIL"
        meaning = "counterexample found" if passed else f"no counterexample ({status})"
    else:
        passed = status == "PASS"
        meaning = "proved" if passed else f"not proved ({status})"
    print(f"{'PASS' if passed else 'FAIL'} {name}: {meaning} in {seconds:.0f} s; log {folder / 'sby.log'}",
          flush=True)
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("proof", nargs="*", help="proofs to run, every proof if none is named")
    parser.add_argument("--control", action="store_true", help="run the named proofs' controls only")
    parser.add_argument("--all", action="store_true", help="every proof and every control")
    parser.add_argument("--out", default=str(ROOT / "build" / "mutant_proofs"))
    args = parser.parse_args()

    for key in args.proof:
        if key not in PROOFS:
            parser.error(f"no proof {key}")
    keys = args.proof or list(PROOFS)
    if args.all:
        jobs = [(key, False) for key in keys] + [(key, True) for key in keys if "control" in PROOFS[key]]
    else:
        jobs = [(key, args.control) for key in keys if not args.control or "control" in PROOFS[key]]

    results = [run_proof(key, control, args.out) for key, control in jobs]
    print(f"{results.count(True)} passed, {results.count(False)} failed")
    return 0 if results and all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
