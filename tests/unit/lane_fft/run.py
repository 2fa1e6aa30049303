#!/usr/bin/env python3
"""Runs the lane_fft unit test in Verilator; exits 0 only on a PASS line from the testbench."""

import argparse
import os
import shutil
import subprocess
import sys

sys.dont_write_bytecode = True
import fft_golden  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))

SOURCES = [
    "rtl/common/rcmc_pkg.sv",
    "rtl/common/rcmc_sine_pkg.sv",
    "rtl/common/rcmc_clock_gate.sv",
    "rtl/common/rcmc_sram_2p256x32.sv",
    "rtl/lane/lane_fft_sram_delay.sv",
    "rtl/lane/lane_fft_butterfly.sv",
    "rtl/lane/lane_fft_twiddle.sv",
    "rtl/lane/lane_fft.sv",
    "tests/unit/lane_fft/tb_lane_fft.sv",
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "fft", "unit"),
                        help="scratch folder")
    parser.add_argument("--wrong-expectation", action="store_true",
                        help="flip one expected bit, to see the test fail")
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        print("FAIL: verilator not found")
        return 1
    os.makedirs(args.build, exist_ok=True)
    cycles, frames = fft_golden.write_vectors(args.build, args.wrong_expectation)

    build = [
        "verilator", "--binary", "--timing", "--assert", "-j", "4",
        "--top-module", "tb_lane_fft", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--Mdir", os.path.join(args.build, "obj"),
        "-f", os.path.join(ROOT, "sim", "kit_models.f"),
        os.path.join(ROOT, "sim", "kit_models.vlt"),
    ] + [os.path.join(ROOT, name) for name in SOURCES]
    result = subprocess.run(build, cwd=args.build, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:], result.stderr[-4000:])
        print("FAIL: the build failed")
        return 1

    run = [os.path.join(args.build, "obj", "Vtb_lane_fft"), f"+cycles={cycles}", f"+frames={frames}"]
    try:
        result = subprocess.run(run, cwd=args.build, capture_output=True, text=True, timeout=60)
    except subprocess.TimeoutExpired:
        print("FAIL: the simulation timed out")
        return 1
    print(result.stdout, end="")
    print(result.stderr, end="", file=sys.stderr)
    passed = result.returncode == 0 and any(line.startswith("PASS") for line in result.stdout.splitlines())
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
