#!/usr/bin/env python3
# Traces the scan chains of a stitched netlist from scan_in to scan_out, and counts their lane column crossings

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
SPARE = re.compile(r"(^|[./])spare_\d+_")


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


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def read_placement(path):
    """Components and pins of a DEF, in microns; the nets are not read"""
    units = 1000.0
    components = {}
    pins = {}
    section = None
    finished = set()
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if not statement and words[0] == "END":
                if len(words) > 1 and words[1] == section:
                    finished.add(section)
                    section = None
                    if finished == {"COMPONENTS", "PINS"}:
                        break
                continue
            statement += words
            if statement[-1] != ";":
                continue
            words, statement = statement[:-1], []

            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "-" and section in ("COMPONENTS", "PINS"):
                name = words[1].replace("\\", "")
                place = None
                for index, word in enumerate(words[:-3]):
                    if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                        x = float(words[index + 2]) / units
                        y = float(words[index + 3]) / units
                        orientation = words[index + 5] if index + 5 < len(words) else "N"
                        place = (x, y, orientation)
                if section == "COMPONENTS":
                    components[name] = (words[2], place)
                else:
                    pins[name] = place
    return components, pins


class Column:
    """The lane column of a placed level: its x span, its lanes and the side of every placed cell"""

    def __init__(self, def_path, lef_paths, master):
        self.components, self.pins = read_placement(def_path)
        self.sizes = read_lef_sizes(lef_paths)
        if master not in self.sizes:
            sys.exit(f"scan: no LEF gives the size of {master}")
        self.lanes = sorted(name for name, (kind, _) in self.components.items() if kind == master)
        if not self.lanes:
            sys.exit(f"scan: {def_path} places no {master}")
        edges = []
        for lane in self.lanes:
            place = self.components[lane][1]
            if place is None:
                sys.exit(f"scan: {lane} is not placed in {def_path}")
            edges += [place[0], place[0] + self.width(master, place[2])]
        self.west = min(edges)
        self.east = max(edges)

    def width(self, master, orientation):
        width, height = self.sizes[master]
        return height if orientation in ("E", "W", "FE", "FW") else width

    def side(self, x):
        if x < self.west:
            return "west"
        if x > self.east:
            return "east"
        return "column"

    def pin_side(self, label):
        place = self.pins.get(label)
        if place is None:
            raise LookupError(f"port {label} is not placed in the DEF")
        side = self.side(place[0])
        if side == "column":
            raise LookupError(f"port {label} at x = {place[0]:.2f} um lies within the lane column")
        return side

    def flop_side(self, name):
        """west, east, column (a top cell between two lanes) or the lane that holds the cell"""
        if name in self.components:
            master, place = self.components[name]
            if place is None:
                raise LookupError(f"{name} is not placed in the DEF")
            if master not in self.sizes:
                raise LookupError(f"no LEF gives the size of {master} ({name})")
            return self.side(place[0] + self.width(master, place[2]) / 2)
        for lane in self.lanes:
            if name.startswith(lane + "."):
                return lane
        raise LookupError(f"{name} is missing from the DEF")

    def crossings(self, flops, first_port, last_port):
        """Steps between west and east along a chain, as pairs of (name, side)"""
        points = []
        if first_port:
            points.append((first_port, self.pin_side(first_port)))
        lane_run = None
        for flop in flops:
            side = self.flop_side(flop)
            if side in self.lanes:
                # A lane's chain enters at its west edge and leaves at its east edge, so a run of
                # lane flip-flops counts as one step from west to east.
                if side != lane_run:
                    points.append((side, "west"))
                    points.append((side, "east"))
                lane_run = side
                continue
            lane_run = None
            # A top flip-flop in a channel between two lanes stands on neither side, so it is passed over
            if side != "column":
                points.append((flop, side))
        if last_port:
            points.append((last_port, self.pin_side(last_port)))
        return [(one, other) for one, other in zip(points, points[1:]) if one[1] != other[1]]


def times(count):
    return {0: "none", 1: "once", 2: "twice"}.get(count, f"{count} times")


def describe_hop(hop):
    (start, start_side), (end, end_side) = hop
    if start == end:
        return f"through {start}"
    return f"{start} ({start_side}) to {end} ({end_side})"


def crossing_summary(counts, pkt_chains):
    parts = []
    core = {chain: count for chain, count in counts.items() if chain not in pkt_chains}
    packet = {chain: count for chain, count in counts.items() if chain in pkt_chains}
    for group, label in ((core, "core"), (packet, "pkt_clk")):
        if not group:
            continue
        by_count = defaultdict(list)
        for chain, count in sorted(group.items()):
            by_count[count].append(chain)
        if len(group) == 1:
            parts.append(f"{label} chain {times(next(iter(group.values())))}")
            continue
        ordered = sorted(by_count.items(), key=lambda item: (-len(item[1]), item[0]))
        for index, (count, members) in enumerate(ordered):
            noun = "chain" if len(members) == 1 else "chains"
            each = " each" if len(members) > 1 and count > 0 else ""
            listed = f" ({noun} {', '.join(str(chain) for chain in members)})" if index > 0 else ""
            parts.append(f"{len(members)} {label} {noun} {times(count)}{each}{listed}")
    return ", ".join(parts)


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a stitched netlist")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="chains the level must have")
    parser.add_argument("--pkt-chains", default="", help="chains on pkt_clk, comma-separated; the others are on clk")
    parser.add_argument("--report", help="the flow's chain report, whose lengths must match")
    parser.add_argument("--out", required=True, help="chain list for the shift simulation")
    parser.add_argument("--def", dest="def_path", help="placed level, whose lane column a core chain may cross once")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the sizes of the cells and lanes")
    parser.add_argument("--column-master", default="rcmc_lane", help="master of the column's instances")
    args = parser.parse_args()

    for path in args.netlists + [path for path in [args.report, args.def_path] + args.lef if path]:
        if not os.path.isfile(path):
            sys.exit(f"scan: {path} is missing")

    with tempfile.TemporaryDirectory() as work:
        netlist = Netlist(flatten(args.netlists, args.top, work))
    column = Column(args.def_path, args.lef, args.column_master) if args.def_path else None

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
    crossings = {}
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

        # Lane column crossings
        if column is None:
            continue
        # The pkt_clk chain has its scan ports on the same edges as the core chains, so only its
        # flip-flops are held to one side.
        core = chain not in pkt_chains
        scan_in = f"scan_in[{chain}]" if width_in > 1 else "scan_in"
        try:
            hops = column.crossings(flops, scan_in if core else None, end if core else None)
        except LookupError as fault:
            errors.append(f"chain {chain}: {fault}")
            continue
        crossings[chain] = len(hops)
        if len(hops) > (1 if core else 0):
            kind = "core chain" if core else "pkt_clk chain"
            errors.append(f"{kind} {chain} crosses the lane column {times(len(hops))}: "
                          + ", ".join(describe_hop(hop) for hop in hops))

    # Every flip-flop must be a scan cell on a chain
    # Spare flip-flops stay off the chains, and are found by name
    flip_flops = [name for name, cell in netlist.cells.items() if FLIP_FLOP.match(cell["type"]) and not SPARE.search(name)]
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

    crossing_header = f"  {'crossings':>9}" if column else ""
    print(f"{'chain':>5}  {'length':>6}  {'clock':<8} {'inverters':>9}{crossing_header}  first and last flip-flop")
    for chain, length, clock, inversions, flops in chains:
        ends = f"{flops[0]} ... {flops[-1]}" if flops else "-"
        crossing = f"  {crossings.get(chain, '-'):>9}" if column else ""
        print(f"{chain:>5}  {length:>6}  {clock:<8} {inversions:>9}{crossing}  {ends}")
    if column:
        print(f"scan: lane column from x = {column.west:.2f} to {column.east:.2f} um ({', '.join(column.lanes)})")
        if crossings:
            print(f"scan: lane column crossings: {crossing_summary(crossings, pkt_chains)}")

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
