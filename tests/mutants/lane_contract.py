#!/usr/bin/env python3
"""Proves the range lane's frame and output timing from its port rules, and runs the controls."""

import argparse
import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "mutants"

RTL = [
    "rtl/common/rcmc_pkg.sv",
    "rtl/common/rcmc_sine_pkg.sv",
    "rtl/common/rcmc_clock_gate.sv",
    "rtl/common/rcmc_sram_2p256x32.sv",
    "rtl/lane/lane_buffer.sv",
    "rtl/lane/lane_ramp.sv",
    "rtl/lane/lane_fft.sv",
    "rtl/lane/lane_fft_butterfly.sv",
    "rtl/lane/lane_fft_sram_delay.sv",
    "rtl/lane/lane_fft_twiddle.sv",
    "rtl/lane/lane_power.sv",
    "rtl/lane/rcmc_lane.sv",
]

# Registers of the data path, none of which may be left once the lane's outputs are cut
DATA_REGISTERS = [
    "u_lane.sample_data_q", "u_lane.delta", "u_lane.u_buffer.write_data", "u_lane.u_buffer.read_data_q",
    "u_lane.u_buffer.out_data", "u_lane.u_ramp.phase", "u_lane.u_ramp.out_re", "u_lane.u_fft.input_re",
    "u_lane.u_fft.drain_count", "u_lane.u_fft.g_stage[0].u_half.g_sram_delay.u_delay.pointer",
    "u_lane.u_power.power", "u_lane.u_power.odd_word",
]

# A proof runs k-induction with the invariants that make the property inductive, or PDR. A
# control looks for a counterexample by bounded model checking, in half clock periods, from a
# reset with the samples of two beams after it and starts and drops only right after each beam
# and 256 cycles after the first (lane_control_stimulus).
JOBS = {
    "lane_contract_frame": dict(prop="FRAME", defines=["FRAME_INVARIANTS"], engine="smtbmc z3", depth=4),
    "lane_contract_latency": dict(prop="LATENCY", defines=["FRAME_INVARIANTS", "LATENCY_INVARIANTS"],
                                  engine="smtbmc z3", depth=4),
    "lane_contract_frame_spacing_only": dict(prop="FRAME", defines=["FRAME_INVARIANTS", "SPACING_ONLY"],
                                             engine="smtbmc z3", depth=4),
    "lane_contract_latency_spacing_only": dict(prop="LATENCY",
                                               defines=["FRAME_INVARIANTS", "LATENCY_INVARIANTS", "SPACING_ONLY"],
                                               engine="smtbmc z3", depth=4),
    "lane_contract_promises": dict(prop="PROMISES", engine="abc pdr"),
    "lane_contract_model_latency": dict(prop="LATENCY", model=True, defines=["MODEL_INVARIANTS"],
                                        engine="smtbmc z3", depth=4),
    "lane_contract_promises_early_drop": dict(prop="PROMISES", patch="lane_contract_early_drop.patch", depth=600),
    "lane_contract_back_to_back": dict(prop="BACK_TO_BACK", depth=800),
    "lane_contract_frame_short_read": dict(prop="FRAME", patch="lane_contract_short_read.patch", depth=1000),
    "lane_contract_frame_no_spacing": dict(prop="FRAME", defines=["NO_START_SPACING"], depth=1400),
    "lane_contract_latency_early_start": dict(prop="LATENCY", patch="lane_contract_early_start.patch", depth=1000),
    "lane_contract_model_latency_early": dict(prop="LATENCY", model=True, patch="lane_contract_model_hold.patch",
                                              depth=1000),
}

PROPERTY_CELLS = {"FRAME": "u_frame", "LATENCY": "u_latency", "PROMISES": "u_promises",
                  "BACK_TO_BACK": "u_back_to_back"}


# The top's timing model of the lane stands in for rcmc_lane, so that the same latency property
# shows that the model gives its words exactly when the lane does
MODEL = "top_contract_lane.sv"
MODEL_DATA_REGISTERS = ["u_lane.sample_data_q", "u_lane.u_buffer.write_data", "u_lane.u_buffer.read_data_q",
                        "u_lane.u_buffer.out_data"]


def sby_text(job, timeout):
    control = "engine" not in job
    defines = [job["prop"], *job.get("defines", []), *(["CONTROL"] if control else [])]
    define = " ".join(f"-D {name}" for name in defines)
    rtl = [MODEL if name == "rtl/lane/rcmc_lane.sv" else name for name in RTL] if job.get("model") else RTL
    files = " ".join(["clock_gate_model.v", *rtl, "lane_contract_path.sv"])
    return f"""[options]
mode {"bmc" if control else "prove"}
multiclock on
timeout {timeout}
{f"depth {job['depth']}" if "depth" in job else ""}

[engines]
{"abc bmc3" if control else job["engine"]}

[script]
read_verilog -sv -lib sram_boxes.v
read_verilog -formal {define} rules.v lane_contract_rules.v
read_slang --top lane_contract_path --ignore-assertions {define} {files}
hierarchy -top lane_contract_path
proc
flatten
tee -q -o all_registers.txt select -list t:$dff t:$adff t:$dffe t:$adffe t:$aldff t:$dlatch t:$ff %x:+[Q] t:* %d
delete t:RM_IHPSG13_*
setundef -undriven -anyseq
opt_clean
tee -q -o registers.txt select -list t:$dff t:$adff t:$dffe t:$adffe t:$aldff t:$dlatch t:$ff %x:+[Q] t:* %d
stat

[files]
sram_boxes.v
rules.v
lane_contract_rules.v
clock_gate_model.v
lane_contract_path.sv
rtl
{MODEL if job.get("model") else ""}
"""


def run_job(name, out, timeout):
    job = JOBS[name]
    patch = job.get("patch")
    control = "engine" not in job
    folder = pathlib.Path(out) / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)

    shutil.copytree(ROOT / "rtl", folder / "rtl")
    for model in ("sram_boxes.v", "rules.v", "lane_contract_rules.v", "clock_gate_model.v", "lane_contract_path.sv",
                  MODEL):
        shutil.copy(HERE / model, folder / model)
    if patch:
        subprocess.run(["patch", "-s", "-p1", "-d", str(folder), "-i", str(HERE / patch)], check=True)
    (folder / f"{name}.sby").write_text(sby_text(job, timeout))

    began = time.monotonic()
    run = subprocess.run(["sby", "-f", f"{name}.sby"], cwd=folder, capture_output=True, text=True)
    seconds = time.monotonic() - began
    (folder / "sby.log").write_text(run.stdout + run.stderr)
    status_file = folder / name / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"

    # Cone of influence: the data path must have dropped out
    def register_list(file_name):
        path = folder / name / "src" / file_name
        names = path.read_text().split() if path.exists() else []
        return [wire.split("/", 1)[1].replace("$driver$", "") for wire in names]

    def holds(registers, data):
        return any(wire == data or wire.startswith(data + "[") for wire in registers)

    registers = register_list("registers.txt")
    everything = register_list("all_registers.txt")
    data_registers = MODEL_DATA_REGISTERS if job.get("model") else DATA_REGISTERS
    missing = [data for data in data_registers if not holds(everything, data)]
    left = [data for data in data_registers if holds(registers, data)]
    if not registers or missing or left:
        status = f"CONE(left {', '.join(left) or 'none'}, not found {', '.join(missing) or 'none'})"

    # Every port rule of the job must have reached the model: the core clock's, the lane's five
    # less those that the job leaves out, and a control's three of its stimulus
    defines = job.get("defines", [])
    expected = 1 + (1 if "SPACING_ONLY" in defines else 5) - ("NO_START_SPACING" in defines) + 3 * control
    stats = [path.read_text() for path in (folder / name / "model").glob("design_*.log")]
    counts = {int(count) for text in stats for count in re.findall(r"(\d+)\s+\$assume\b", text)}
    if counts != {expected}:
        status = f"ASSUMPTIONS({sorted(counts)} in the model, {expected} expected)"

    # A control counts only where the property itself failed
    if control and status == "FAIL":
        failed = re.findall(r"failed assertion (\S+)", run.stdout)
        if not failed or not all(f"flatten_{PROPERTY_CELLS[job['prop']]}__assert" in cell for cell in failed):
            status = "FAIL_OTHER"

    if not control:
        passed = status == "PASS"
        meaning = "proved" if passed else f"not proved ({status})"
    else:
        passed = status == "FAIL"
        meaning = "counterexample found" if passed else f"no counterexample ({status})"
    print(f"{'PASS' if passed else 'FAIL'} {name}: {meaning}, {seconds:.0f} s, "
          f"{len(registers)} register wires; log {folder / 'sby.log'}", flush=True)
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("jobs", nargs="*", help=f"any of {', '.join(JOBS)}; all by default")
    parser.add_argument("--out", default=str(ROOT / "build" / "mutant_proofs"))
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each job")
    parser.add_argument("-j", "--parallel", type=int, default=1, help="jobs at a time")
    args = parser.parse_args()
    unknown = [name for name in args.jobs if name not in JOBS]
    if unknown:
        parser.error(f"unknown job {', '.join(unknown)}")

    with concurrent.futures.ThreadPoolExecutor(args.parallel) as pool:
        results = list(pool.map(lambda name: run_job(name, args.out, args.timeout), args.jobs or JOBS))
    print(f"{results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
