#!/usr/bin/env python3
"""Ternary simulation of the lane FFT and power detector over every window of two frames."""

import argparse
import concurrent.futures
import json
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "mutants"

RTL_FILES = [
    "rtl/common/rcmc_pkg.sv", "rtl/common/rcmc_sine_pkg.sv", "rtl/common/rcmc_clock_gate.sv",
    "rtl/common/rcmc_sram_2p256x32.sv", "rtl/lane/lane_fft.sv", "rtl/lane/lane_fft_butterfly.sv",
    "rtl/lane/lane_fft_sram_delay.sv", "rtl/lane/lane_fft_twiddle.sv", "rtl/lane/lane_power.sv",
]
MODELS = ["gate_open.v", "sram_models.v", "fft_window.sv"]

# Stimulus of fft_window.sv: reset for two cycles, then two frames of 256 valid cycles
FIRST = 2
FRAME = 256
DRAIN = 320
FFT_OUTPUTS = 2 * FRAME
POWER_OUTPUTS = FRAME

SRAM = "u_fft.g_stage[0].u_half.g_sram_delay.u_delay.u_sram"
SRAM_ROWS_USED = 128
SENSITIVE_PORTS = {
    "$mux": ["S"], "$pmux": ["S"], "$bmux": ["S"], "$demux": ["S"],
    "$shift": ["B"], "$shiftx": ["B"], "$shl": ["B"], "$shr": ["B"], "$sshl": ["B"], "$sshr": ["B"],
    "$memrd": ["ADDR", "EN"], "$memrd_v2": ["ADDR", "EN", "ARST", "SRST"],
    "$memwr": ["ADDR", "EN"], "$memwr_v2": ["ADDR", "EN"],
    "$dffe": ["EN"], "$adff": ["ARST"], "$adffe": ["ARST", "EN"], "$aldff": ["AD", "L"],
    "$aldffe": ["AD", "L", "EN"], "$sdff": ["SRST"], "$sdffe": ["SRST", "EN"], "$sdffce": ["SRST", "EN"],
    "$dffsr": ["SET", "CLR"], "$dffsre": ["SET", "CLR", "EN"],
}
STATE_CELLS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
               "$dffsr", "$dffsre", "$dlatch", "$memrd", "$memrd_v2", "$mem", "$mem_v2"}
RESET_CELLS = {"$adff", "$adffe", "$aldff", "$aldffe"}


def prepare(folder, control):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    for name in MODELS:
        shutil.copy(HERE / name, folder / name)
    if control:
        subprocess.run(["patch", "-s", "-p1", "-d", str(folder), "-i", str(HERE / "window_control.patch")],
                       check=True)


def read_script(gap):
    return "\n".join([
        "read_verilog -sv gate_open.v sram_models.v",
        f"read_slang --top fft_window --ignore-assertions -G GAP={gap} {' '.join(RTL_FILES)} fft_window.sv",
        "hierarchy -top fft_window",
        "proc",
        "flatten",
        "opt_clean",
    ])


def yosys(folder, name, script):
    (folder / f"{name}.ys").write_text(script + "\n")
    run = subprocess.run(["yosys", "-q", "-l", f"{name}.log", f"{name}.ys"], cwd=folder,
                         capture_output=True, text=True)
    if run.returncode != 0:
        raise RuntimeError(f"yosys {name} failed: {(run.stdout + run.stderr).strip()[-400:]}")


def structure(folder):
    """Every select, address, enable and reset must come from registers with a reset, so that the
    simulation never branches on an unknown value. Returns the names of the reset registers."""
    yosys(folder, "structure", read_script(0) + "\nwrite_json structure.json")
    module = json.loads((folder / "structure.json").read_text())["modules"]["fft_window"]

    names, aliases = {}, {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, f"{name}[{index}]")
                aliases.setdefault(bit, []).append((name, index))
    drivers = {}
    for cell_name, cell in module["cells"].items():
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        drivers[bit] = cell_name
    inputs = {bit: name for name, port in module["ports"].items() if port["direction"] == "input"
              for bit in port["bits"]}

    def sources(bits):
        found, seen, todo = set(), set(), [b for b in bits if isinstance(b, int)]
        while todo:
            bit = todo.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in inputs:
                found.add(("input", inputs[bit]))
                continue
            cell_name = drivers.get(bit)
            if cell_name is None:
                found.add(("undriven", names.get(bit, str(bit))))
                continue
            cell = module["cells"][cell_name]
            if cell["type"] in STATE_CELLS:
                found.add((cell["type"], cell_name))
                continue
            for port, direction in cell["port_directions"].items():
                if direction == "input":
                    todo.extend(b for b in cell["connections"][port] if isinstance(b, int))
        return found

    def output_name(cell_name):
        cell = module["cells"][cell_name]
        port = "Q" if "Q" in cell["connections"] else "DATA"
        return names.get(cell["connections"][port][0], cell_name)

    # The harness's cells come from its own source file; cells without a source count as the lane's
    def in_lane(cell_name):
        return not module["cells"][cell_name]["attributes"].get("src", "").startswith("fft_window.sv")

    faults = []
    checked = 0
    for cell_name, cell in module["cells"].items():
        for port in SENSITIVE_PORTS.get(cell["type"], []):
            if port not in cell["connections"]:
                continue
            checked += 1
            for kind, source in sources(cell["connections"][port]):
                lane_source = kind not in ("input", "undriven") and in_lane(source)
                if kind == "input" and source.startswith("unknown"):
                    faults.append(f"{cell['type']} {cell_name} {port} reads input {source}")
                elif kind == "undriven":
                    faults.append(f"{cell['type']} {cell_name} {port} reads undriven {source}")
                elif lane_source and kind not in RESET_CELLS:
                    faults.append(f"{cell['type']} {cell_name} {port} reads {kind} {output_name(source)}")
    if checked == 0:
        faults.append("no select, address, enable or reset found")

    # Data may pass only through arithmetic and the data inputs of selects. An unknown bit then
    # makes the same result bits unknown whatever the known data, so one run of samples stands for
    # every other.
    tainted = set()
    for cell_name, cell in module["cells"].items():
        if cell["type"] not in STATE_CELLS or cell["type"] in RESET_CELLS:
            continue
        if in_lane(cell_name) or output_name(cell_name).startswith("lfsr"):
            for port in ("Q", "DATA"):
                if cell["port_directions"].get(port) == "output":
                    tainted.update(b for b in cell["connections"][port] if isinstance(b, int))
    tainted.update(bit for bit, name in inputs.items() if name.startswith("unknown"))
    combinational = [(name, cell) for name, cell in module["cells"].items() if cell["type"] not in STATE_CELLS]
    changed = True
    while changed:
        changed = False
        for cell_name, cell in combinational:
            reads = [b for port, direction in cell["port_directions"].items() if direction == "input"
                     for b in cell["connections"][port]]
            if any(b in tainted for b in reads):
                for port, direction in cell["port_directions"].items():
                    if direction == "output":
                        new_bits = {b for b in cell["connections"][port] if isinstance(b, int)} - tainted
                        if new_bits:
                            tainted |= new_bits
                            changed = True
    data_ports = {"$add": "AB", "$sub": "AB", "$mul": "AB", "$neg": "A", "$pos": "A", "$mux": "AB",
                  "$pmux": "AB", "$bmux": "A", "$shiftx": "A", "$shift": "A", "$shr": "A", "$sshr": "A",
                  "$memwr": "DATA", "$memwr_v2": "DATA"}
    for cell_name, cell in combinational:
        if not in_lane(cell_name):
            continue
        for port, direction in cell["port_directions"].items():
            if direction == "input" and any(b in tainted for b in cell["connections"][port]):
                if port not in data_ports.get(cell["type"], ""):
                    faults.append(f"{cell['type']} {cell_name} {port} reads data")

    # Registers of the lane, each bit with every wire that it drives
    registers, controls = [], set()
    for cell_name, cell in module["cells"].items():
        if "Q" in cell["connections"] and cell["type"] in STATE_CELLS and in_lane(cell_name):
            for bit in cell["connections"]["Q"]:
                registers.append(aliases[bit])
                if cell["type"] in RESET_CELLS:
                    public = [name for name, _ in aliases[bit] if not name.startswith("$")]
                    controls.add(public[0] if public else aliases[bit][0][0])
    return checked, faults, sorted(controls), registers


def parse_vcd(path, wanted):
    ids, scope, values, rows, time = {}, [], {}, [], None
    with open(path) as handle:
        for line in handle:
            if line.startswith("$scope"):
                scope.append(line.split()[2])
            elif line.startswith("$upscope"):
                scope.pop()
            elif line.startswith("$var"):
                fields = line.split()
                full = ".".join(scope[1:] + [fields[4]])
                if full in wanted:
                    ids.setdefault(fields[3], []).append(full)
            elif line.startswith("$enddefinitions"):
                break
        for line in handle:
            line = line.strip()
            if not line:
                continue
            if line[0] == "#":
                if time is not None and values.get("clk") == "1":
                    rows.append(dict(values))
                time = int(line[1:])
                continue
            value, code = line[1:].split() if line[0] == "b" else (line[0], line[1:])
            for name in ids.get(code, []):
                values[name] = value
        if values.get("clk") == "1":
            rows.append(dict(values))
    missing = wanted - {name for names in ids.values() for name in names}
    if missing:
        raise RuntimeError(f"{path.name}: signals not in the simulation: {sorted(missing)[:5]}")
    return rows


def unknown_state(text, registers):
    """Registers and memory words of the lane that hold an unknown bit, from a written-back state"""
    found = []
    initial = {}
    pending = None
    for line in text.splitlines():
        line = line.strip()
        match = re.match(r"attribute \\init (-?\d+)$", line)
        if match:
            pending = format(int(match.group(1)) & 0xffffffff, "032b")
            continue
        match = re.match(r"attribute \\init (\d+)'([01xz]+)$", line)
        if match:
            size, pending = int(match.group(1)), match.group(2)
            if len(pending) == 1:
                pending *= size
            elif len(pending) != size:
                raise RuntimeError(f"unparsed state line: {line}")
            continue
        match = re.match(r"wire (?:width \d+ )?(?:\w+ )*\\(\S+)$", line)
        if match:
            if pending is not None:
                initial[match.group(1)] = pending
            pending = None
            continue
        if not line.startswith("attribute"):
            pending = None

    memories = {}
    for cell in re.finditer(r"cell \$meminit\S* \S+\n(.*?)\n\s*end", text, re.S):
        body = cell.group(1)
        memid = re.search(r'parameter \\MEMID "\\\\(.*)"', body).group(1)
        width = int(re.search(r"parameter \\WIDTH (\d+)", body).group(1))
        address = int(re.search(r"connect \\ADDR (\d+)", body).group(1))
        data = re.search(r"connect \\DATA \d+'([01xz]+)", body).group(1)
        words = [data[len(data) - (i + 1) * width:len(data) - i * width] for i in range(len(data) // width)]
        for offset, word in enumerate(words):
            memories.setdefault(memid, {})[address + offset] = word
    for memid, words in memories.items():
        limit = SRAM_ROWS_USED if memid.startswith(SRAM) else len(words)
        unknown = [row for row, word in words.items() if row < limit and "x" in word]
        if unknown:
            found.append(f"{memid} ({len(unknown)} words)")
    # A register bit's state sits on one of the wires that it drives
    for bits in registers:
        values = [initial[name][-1 - index] for name, index in bits if name in initial]
        if not values:
            found.append(f"{bits[0][0]}[{bits[0][1]}] (no state written)")
        elif "x" in values:
            found.append(f"{bits[0][0]}[{bits[0][1]}]")
    return found, sorted(memories)


def run_gap(folder, gap, controls, registers):
    work = folder / f"gap{gap:03d}"
    work.mkdir()
    for name in [*MODELS, "rtl"]:
        (work / name).symlink_to(folder / name)
    clean_at = FIRST + 2 * FRAME + gap
    yosys(work, "sim", "\n".join([
        read_script(gap),
        f"sim -clock clk -n {clean_at} -w -vcd first.vcd",
        "write_rtlil state.il",
        f"sim -clock clk -n {DRAIN} -vcd second.vcd",
    ]))

    wanted = {"clk", "cycle", "fft_valid", "fft_re", "fft_im", "out_valid", "out_data", "u_fft.enable",
              f"{SRAM}.write_address", f"{SRAM}.read_address", *controls}
    # The second simulation starts from the state that the first one ended in, so that cycle is
    # sampled twice
    rows = {}
    for row in parse_vcd(work / "first.vcd", wanted) + parse_vcd(work / "second.vcd", wanted):
        rows.setdefault(int(row["cycle"], 2), row)
    rows = [rows[cycle] for cycle in sorted(rows)]
    faults = []
    fft_outputs = power_outputs = 0
    window = True
    enabled = False
    for row in rows:
        cycle = int(row["cycle"], 2)
        if cycle < FIRST:
            continue
        if row["u_fft.enable"] != "1" and fft_outputs < FFT_OUTPUTS:
            window = False

        # A valid output must have been written while the data clocks ran in the unchanged design
        if row["fft_valid"] == "1" and not enabled:
            faults.append(f"cycle {cycle}: FFT output written with the enable low")
        enabled = row["u_fft.enable"] == "1"
        unknown = [name for name in controls if "x" in row[name]]
        if unknown:
            faults.append(f"cycle {cycle}: unknown control {unknown[0]}")
        for port in ("write_address", "read_address"):
            if row[f"{SRAM}.{port}"][0] != "0":
                faults.append(f"cycle {cycle}: SRAM {port} {row[f'{SRAM}.{port}']} beyond row 127")
        if row["fft_valid"] == "1":
            fft_outputs += 1
            if "x" in row["fft_re"] + row["fft_im"]:
                faults.append(f"cycle {cycle}: FFT output {fft_outputs} unknown")
        if row["out_valid"] == "1":
            power_outputs += 1
            if "x" in row["out_data"]:
                faults.append(f"cycle {cycle}: power word {power_outputs} unknown")
    if (fft_outputs, power_outputs) != (FFT_OUTPUTS, POWER_OUTPUTS):
        faults.append(f"{fft_outputs} FFT outputs and {power_outputs} power words, "
                      f"not {FFT_OUTPUTS} and {POWER_OUTPUTS}")

    # Once the second frame has entered, nothing of the window's start may be left in the lane
    unknown, memories = unknown_state((work / "state.il").read_text(), registers)
    if len(memories) != 8:
        faults.append(f"{len(memories)} memories written back, not 8")
    if window and unknown:
        faults.append(f"unknown at cycle {clean_at}: {', '.join(unknown[:4])}")
    shutil.rmtree(work) if not faults else None
    return gap, window, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--control", action="store_true",
                        help="apply window_control.patch, which must be shown unknown")
    parser.add_argument("--gaps", type=int, default=300, help="gaps from 0 to this many cycles")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--out", default=str(ROOT / "build" / "mutant_proofs"))
    args = parser.parse_args()

    name = "fft_window_control" if args.control else "fft_window"
    folder = pathlib.Path(args.out) / name
    prepare(folder, args.control)
    checked, faults, controls, registers = structure(folder)
    print(f"structure: {checked} selects, addresses, enables and resets; {len(registers)} register bits, {len(controls)} registers with a reset; "
          f"{len(faults)} faults", flush=True)
    for fault in faults[:10]:
        print(f"  {fault}")

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_gap, folder, gap, controls, registers) for gap in range(args.gaps + 1)]
        for future in concurrent.futures.as_completed(futures):
            try:
                results.append(future.result())
            except RuntimeError as error:
                results.append((None, False, [str(error)]))
    results.sort(key=lambda result: -1 if result[0] is None else result[0])

    windows = [gap for gap, window, _ in results if window]
    failed = [(gap, fault) for gap, _, run_faults in results for fault in run_faults]
    longest = max(windows) if windows else None
    print(f"gaps 0 to {args.gaps}: one window up to a gap of {longest} cycles; "
          f"{len(failed)} faults in {len({gap for gap, _ in failed})} runs")
    for gap, fault in failed[:20]:
        print(f"  gap {gap}: {fault}")

    broken_window = longest is not None and longest < args.gaps
    proved = not faults and not failed and broken_window
    if args.control:
        shown = [fault for gap, fault in failed if gap is not None and "unknown" in fault]
        passed = not faults and bool(shown) and all(gap is not None for gap, _ in failed)
        print(f"{'PASS' if passed else 'FAIL'} {name}: "
              f"{'unknown output shown' if passed else 'no unknown output shown'}; folder {folder}")
    else:
        passed = proved
        print(f"{'PASS' if passed else 'FAIL'} {name}: "
              f"{'every valid output known' if passed else 'not shown'}; folder {folder}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
