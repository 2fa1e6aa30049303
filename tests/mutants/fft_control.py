#!/usr/bin/env python3
"""Proves the FFT's clock enable and clk registers for mutant 17, and shows each proof failing on a control."""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "mutants"

FILES = ["clock_gate_model.v", "rtl/common/rcmc_pkg.sv", "rtl/common/rcmc_sine_pkg.sv",
         "rtl/common/rcmc_clock_gate.sv", "rtl/common/rcmc_sram_2p256x32.sv", "rtl/lane/lane_fft.sv",
         "rtl/lane/lane_fft_butterfly.sv", "rtl/lane/lane_fft_sram_delay.sv",
         "rtl/lane/lane_fft_twiddle.sv"]

# The SRAM delay's word pointer is the one clk register that reads enable
POINTER = "g_stage[0].u_half.g_sram_delay.u_delay.pointer"

# Stages of the FFT in chain order, with a butterfly's delay; a twiddle has none. Each stage's
# position trails the previous one by the delay plus its register.
CHAIN = []
for stage in range(4):
    size = 256 >> (2 * stage)
    CHAIN += [(f"g_stage[{stage}].u_half", size // 2), (f"g_stage[{stage}].u_quarter", size // 4)]
    if stage < 3:
        CHAIN.append((f"g_stage[{stage}].g_twiddle.u_twiddle", 0))

# Each run: its property, the patches of the copy under test, the registers left out, and whether
# it must fail
MUTANT = "m17_drain_count.patch"
RUNS = {
    "fft_control_idle": ("idle", [], [POINTER], False),
    "fft_control_idle_control": ("idle", ["fft_control_short_drain.patch"], [POINTER], True),
    "fft_control_mutant": ("pair", [MUTANT], [POINTER, "drain_count"], False),
    "fft_control_mutant_control": ("pair", [MUTANT, "fft_control_lost_drain.patch"], [POINTER, "drain_count"], True),
    "fft_control_mutant_pointer": ("pair", [MUTANT], ["drain_count"], True),
}

STATE_CELLS = ("$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$sdff",
               "$sdffe", "$sdffce", "$dlatch", "$adlatch", "$dlatchsr", "$mem_v2", "$memwr_v2",
               "$memrd_v2")


def copy_design(folder, patches):
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    shutil.copy(HERE / "clock_gate_model.v", folder / "clock_gate_model.v")
    for patch in patches:
        subprocess.run(["patch", "-s", "-p1", "-d", str(folder), "-i", str(HERE / patch)], check=True)


def read_lines(side, top, defines):
    files = " ".join(f"{side}/{name}" for name in FILES)
    define = "".join(f"-D {name} " for name in defines)
    return [
        "read_verilog -formal rules.v",
        "read_verilog -formal fft_control.v",
        "read_verilog -sv -lib sram_boxes.v",
        f"read_slang --top {top} --ignore-assertions {define}{files} {side}/fft_control_side.sv",
    ]


def registers_of(folder, side):
    """Lists the state of lane_fft from its flattened netlist, split by clock."""
    stub = "module fft_control_side; endmodule\n"
    (folder / side / "fft_control_side.sv").write_text(stub)
    script = read_lines(side, "lane_fft", []) + [
        "hierarchy -top lane_fft",
        "proc",
        "flatten",
        f"write_json {side}/netlist.json",
    ]
    (folder / f"{side}_netlist.ys").write_text("\n".join(script) + "\n")
    run = subprocess.run(["yosys", "-q", "-l", f"{side}_netlist.log", "-s", f"{side}_netlist.ys"],
                         cwd=folder, capture_output=True, text=True)
    if run.returncode != 0:
        raise RuntimeError(f"netlist of {side} not read: see {folder / (side + '_netlist.log')}")
    module = json.loads((folder / side / "netlist.json").read_text())["modules"]["lane_fft"]

    names = {}
    for name, net in module["netnames"].items():
        names.setdefault(tuple(net["bits"]), []).append((net.get("hide_name", 0), name))

    # The reader drives a register's named wire through a buffer
    buffers = {}
    for cell in module["cells"].values():
        if cell["type"] == "$buf":
            buffers.setdefault(tuple(cell["connections"]["A"]), []).append(tuple(cell["connections"]["Y"]))

    source = {}
    for cell in module["cells"].values():
        if cell["type"] == "$buf":
            source.update(zip(cell["connections"]["Y"], cell["connections"]["A"]))

    def root(bit):
        while bit in source:
            bit = source[bit]
        return bit

    def public_names(bits):
        found = sorted(name for hidden, name in names.get(bits, []) if not hidden)
        for driven in buffers.get(bits, []):
            found += public_names(driven)
        return found
    ports = module["ports"]
    clk = ports["clk"]["bits"][0]
    rst_n = ports["rst_n"]["bits"][0]

    # A clk register must be reset to a constant by rst_n; anything else on clk stops the run
    control = {}
    gated = []
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        if kind not in STATE_CELLS and not kind.startswith("RM_IHPSG13_"):
            continue
        clock = root(cell["connections"].get("CLK", [None])[0])
        if clock != clk or "latch" in kind:
            gated.append(kind)
            continue
        q = tuple(cell["connections"]["Q"])
        public = public_names(q)
        if not public:
            raise RuntimeError(f"clk register {cell_name} has no name of its own")
        if kind == "$aldff" and [root(bit) for bit in cell["connections"]["ALOAD"]] == [rst_n] \
                and int(cell["parameters"]["ALOAD_POLARITY"], 2) == 0:
            value = cell["connections"]["AD"]
        elif kind == "$adff" and [root(bit) for bit in cell["connections"]["ARST"]] == [rst_n] \
                and int(cell["parameters"]["ARST_POLARITY"], 2) == 0:
            value = list(cell["parameters"]["ARST_VALUE"][::-1])
        else:
            raise RuntimeError(f"clk register {public[0]} ({kind}) has no asynchronous reset by rst_n")
        if any(bit not in ("0", "1") for bit in value):
            raise RuntimeError(f"clk register {public[0]} resets to a signal")
        control[public[0]] = "".join(reversed(value))
    return control, gated, len(ports["in_re"]["bits"])


def side_text(registers, data_width):
    references = ",\n    ".join(f"u_fft.{name}" for name in registers)
    width = sum(len(value) for value in registers.values())

    # Lemma ports list the last stage first, as a concatenation does
    lags = []
    lag = 0
    for _, delay in CHAIN:
        lag += delay + 1
        lags.append(lag)
    chain = list(reversed(CHAIN))
    chain_flags = f"{len(CHAIN)}'b" + "".join("1" if delay else "0" for _, delay in chain)
    chain_valid = ",\n      ".join(f"u_fft.{name}.out_valid" if delay else "1'b0" for name, delay in chain)
    chain_positions = ",\n      ".join(f"u_fft.{name}.out_position" for name, _ in chain)
    chain_lags = ", ".join(f"9'd{lag}" for lag in reversed(lags))
    return f"""// Written by fft_control.py from the netlist of lane_fft
module fft_control_side
  import rcmc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  input  logic signed [{data_width - 1}:0] in_re,
  input  logic signed [{data_width - 1}:0] in_im,
  output logic enable,
  output logic [{width - 1}:0] registers
);

  lane_fft u_fft (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_re     (in_re),
    .in_im     (in_im),
    .out_valid (),
    .out_re    (),
    .out_im    ()
  );

  assign enable = u_fft.enable;
  assign registers = {{
    {references}
  }};

  clock_toggles u_core_clock (
    .clock (clk)
  );

`ifdef LEMMAS
  fft_control_lemmas u_lemmas (
    .drain_count    (u_fft.drain_count),
    .drain_cycles   (u_fft.DRAIN_CYCLES),
    .input_valid    (u_fft.input_valid),
    .input_position (u_fft.input_position),
    .has_valid      ({chain_flags}),
    .valid          ({{
      {chain_valid}
    }}),
    .positions      ({{
      {chain_positions}
    }}),
    .lags           ({{{chain_lags}}})
  );
`endif

`ifdef SCENARIO
  fft_control_scenario u_scenario (
    .rst_n    (rst_n),
    .in_valid (in_valid)
  );
`endif

`ifdef CONTRACT
  fft_rules u_rules (
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .input_valid    (u_fft.input_valid),
    .input_position (u_fft.input_position)
  );
`endif

endmodule
"""


def cone_lines(name):
    # The SRAM's read data becomes a free input, and every register that no property reads is
    # removed with it. The asserts stop the run if a gated register, a latch or an SRAM is left.
    return [
        "proc",
        "flatten",
        "cutpoint t:RM_IHPSG13_*",
        "opt_clean",
        "select -assert-none t:RM_IHPSG13_* t:$anyseq %u",
        "select -assert-none t:$dff t:$dffe t:$dlatch t:$mem_v2 t:$memwr_v2 t:$memrd_v2 %u %u %u %u %u",
        f"tee -o {name}_cone.txt select -list t:$aldff t:$adff %u",
    ]


def sby_text(name, kind, control, width, data_width, reset, timeout):
    # The idle proof closes by k-induction on its lemmas, the pair by PDR. A control runs its
    # one trace to past the failure.
    if control:
        options = ["mode bmc", "depth 1100", "skip 400"]
        engine = "smtbmc yices"
    elif kind == "idle":
        options = ["mode prove", "depth 4"]
        engine = "smtbmc z3"
    else:
        options = ["mode prove"]
        engine = "abc pdr"
    defines = ["CONTRACT", "SCENARIO"] if control else ["CONTRACT"]
    lines = [
        "[options]",
        *options,
        "multiclock on",
        "aigsmt z3",
        f"timeout {timeout}",
        "",
        "[engines]",
        engine,
        "",
        "[script]",
    ]
    if kind == "idle":
        lines += read_lines("gold", "fft_control_side", defines + ["LEMMAS"])
        lines += [
            f"chparam -set WIDTH {width} -set DATA_WIDTH {data_width} -set RESET {width}'b{reset} fft_control_idle",
            "hierarchy -top fft_control_idle",
            *cone_lines("gold"),
        ]
    else:
        for side in ("gold", "gate"):
            lines += read_lines(side, "fft_control_side", defines if side == "gold" else [])
            lines += [
                "hierarchy -top fft_control_side",
                *cone_lines(side),
                f"rename fft_control_side {side}",
                f"design -stash {side}",
            ]
        lines += [
            "design -copy-from gold -as gold gold",
            "design -copy-from gate -as gate gate",
            "read_verilog -formal fft_control.v",
            f"chparam -set WIDTH {width} -set DATA_WIDTH {data_width} fft_control_pair",
            "hierarchy -top fft_control_pair",
            "proc",
            "flatten",
            "opt_clean",
        ]
    lines += [
        "setundef -zero -init",
        "",
        "[files]",
        "rules.v",
        "fft_control.v",
        "sram_boxes.v",
        "gold",
    ]
    if kind == "pair":
        lines.append("gate")
    return "\n".join(lines) + "\n"


def prepare(name, out, timeout):
    kind, patches, left_out, control = RUNS[name]
    folder = pathlib.Path(out) / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for model in ("rules.v", "fft_control.v", "sram_boxes.v"):
        shutil.copy(HERE / model, folder / model)

    # The idle proof patches the unchanged copy itself; a pair keeps it and patches the other
    sides = {"gold": patches} if kind == "idle" else {"gold": [], "gate": patches}
    lists = {}
    for side, side_patches in sides.items():
        copy_design(folder / side, side_patches)
        lists[side], gated, data_width = registers_of(folder, side)
    registers = dict(sorted(lists["gold"].items()))
    if any(set(other) != set(registers) for other in lists.values()):
        raise RuntimeError("the two copies have different clk registers")

    for register in left_out:
        del registers[register]

    for side in sides:
        (folder / side / "fft_control_side.sv").write_text(side_text(registers, data_width))
    width = sum(len(value) for value in registers.values())
    reset = "".join(registers.values())
    (folder / f"{name}.sby").write_text(sby_text(name, kind, control, width, data_width, reset, timeout))
    (folder / "registers.txt").write_text(
        "".join(f"{register} {len(value)} {value}\n" for register, value in registers.items())
        + f"# {len(registers)} registers, {width} bits; {len(gated)} other state cells, not clocked by clk\n")
    return folder


def verdict(name, folder, minutes):
    must_fail = RUNS[name][3]
    output = (folder / "sby.log").read_text()
    status_file = folder / name / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"

    # A proof passes only when closed, a control only when an assertion fails
    failed = sorted({line.split("Assert failed in ")[1].strip() for line in output.splitlines()
                     if "Assert failed in " in line})
    if must_fail:
        passed = status == "FAIL" and bool(failed)
        meaning = f"fails at {'; '.join(failed)}" if passed else f"no failure shown ({status})"
    else:
        passed = status == "PASS"
        meaning = "proved" if passed else f"not proved ({status})"
    print(f"{'PASS' if passed else 'FAIL'} {name}: {meaning}, {minutes:.1f} min; log {folder / 'sby.log'}",
          flush=True)
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help=f"runs to do, by default every one of {', '.join(RUNS)}")
    parser.add_argument("--out", default=str(ROOT / "build" / "mutant_proofs"))
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each run")
    args = parser.parse_args()
    names = args.runs or list(RUNS)
    for name in names:
        if name not in RUNS:
            parser.error(f"no run {name}")

    # Every run goes at once, each on one core
    started = time.time()
    running = {}
    for name in names:
        folder = prepare(name, args.out, args.timeout)
        log = open(folder / "sby.log", "w")
        process = subprocess.Popen(["sby", "-f", f"{name}.sby"], cwd=folder, stdout=log,
                                   stderr=subprocess.STDOUT)
        running[name] = (folder, process, log)

    results = {}
    while running:
        time.sleep(2)
        for name, (folder, process, log) in list(running.items()):
            if process.poll() is None:
                continue
            log.close()
            del running[name]
            results[name] = verdict(name, folder, (time.time() - started) / 60)

    passed = list(results.values())
    print(f"{passed.count(True)} passed, {passed.count(False)} failed, {(time.time() - started) / 60:.1f} min")
    return 0 if all(passed) else 1


if __name__ == "__main__":
    sys.exit(main())
