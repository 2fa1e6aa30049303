#!/usr/bin/env python3
# Traces the scan chains of a stitched netlist from scan_in to scan_out

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
FLIP_FLOP = re.compile(r"sg13g2_(s?df\w*|dl[hl]\w*)_\d+$")


def flatten(netlists, top, work):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    libraries = [os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")]
    text = "".join(open(path).read() for path in netlists)
    for macro in sorted(set(re.findall(r"\b(RM_IHPSG13_\w+)\s", text))):
        found = glob.glob(os.path.join(kit, "sg13g2_sram", "lib", f"{macro}_typ_*.lib"))
        if not found:
            sys.exit(f"scan: no Liberty view of {macro}")
        libraries.append(found[0])

    script = [f"read_liberty -lib {path}" for path in libraries]
    script += [f"read_verilog {path}" for path in netlists]
    script += [f"hierarchy -check -top {top}", "flatten", f"write_json {work}/flat.json"]
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("scan: the netlist could not be read\n" + (result.stderr or result.stdout)[-2000:])
    with open(f"{work}/flat.json") as handle:
        return json.load(handle)["modules"][top]


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.loads = defaultdict(list)
        self.driver = {}
        self.port_bits = {}
        self.input_ports = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if directions.get(pin) == "output":
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads[bit].append((name, pin))
        self.ports = module["ports"]
        for port, entry in self.ports.items():
            for index, bit in enumerate(entry["bits"]):
                label = f"{port}[{index}]" if len(entry["bits"]) > 1 else port
                if entry["direction"] == "output":
                    self.port_bits.setdefault(bit, []).append(label)
                else:
                    self.input_ports[bit] = label

    def pin(self, cell, pin):
        return self.cells[cell]["connections"][pin][0]

    def scan_successors(self, bit):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
        found = []
        stack = [(bit, 0)]
        seen = set()
        while stack:
            bit, inversions = stack.pop()
            if bit in seen or isinstance(bit, str):
                continue
            seen.add(bit)
            for label in self.port_bits.get(bit, []):
                if label.startswith("scan_out"):
                    found.append(("port", label, inversions))
            for cell, pin in self.loads[bit]:
                kind = self.cells[cell]["type"]
                if pin == "SCD":
                    found.append(("flop", cell, inversions))
                elif BUFFER.match(kind) and pin == "A":
                    stack.append((self.pin(cell, "X"), inversions))
                elif INVERTER.match(kind) and pin == "A":
                    stack.append((self.pin(cell, "Y"), inversions + 1))
        return found

    def clock_root(self, bit, memo):
        path = []
        while bit not in memo:
            path.append(bit)
            if bit in self.input_ports:
                root = self.input_ports[bit]
                break
            if bit not in self.driver:
                root = "undriven"
                break
            cell, _ = self.driver[bit]
            kind = self.cells[cell]["type"]
            if BUFFER.match(kind) or INVERTER.match(kind):
                bit = self.pin(cell, "A")
            elif CLOCK_GATE.match(kind):
                bit = self.pin(cell, "CLK")
            else:
                root = f"{kind} {cell}"
                break
        else:
            root = memo[bit]
        for step in path:
            memo[step] = root
        return root


def read_flow_report(path):
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "lengths":
                return [int(word) for word in words[1:]]
    sys.exit(f"scan: no line of lengths in {path}")


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a stitched netlist")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="chains the level must have")
    parser.add_argument("--pkt-chains", default="", help="chains on pkt_clk, comma-separated; the others are on clk")
    parser.add_argument("--report", help="the flow's chain report, whose lengths must match")
    parser.add_argument("--out", required=True, help="chain list for the shift simulation")
    args = parser.parse_args()

    for path in args.netlists + ([args.report] if args.report else []):
        if not os.path.isfile(path):
            sys.exit(f"scan: {path} is missing")

    with tempfile.TemporaryDirectory() as work:
        netlist = Netlist(flatten(args.netlists, args.top, work))

    errors = []
    width_in = len(netlist.ports.get("scan_in", {}).get("bits", []))
    width_out = len(netlist.ports.get("scan_out", {}).get("bits", []))
    if width_in != args.chains or width_out != args.chains:
        sys.exit(f"scan: {args.top} has {width_in} scan inputs and {width_out} scan outputs, "
                 f"{args.chains} chains expected")

    # Chains
    pkt_chains = {int(chain) for chain in args.pkt_chains.split(",") if chain}
    on_chain = {}
    chains = []
    clock_memo = {}
    for chain in range(args.chains):
        bit = netlist.ports["scan_in"]["bits"][chain]
        flops = []
        inversions = 0
        end = None
        while True:
            successors = netlist.scan_successors(bit)
            where = f"after {flops[-1]} (flip-flop {len(flops)})" if flops else "at scan_in"
            if not successors:
                errors.append(f"chain {chain} is broken {where}: the net reaches no scan input and no scan output")
                break
            if len(successors) > 1:
                names = ", ".join(name for _, name, _ in successors[:4])
                errors.append(f"chain {chain} forks {where} into {len(successors)} scan inputs or outputs ({names})")
                break
            kind, name, step_inversions = successors[0]
            inversions += step_inversions
            if kind == "port":
                end = name
                break
            if name in on_chain:
                errors.append(f"chain {chain} runs into {name}, already on chain {on_chain[name]}")
                break
            on_chain[name] = chain
            flops.append(name)
            bit = netlist.pin(name, "Q")
        if end is not None and end != f"scan_out[{chain}]":
            errors.append(f"chain {chain} ends at {end}, not scan_out[{chain}]")

        clocks = defaultdict(int)
        for flop in flops:
            clocks[netlist.clock_root(netlist.pin(flop, "CLK"), clock_memo)] += 1
        if len(clocks) > 1:
            counts = ", ".join(f"{clock} ({count})" for clock, count in sorted(clocks.items()))
            errors.append(f"chain {chain} crosses clocks: {counts}")
        expected_clock = "pkt_clk" if chain in pkt_chains else "clk"
        clock = max(clocks, key=clocks.get) if clocks else expected_clock
        if clock != expected_clock:
            errors.append(f"chain {chain} is clocked from {clock}, not from {expected_clock}")
        chains.append((chain, len(flops), clock, inversions, flops))

    # Every flip-flop must be a scan cell on a chain
    flip_flops = [name for name, cell in netlist.cells.items() if FLIP_FLOP.match(cell["type"])]
    plain = [name for name in flip_flops if "SCD" not in netlist.cells[name]["connections"]]
    if plain:
        errors.append(f"{len(plain)} flip-flops are not scan cells, such as {plain[0]}")
    missed = [name for name in flip_flops if name not in on_chain and name not in plain]
    if missed:
        errors.append(f"{len(missed)} scan flip-flops are on no chain, such as {', '.join(missed[:3])}")

    if args.report:
        expected = read_flow_report(args.report)
        traced = [length for _, length, _, _, _ in chains]
        if expected != traced:
            errors.append(f"traced lengths {traced} differ from the flow's report {expected}")

    print(f"{'chain':>5}  {'length':>6}  {'clock':<8} {'inverters':>9}  first and last flip-flop")
    for chain, length, clock, inversions, flops in chains:
        ends = f"{flops[0]} ... {flops[-1]}" if flops else "-"
        print(f"{chain:>5}  {length:>6}  {clock:<8} {inversions:>9}  {ends}")

    with open(args.out, "w") as handle:
        for chain, length, clock, _, _ in chains:
            handle.write(f"{chain} {length} {clock}\n")

    if errors:
        for error in errors:
            print(f"scan: {error}")
        print(f"scan chains {args.top}: FAIL, {len(errors)} faults in the traced chains")
        sys.exit(1)
    total = sum(length for _, length, _, _, _ in chains)
    print(f"scan chains {args.top}: PASS, {args.chains} chains traced, {total} of {len(flip_flops)} "
          "flip-flops on them")


if __name__ == "__main__":
    main()
