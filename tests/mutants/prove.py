#!/usr/bin/env python3
"""Proves a surviving mutant equal to the RTL, or shows that a control mutant is not."""

import argparse
import pathlib
import shutil
import subprocess
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "mutants"
PROOFS = tomllib.loads((HERE / "proofs.toml").read_text())


def copy_design(folder, patch):
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    for name in ("clock_gate_model.v", *[path.name for path in HERE.glob("*.sv")]):
        shutil.copy(HERE / name, folder / name)
    if patch:
        subprocess.run(["patch", "-s", "-p1", "-d", str(folder), "-i", str(HERE / patch)], check=True)


def read_design(proof, side, control):
    files = " ".join(f"{side}/{name}" for name in ["clock_gate_model.v", *proof["files"]])
    define = "-D CONTRACT " if side == "gold" else "-D MUTANT "
    define += "".join(f"--blackboxed-module {box} " for box in proof.get("boxes", []))
    if control:
        define += "-D PORTS_ONLY "
    else:
        define += "".join(f"-D {name} " for name in proof.get("defines", []))
    lines = [
        "read_verilog -sv sram_models.v" if proof.get("sram_models") else "read_verilog -sv -lib sram_boxes.v",
        "read_verilog -formal rules.v",
        f"read_slang --top {proof['top']} --ignore-assertions {define}{files}",
        f"hierarchy -top {proof['top']}",
        "proc",
        "opt_dff -nodffe -nosdff",
        "opt_expr -mux_undef",
        "flatten",
        "memory_map",
        "opt_expr -mux_undef",
        "opt_clean",
        "setundef -zero",
        "setundef -zero -init",
    ]

    # A cut signal's driver becomes an output that the miter compares, and its readers take an
    # input that both sides share. SRAMs are turned into ports in the same way.
    for signal in proof.get("cut", []):
        lines.append(f"expose -cut w:{signal}")
    if proof.get("evert_srams", False):
        lines.append("expose -evert t:RM_IHPSG13_*")
    for box in proof.get("boxes", []):
        lines.append(f"expose -evert t:{box}")

    # Box pins that the harness compares in another form
    for signal in proof.get("uncompared", []):
        lines.append(f"delete -port w:{signal}")

    # Every register but the mutated ones is compared too, which makes the miter inductive. A
    # control compares the ports alone, so that its difference is one that the ports show.
    # An empty list compares every register.
    if "unequal" in proof and not control:
        unequal = "".join(f" w:{name}" for name in proof["unequal"])
        unions = " %u" * (len(proof["unequal"]) - 1)
        difference = " %d" if proof["unequal"] else ""
        lines.append(f"expose -dff w:*{unequal}{unions}{difference}")
    lines += [f"rename {proof['top']} {side}", f"design -stash {side}"]
    return "\n".join(lines)


def sby_text(proof, control):
    # The gold side carries the harness's assumptions; the gate side is compared at every step
    lines = [
        "[options]",
        "mode bmc" if control else "mode prove",
        "multiclock on",
        "aigsmt z3",
        f"timeout {proof.get('timeout', 1800)}",
        f"depth {proof.get('control_depth', 40) if control else proof.get('depth', 20)}",
        "",
        "[engines]",
        "smtbmc z3" if control else proof.get("engine", "abc pdr"),
        "",
        "[script]",
        read_design(proof, "gold", control),
        read_design(proof, "gate", control),
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        "miter -equiv -flatten -make_assert gold gate miter",
        "hierarchy -top miter",
        "setundef -zero -init",
        "",
        "[files]",
        "sram_boxes.v",
        "sram_models.v",
        "rules.v",
        "gold",
        "gate",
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

    copy_design(folder / "gold", None)
    copy_design(folder / "gate", proof["control"] if control else proof.get("patch"))
    for model in ("sram_boxes.v", "sram_models.v", "rules.v"):
        shutil.copy(HERE / model, folder / model)
    (folder / f"{name}.sby").write_text(sby_text(proof, control))

    run = subprocess.run(["sby", "-f", f"{name}.sby"], cwd=folder, capture_output=True, text=True)
    (folder / "sby.log").write_text(run.stdout + run.stderr)
    status_file = folder / name / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"

    # A control counts only where the miter's own assertion failed, not an invariant
    if control and status == "FAIL" and "create_miter_equiv" not in run.stdout:
        status = "FAIL_OTHER"

    # Only a closed proof passes; a control passes only when a difference is found
    if control:
        passed = status == "FAIL"
        meaning = "difference found" if passed else f"no difference shown ({status})"
    else:
        passed = status == "PASS"
        meaning = "proved equal" if passed else f"not proved ({status})"
    print(f"{'PASS' if passed else 'FAIL'} {name}: {meaning}; log {folder / 'sby.log'}", flush=True)
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("proof", nargs="?", choices=sorted(PROOFS))
    parser.add_argument("--control", action="store_true",
                        help="apply the proof's control mutant, which must be shown different")
    parser.add_argument("--all", action="store_true", help="every proof and every control")
    parser.add_argument("--out", default=str(ROOT / "build" / "mutant_proofs"))
    args = parser.parse_args()

    if args.all:
        for key in PROOFS:
            if "superseded" in PROOFS[key]:
                print(f"NOT RUN {key}: {PROOFS[key]['superseded']}")
        current = [key for key in PROOFS if "superseded" not in PROOFS[key]]
        jobs = [(key, False) for key in current] + [(key, True) for key in current if "control" in PROOFS[key]]
    elif args.proof:
        jobs = [(args.proof, args.control)]
    else:
        parser.error("name a proof or give --all")

    results = [run_proof(key, control, args.out) for key, control in jobs]
    print(f"{results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
