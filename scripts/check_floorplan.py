#!/usr/bin/env python3
# Holds a placed DEF and the flow's settings to the floorplan and scan targets

import argparse
import re
import sys
from collections import defaultdict

UTILIZATION_TARGET = 0.53
UTILIZATION_ROOM = 0.10
SPARE = re.compile(r"(^|[./])spare_\d+_")
TOP_SIGNAL_LAYER = "Metal5"
SUPPLY_LAYERS = {"Metal1", "Metal5", "TopMetal1"}
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
ALLOWED_ORIENTATIONS = {"N": "R0", "FS": "MX"}
MAX_FANOUT = 8
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
SIDE_NAMES = {"left": "west", "right": "east", "bottom": "south", "top": "north"}


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            listed = re.match(r"\s*set\s+(\w+)\s+\{([^}]*)\}\s*$", line)
            if listed:
                settings[listed.group(1)] = listed.group(2).split()
                continue
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                value = match.group(2).strip("{}")
                try:
                    settings[match.group(1)] = float(value)
                except ValueError:
                    settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, blocks


class Def:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.pins = {}
        self.components = {}
        self.nets = defaultdict(list)
        self.special_layers = set()
        with open(path) as handle:
            text = handle.read()
        section = None
        for statement in re.split(r";\s*\n", text):
            words = statement.split()
            if not words:
                continue
            while len(words) >= 2 and words[0] == "END":
                if words[1] == section:
                    section = None
                words = words[2:]
            if not words:
                continue
            if words[0] in ("PINS", "COMPONENTS", "NETS", "SPECIALNETS"):
                section = words[0]
                words = words[3:] if len(words) > 3 else []
                if not words:
                    continue
            if section is None:
                if words[0] == "UNITS":
                    self.units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) / self.units for word in words if re.match(r"-?\d+$", word)]
                    self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                continue
            if words[0] != "-":
                continue
            name = words[1].replace("\\", "")
            if section == "PINS":
                self.read_pin(name, words)
            elif section == "COMPONENTS":
                self.read_component(name, words)
            elif section == "NETS":
                index = 2
                while index + 3 < len(words) and words[index] == "(":
                    self.nets[name].append((words[index + 1].replace("\\", ""), words[index + 2]))
                    index += 4
            elif section == "SPECIALNETS":
                # A wire names its layer and width and two points; a via one point and its name
                starts = [index for index, word in enumerate(words) if word in ("ROUTED", "NEW", "FIXED", "COVER")]
                for start, end in zip(starts, starts[1:] + [len(words)]):
                    segment = words[start + 1:end]
                    if len(segment) > 1 and segment[1] != "0" and segment.count("(") >= 2:
                        self.special_layers.add(segment[0])

    def read_pin(self, name, words):
        pin = {"direction": None, "layers": set(), "at": None, "use": None}
        for index, word in enumerate(words):
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].add(words[index + 1])
            elif word in ("PLACED", "FIXED") and words[index + 1] == "(":
                pin["at"] = (float(words[index + 2]) / self.units, float(words[index + 3]) / self.units)
        self.pins[name] = pin

    def read_component(self, name, words):
        component = {"master": words[2], "status": None, "at": None, "orientation": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER") and words[index + 1] == "(":
                component["status"] = word
                component["at"] = (float(words[index + 2]) / self.units, float(words[index + 3]) / self.units)
                component["orientation"] = words[index + 5]
        self.components[name] = component


class Check:
    def __init__(self):
        self.failures = []

    def require(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def box_of(component, size):
    x, y = component["at"]
    width, height = size
    if component["orientation"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


# Boxes that only touch do not overlap; sums of microns carry float noise far below the DEF's 1 nm
OVERLAP_NOISE = 1e-6


def overlaps(one, other):
    return (one[0] < other[2] - OVERLAP_NOISE and other[0] < one[2] - OVERLAP_NOISE
            and one[1] < other[3] - OVERLAP_NOISE and other[1] < one[3] - OVERLAP_NOISE)


def side_of(at, die, tolerance=1.0):
    x, y = at
    if abs(x - die[0]) <= tolerance:
        return "left"
    if abs(x - die[2]) <= tolerance:
        return "right"
    if abs(y - die[1]) <= tolerance:
        return "bottom"
    if abs(y - die[3]) <= tolerance:
        return "top"
    return "inside"


def trace_chains(layout, settings, check):
    scan_cell = settings["scan_cell"]
    scan_flops = {name for name, component in layout.components.items()
                  if component["master"].startswith(scan_cell + "_")}
    connections = defaultdict(list)
    driven_by_pin = {}
    for net, members in layout.nets.items():
        for owner, pin in members:
            connections[(owner, pin)].append(net)
            if owner == "PIN":
                driven_by_pin[pin] = net

    def net_of(owner, pin):
        nets = connections.get((owner, pin), [])
        return nets[0] if nets else None

    def next_links(net, seen, inverting=False):
        """Scan inputs and scan output ports that a net reaches through buffers and inverters."""
        found = []
        for owner, pin in layout.nets.get(net, []):
            if owner == "PIN" and pin.startswith("scan_out["):
                found.append(("PIN", pin, inverting))
            elif pin == "SCD" and owner in scan_flops:
                found.append((owner, pin, inverting))
            elif owner != "PIN" and pin == "A":
                master = layout.components[owner]["master"]
                if re.match(r"sg13g2_buf_\d+$", master):
                    out_net, flips = net_of(owner, "X"), False
                elif re.match(r"sg13g2_inv_\d+$", master):
                    out_net, flips = net_of(owner, "Y"), True
                else:
                    continue
                if out_net and out_net not in seen:
                    seen.add(out_net)
                    found.extend(next_links(out_net, seen, inverting != flips))
        return found

    def reset_driven(flop):
        """True where a port or a logic cell drives the reset pin, through buffers and inverters."""
        net = net_of(flop, "RESET_B")
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            drivers = [(owner, pin) for owner, pin in layout.nets.get(net, [])
                       if owner == "PIN" or pin in OUTPUT_PINS]
            if len(drivers) != 1:
                return False
            owner, pin = drivers[0]
            if owner == "PIN":
                return True
            master = layout.components[owner]["master"]
            if master.startswith("sg13g2_tie"):
                return False
            if not re.match(r"sg13g2_(buf|inv)_\d+$", master):
                return True
            net = net_of(owner, "A")
        return False

    chains = int(settings["scan_chains"])
    lengths = []
    stitched = set()
    for chain in range(chains):
        port = f"scan_in[{chain}]"
        net = driven_by_pin.get(port)
        if not check.require(net is not None, f"chain {chain}: port {port} drives nothing"):
            continue
        length = 0
        last = None
        while True:
            links = next_links(net, {net})
            if not check.require(len(links) == 1, f"chain {chain}: {len(links)} scan inputs after {last or port}"):
                break
            owner, pin, inverting = links[0]
            check.require(not inverting, f"chain {chain}: inverted ahead of {owner} {pin}")
            if owner == "PIN":
                check.require(pin == f"scan_out[{chain}]", f"chain {chain}: ends at {pin}")
                break
            if not check.require(owner not in stitched, f"chain {chain}: {owner} is stitched twice"):
                break
            stitched.add(owner)
            length += 1
            last = owner
            net = net_of(owner, "Q")
            if not check.require(net is not None, f"chain {chain}: {owner} has no output"):
                break
        lengths.append(length)
        if last is not None:
            never_last = " ".join(settings.get("scan_never_last", [])).replace("*", ".*")
            check.require(not re.fullmatch(never_last, last), f"chain {chain}: ends on a synchronizer's first stage {last}")
            check.require(reset_driven(last), f"chain {chain}: ends on {last}, whose reset pin no reset net drives")

    check.require(len(lengths) == chains, f"{len(lengths)} chains traced, {chains} wanted")
    check.require(stitched == scan_flops, f"{len(scan_flops - stitched)} scan flip-flops are on no chain")
    if lengths:
        spread = max(lengths) - min(lengths)
        check.require(spread <= max(2, 0.02 * max(lengths)), f"chain lengths {lengths} differ by {spread}")
    # Spare flip-flops stay off the chains, and are found by name
    plain = [name for name, component in layout.components.items()
             if re.match(r"sg13g2_(dfrbp|dfrbpq|dlh|dll|sdfbbp|sdfrbp)_", component["master"])
             and not component["master"].startswith(scan_cell + "_") and not SPARE.search(name)]
    check.require(not plain, f"{len(plain)} flip-flops or latches are not scan cells, such as {plain[:3]}")

    # The scan enable reaches every scan flip-flop through a tree of buffers and pairs of inverters
    pending = [(driven_by_pin.get("scan_en"), False)]
    enabled = set()
    inverted = set()
    largest = 0
    while pending:
        net, inverting = pending.pop()
        if net is None:
            break
        loads = [(owner, pin) for owner, pin in layout.nets[net] if owner != "PIN" and pin not in ("X", "Y")]
        largest = max(largest, len(loads))
        for owner, pin in loads:
            master = layout.components[owner]["master"]
            if pin == "SCE" and owner in scan_flops:
                (inverted if inverting else enabled).add(owner)
            elif pin == "A" and re.match(r"sg13g2_buf_\d+$", master):
                pending.append((net_of(owner, "X"), inverting))
            elif pin == "A" and re.match(r"sg13g2_inv_\d+$", master):
                pending.append((net_of(owner, "Y"), not inverting))
    check.require(enabled == scan_flops, f"scan_en reaches {len(enabled)} of {len(scan_flops)} scan flip-flops")
    check.require(not inverted, f"scan_en reaches {len(inverted)} scan flip-flops inverted")
    check.require(largest <= MAX_FANOUT, f"a net of the scan_en tree has {largest} loads, over {MAX_FANOUT}")
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan check of a placed design")
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    options = parser.parse_args()

    settings = read_settings(options.settings)
    sizes, blocks = read_lef_sizes(options.lef)
    layout = Def(options.def_file)
    check = Check()
    if layout.die is None or not layout.components:
        sys.exit(f"error: no die or components read from {options.def_file}")

    # Die and core, as the settings give them
    die = layout.die
    check.require(abs(die[2] - settings["die_width"]) < 0.01 and abs(die[3] - settings["die_height"]) < 0.01,
                  f"die {die[2]:.2f} x {die[3]:.2f} um, settings give {settings['die_width']} x {settings['die_height']}")
    core = (settings["core_margin_x"], settings["core_margin_y"],
            die[2] - settings["core_margin_x"], die[3] - settings["core_margin_y"])
    for name in ("core_margin_x", "core_margin_y", "macro_halo"):
        check.require(15.0 <= settings[name] <= 25.0, f"{name} of {settings[name]} um is not about 20 um")

    # Macros: in the core, apart, R0 or MX
    macro_boxes = {}
    for name, component in layout.components.items():
        if component["master"] not in blocks:
            continue
        if not check.require(component["at"] is not None, f"macro {name} is not placed"):
            continue
        box = box_of(component, sizes[component["master"]])
        macro_boxes[name] = box
        check.require(component["orientation"] in ALLOWED_ORIENTATIONS,
                      f"macro {name} is placed {component['orientation']}, not R0 (N) or MX (FS)")
        check.require(component["status"] in ("FIXED", "FIRM"), f"macro {name} is {component['status']}, not fixed")
        check.require(box[0] >= core[0] - 0.01 and box[1] >= core[1] - 0.01 and box[2] <= core[2] + 0.01
                      and box[3] <= core[3] + 0.01, f"macro {name} leaves the core")
    names = sorted(macro_boxes)
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            check.require(not overlaps(macro_boxes[name], macro_boxes[other]), f"macros {name} and {other} overlap")

    # Keep-outs and utilization
    halo = settings["macro_halo"]
    cell_area = 0.0
    intruders = []
    unplaced = 0
    for name, component in layout.components.items():
        master = component["master"]
        if master in blocks or master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        if component["at"] is None:
            unplaced += 1
            continue
        width, height = sizes[master]
        cell_area += width * height
        box = box_of(component, (width, height))
        for macro_box in macro_boxes.values():
            grown = (macro_box[0] - halo, macro_box[1] - halo, macro_box[2] + halo, macro_box[3] + halo)
            if overlaps(box, grown):
                intruders.append(name)
    check.require(not unplaced, f"{unplaced} cells are not placed")
    check.require(not intruders, f"{len(intruders)} cells lie within {halo} um of a macro, such as {intruders[:3]}")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in macro_boxes.values())
    utilization = cell_area / (core_area - macro_area)
    target = settings["utilization_target"]
    check.require(target == UTILIZATION_TARGET, f"utilization target {target} in the settings, the specification's is {UTILIZATION_TARGET}")
    check.require(target - UTILIZATION_ROOM <= utilization <= target,
                  f"placed utilization {utilization:.3f}, outside {target - UTILIZATION_ROOM:.2f} to {target:.2f}")

    # Pins: inputs and outputs on their sides, on the pin layer; supply pins on the supply layer
    wrong_side = []
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            check.require(pin["layers"] == {settings["supply_layer"]},
                          f"supply pin {name} on {sorted(pin['layers'])}, not {settings['supply_layer']}")
            continue
        if not check.require(pin["at"] is not None, f"pin {name} is not placed"):
            continue
        east_input = re.sub(r"\[\d+\]$", "", name) in settings.get("east_inputs", [])
        wanted = settings["input_side"] if pin["direction"] == "INPUT" and not east_input else settings["output_side"]
        side = side_of(pin["at"], die)
        if side != wanted:
            wrong_side.append(f"{name} ({pin['direction'].lower()}) on the {SIDE_NAMES.get(side, side)} side")
        check.require(pin["layers"] <= {settings["pin_layer"]}, f"pin {name} on {sorted(pin['layers'])}")
    check.require(not wrong_side, f"{len(wrong_side)} pins on the wrong side: {'; '.join(wrong_side[:4])}")

    # Routing layers
    low, high = settings["signal_layers"].split("-")
    check.require(LAYER_ORDER.index(high) <= LAYER_ORDER.index(TOP_SIGNAL_LAYER),
                  f"signal layers {settings['signal_layers']} reach above {TOP_SIGNAL_LAYER}")
    check.require(settings["strap_layer"] == "Metal5" and settings["supply_layer"] == "TopMetal1",
                  f"grid on {settings['strap_layer']} and {settings['supply_layer']}, not Metal5 and TopMetal1")
    wires = {layer for layer in layout.special_layers if layer in LAYER_ORDER}
    check.require(wires <= SUPPLY_LAYERS, f"supply wires on {sorted(wires - SUPPLY_LAYERS)}")

    # Scan chains
    lengths = trace_chains(layout, settings, check)

    print(f"die {die[2]:.2f} x {die[3]:.2f} um, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
          f"{len(macro_boxes)} macros ({', '.join(sorted(ALLOWED_ORIENTATIONS.get(c['orientation'], c['orientation']) for n, c in layout.components.items() if n in macro_boxes))})")
    print(f"utilization {utilization:.3f} of the core less macros ({cell_area:.0f} um2 of cells), target {target}")
    print(f"scan chains {len(lengths)}: {lengths}")
    for failure in check.failures:
        print(f"FAIL {failure}")
    if check.failures:
        print(f"floorplan check: FAIL, {len(check.failures)} faults")
        sys.exit(1)
    print("floorplan check: PASS")


if __name__ == "__main__":
    main()
