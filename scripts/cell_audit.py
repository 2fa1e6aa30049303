#!/usr/bin/env python3
# Holds a netlist (Verilog) or a layout (DEF or GDS) to the approved cell list

import argparse
import os
import re
import sys
from collections import defaultdict

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from derive_library import Cell, parse  # noqa: E402


def read_list(path):
    with open(path) as handle:
        return [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]


class Library:
    """Pin directions and roles of the approved cells."""

    def __init__(self, path):
        with open(path) as handle:
            root = parse(handle.read())
        self.directions = {}
        self.passes_clock = {}
        for group in root.children("library")[0].children("cell"):
            cell = Cell(group)
            self.directions[cell.name] = {pin.args[0]: pin.attribute("direction") for pin in group.children("pin")}
            if cell.follows_input(inverted=False) or cell.follows_input(inverted=True):
                self.passes_clock[cell.name] = cell.inputs[0]
            elif group.attribute("clock_gating_integrated_cell"):
                clock_pins = [pin.args[0] for pin in group.children("pin") if pin.attribute("clock_gate_clock_pin")]
                self.passes_clock[cell.name] = clock_pins[0]


class Design:
    def __init__(self):
        self.instances = {}
        self.pins = {}
        self.ports = defaultdict(set)
        self.clock_marked = set()


# Verilog netlists
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_$][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]|\S")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", " ", text)


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def split_modules(tokens):
    modules = {}
    index = 0
    while index < len(tokens):
        if tokens[index] == "module":
            name = net_name(tokens[index + 1])
            header_end = tokens.index(";", index)
            end = tokens.index("endmodule", index)
            modules[name] = tokens[header_end + 1:end]
            index = end + 1
        else:
            index += 1
    return modules


def read_expression(tokens, index):
    """Returns the bit names of one connection and the index after it."""
    bits = []
    if tokens[index] == "{":
        index += 1
        while tokens[index] != "}":
            if tokens[index] == ",":
                index += 1
                continue
            inner, index = read_expression(tokens, index)
            bits.extend(inner)
        return bits, index + 1
    name = net_name(tokens[index])
    index += 1
    if index < len(tokens) and tokens[index] == "[":
        select = []
        index += 1
        while tokens[index] != "]":
            select.append(tokens[index])
            index += 1
        index += 1
        if ":" in select:
            high, low = int(select[0]), int(select[2])
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
        else:
            bits.append(f"{name}[{select[0]}]")
    elif re.match(r"\d+'", name) or name.isdigit():
        bits.append("'const")
    else:
        bits.append(name)
    return bits, index


class VerilogReader:
    def __init__(self, path):
        with open(path) as handle:
            self.modules = split_modules(VERILOG_TOKEN.findall(strip_comments(handle.read())))
        self.design = Design()
        self.aliases = {}

    def find(self, net):
        while self.aliases.get(net, net) != net:
            net = self.aliases[net]
        return net

    def join(self, one, other):
        one, other = self.find(one), self.find(other)
        if one != other:
            self.aliases[one] = other

    @staticmethod
    def declarations(tokens):
        widths = {}
        ports = []
        index = 0
        while index < len(tokens):
            if tokens[index] in ("input", "output", "inout", "wire"):
                kind = tokens[index]
                index += 1
                width = None
                if tokens[index] == "[":
                    width = (int(tokens[index + 1]), int(tokens[index + 3]))
                    index += 5
                while tokens[index] != ";":
                    if tokens[index] != ",":
                        widths[net_name(tokens[index])] = width
                        if kind != "wire":
                            ports.append(net_name(tokens[index]))
                    index += 1
            index += 1
        return widths, ports

    @staticmethod
    def expand(bits, widths):
        result = []
        for bit in bits:
            width = widths.get(bit)
            if width is None:
                result.append(bit)
                continue
            high, low = width
            step = -1 if high >= low else 1
            result.extend(f"{bit}[{value}]" for value in range(high, low + step, step))
        return result

    def elaborate(self, module, prefix, port_nets):
        tokens = self.modules[module]
        widths, _ = self.declarations(tokens)
        for pin, nets in port_nets.items():
            for inner, outer in zip(self.expand([pin], widths), nets):
                if outer != "'const":
                    self.join(prefix + inner, outer)
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "parameter", "localparam"):
                index = tokens.index(";", index) + 1
                continue
            if token == "assign":
                left, index = read_expression(tokens, index + 1)
                right, index = read_expression(tokens, index + 1)
                for one, other in zip(self.expand(left, widths), self.expand(right, widths)):
                    if "'const" not in (one, other):
                        self.join(prefix + one, prefix + other)
                index += 1
                continue
            if token == ";" or index + 1 >= len(tokens) or tokens[index + 1] in ("(", "="):
                index += 1
                continue
            master = net_name(token)
            index += 1
            if tokens[index] == "#":
                depth = 0
                index += 1
                while True:
                    depth += {"(": 1, ")": -1}.get(tokens[index], 0)
                    index += 1
                    if depth == 0:
                        break
            instance = prefix + net_name(tokens[index])
            index += 2
            connections = {}
            while tokens[index] != ")":
                if tokens[index] == ".":
                    pin = net_name(tokens[index + 1])
                    index += 3
                    bits = []
                    if tokens[index] != ")":
                        bits, index = read_expression(tokens, index)
                    connections[pin] = [bit if bit == "'const" else prefix + bit
                                        for bit in self.expand(bits, widths)]
                index += 1
            index += 2
            if master in self.modules:
                self.elaborate(master, instance + "/", connections)
            else:
                self.design.instances[instance] = master
                for pin, nets in connections.items():
                    if len(nets) == 1 and nets[0] != "'const":
                        self.design.pins[(instance, pin)] = nets[0]

    def read(self, top):
        if top not in self.modules:
            sys.exit(f"error: module {top} is not in the netlist")
        self.elaborate(top, "", {})
        design = self.design
        for key, net in list(design.pins.items()):
            design.pins[key] = self.find(net)
        widths, ports = self.declarations(self.modules[top])
        for port in ports:
            for bit in self.expand([port], widths):
                design.ports[port].add(self.find(bit))
        return design


# DEF layouts
def read_def(path):
    design = Design()
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS") and words[-1] == ";":
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section not in ("COMPONENTS", "NETS"):
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if statement[0] == "-":
                if section == "COMPONENTS":
                    design.instances[statement[1].replace("\\", "")] = statement[2]
                else:
                    net = statement[1].replace("\\", "")
                    index = 2
                    while index < len(statement) and statement[index] == "(":
                        owner, pin = statement[index + 1].replace("\\", ""), statement[index + 2]
                        if owner == "PIN":
                            design.ports[pin].add(net)
                        else:
                            design.pins[(owner, pin)] = net
                        index += 4
                    if "USE" in statement and statement[statement.index("USE") + 1] == "CLOCK":
                        design.clock_marked.add(net)
            statement = []
    return design


def clock_nets(design, library, clock_ports):
    readers = defaultdict(list)
    for (instance, pin), net in design.pins.items():
        readers[net].append((instance, pin))
    outputs = defaultdict(list)
    for (instance, pin), net in design.pins.items():
        if library.directions.get(design.instances[instance], {}).get(pin) == "output":
            outputs[instance].append(net)
    found = set(design.clock_marked)
    pending = [net for port in clock_ports for net in design.ports.get(port, ())]
    while pending:
        net = pending.pop()
        if net in found:
            continue
        found.add(net)
        for instance, pin in readers[net]:
            if library.passes_clock.get(design.instances[instance]) == pin:
                pending.extend(outputs[instance])
    return found


# GDS layouts hold cells as structures, without instance names or nets
def fingerprint(layout, cell):
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    return shapes, cell.child_instances(), str(cell.bbox())


def kit_fingerprints(paths):
    import klayout.db as db
    found = {}
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        for cell in layout.each_cell():
            found.setdefault(cell.name, fingerprint(layout, cell))
    return found


def audit_gds(options, approved, clock_only):
    """Walks the layout from its top cell. Macros are leaves, blocks are entered, and every other structure must
    be an approved cell, equal to the kit's layout of that name where the kit's GDS is given, or a via."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(options.layout)
    tops = [cell for cell in layout.top_cells() if not options.top or cell.name == options.top]
    if len(tops) != 1:
        sys.exit(f"error: {options.layout} has {len(tops)} top cells named {options.top or 'anything'}")
    kit = kit_fingerprints(options.kit_gds)

    def verdict(cell):
        name = cell.name
        if name.startswith("VIA_") and name not in options.macro:
            return "is named as a via and holds other cells" if cell.child_instances() else None
        if name not in options.macro and name not in approved:
            return "is not an approved cell"
        if kit and name not in kit:
            return "is not in the kit's layouts"
        if kit and fingerprint(layout, cell) != kit[name]:
            return "differs from the kit's layout of that name"
        return None

    verdicts = {}
    counts = defaultdict(int)
    faults = defaultdict(int)
    entered = defaultdict(int)
    pending = [(tops[0], tops[0].name, 1)]
    while pending:
        parent, where, copies = pending.pop()
        for inst in parent.each_inst():
            cell = layout.cell(inst.cell_index)
            name = cell.name
            number = copies * inst.size()
            counts[name] += number
            if name in options.block:
                entered[name] += number
                pending.append((cell, f"{where}/{name}", number))
                continue
            if name not in verdicts:
                verdicts[name] = verdict(cell)
            if verdicts[name]:
                faults[f"{where}: {name} {verdicts[name]}"] += number

    if not counts:
        sys.exit(f"error: no instance read from {options.layout}")
    library = sum(number for name, number in counts.items() if not name.startswith("VIA_") and name not in options.block)
    clock_only_count = sum(counts.get(master, 0) for master in clock_only)
    blocks = ", ".join(f"{number} {name}" for name, number in sorted(entered.items())) or "none"
    compared = f"compared with {len(kit)} kit layouts" if kit else "no kit layouts given"
    print(f"{options.layout}: {library} cell and macro instances of {len(counts)} structures below {tops[0].name}, "
          f"blocks entered: {blocks}, {compared}")
    print(f"note: {clock_only_count} clock-only buffers and inverters; a GDS has no nets, so their use is judged "
          f"in the netlists and DEFs")
    lines = sorted(faults.items())
    for fault, number in lines[:50]:
        print(f"FAIL {fault} ({number} instances)")
    if len(lines) > 50:
        print(f"FAIL ... and {len(lines) - 50} more")
    if lines:
        print(f"cell audit: FAIL, {sum(faults.values())} instances")
        sys.exit(1)
    print("cell audit: PASS")


def main():
    parser = argparse.ArgumentParser(description="Cell audit against the approved list")
    parser.add_argument("layout", help="Verilog netlist (.v), DEF (.def) or GDS (.gds)")
    parser.add_argument("--top", help="top module of a Verilog netlist, or top cell of a GDS")
    parser.add_argument("--lib", default="build/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
    parser.add_argument("--approved", default="build/lib/approved_cells.txt")
    parser.add_argument("--clock-only", default="build/lib/clock_only_cells.txt")
    parser.add_argument("--macro", action="append", default=[], help="a macro or hardened block that may stand")
    parser.add_argument("--block", action="append", default=[],
                        help="a hardened block, which a GDS holds and the audit enters")
    parser.add_argument("--kit-gds", action="append", default=[], help="the kit's GDS of the cells and macros")
    parser.add_argument("--clock", action="append", default=[], help="a clock port (default clk and pkt_clk)")
    options = parser.parse_args()

    approved = set(read_list(options.approved))
    clock_only = set(read_list(options.clock_only))
    if options.layout.endswith(".gds"):
        audit_gds(options, approved, clock_only)
        return
    library = Library(options.lib)
    if options.layout.endswith(".def"):
        design = read_def(options.layout)
    else:
        if not options.top:
            sys.exit("error: --top is needed for a Verilog netlist")
        design = VerilogReader(options.layout).read(options.top)
    if not design.instances:
        sys.exit(f"error: no instance read from {options.layout}")

    clocks = clock_nets(design, library, options.clock or ["clk", "pkt_clk"])
    counts = defaultdict(int)
    faults = []
    for instance, master in sorted(design.instances.items()):
        counts[master] += 1
        if master in options.macro or master in options.block:
            continue
        if master not in approved:
            faults.append(f"{instance}: {master} is not an approved cell")
        elif master in clock_only:
            pin = library.passes_clock[master]
            net = design.pins.get((instance, pin))
            if net not in clocks:
                faults.append(f"{instance}: {master} drives a data net (input {pin} on {net})")

    clock_only_count = sum(counts.get(master, 0) for master in clock_only)
    print(f"{options.layout}: {len(design.instances)} instances of {len(counts)} masters, "
          f"{clock_only_count} clock-only buffers and inverters, {len(clocks)} clock nets")
    for fault in faults[:50]:
        print(f"FAIL {fault}")
    if len(faults) > 50:
        print(f"FAIL ... and {len(faults) - 50} more")
    if faults:
        print(f"cell audit: FAIL, {len(faults)} instances")
        sys.exit(1)
    print("cell audit: PASS")


if __name__ == "__main__":
    main()
