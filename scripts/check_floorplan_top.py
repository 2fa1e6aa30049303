#!/usr/bin/env python3
# Holds the routed top to its floorplan targets: macros, lane channels, the monitor keep-out, pin sides and layers

import argparse
import fnmatch
import re
import sys

from check_floorplan import Check, box_of, overlaps, read_lef_sizes

ALLOWED_ORIENTATIONS = {"N": "R0", "FS": "MX"}
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
UTILIZATION_TARGET = 0.52
# Core margin (20.16 um), a register and its port buffer side by side (about 21 um) and ten rows along the edge
PORT_REGISTER_LIMIT = 80.0
# A bank's read data flip-flop stands outside the bank's 20 um halo, within ten rows (37.8 um) of it; the wire
# costs a few picoseconds of the read's 0.4 ns
READ_REGISTER_LIMIT = 60.0
REGISTER = "sg13g2_sdfrbpq"
BUFFER = "sg13g2_buf_"
FILL = ("sg13g2_fill", "sg13g2_decap")
ROUTE_KEYWORDS = ("ROUTED", "NEW", "FIXED", "COVER")
SHAPE_WORDS = ("SHAPE", "STRIPE", "FOLLOWPIN", "RING", "COREWIRE", "BLOCKWIRE", "IOWIRE", "PADRING", "BLOCKRING")


def read_settings(path):
    """Plain and braced values of 'set NAME VALUE' lines"""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
            if not match:
                continue
            value = match.group(2)
            if value.startswith("{"):
                settings[match.group(1)] = value.strip("{}").split()
                continue
            try:
                settings[match.group(1)] = float(value)
            except ValueError:
                settings[match.group(1)] = value
    return settings


class Layout:
    """Die, pins, components and every routed segment and via of a DEF, in microns"""

    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.pins = {}
        self.components = {}
        self.wires = []
        self.vias = []
        self.connections = {}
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
            if words[0] in ("PINS", "COMPONENTS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES", "NONDEFAULTRULES") \
                    and len(words) > 1 and re.match(r"\d+$", words[1]):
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
            elif section in ("NETS", "SPECIALNETS"):
                self.read_routing(name, words, section == "SPECIALNETS")

    def read_pin(self, name, words):
        pin = {"direction": None, "use": None, "layers": set(), "at": None}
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

    def read_routing(self, net, words, special):
        if not special:
            connections = []
            index = 2
            while index + 3 < len(words) and words[index] == "(" and words[index + 3] == ")":
                connections.append((words[index + 1].replace("\\", ""), words[index + 2]))
                index += 4
            self.connections[net] = connections
        starts = [index for index, word in enumerate(words) if word in ROUTE_KEYWORDS]
        for start, end in zip(starts, starts[1:] + [len(words)]):
            segment = words[start + 1:end]
            if not segment:
                continue
            layer = segment[0]
            index = 2 if special and len(segment) > 1 and re.match(r"\d+$", segment[1]) else 1
            points = []
            while index < len(segment):
                word = segment[index]
                if word == "(":
                    x = points[-1][0] if segment[index + 1] == "*" else float(segment[index + 1]) / self.units
                    y = points[-1][1] if segment[index + 2] == "*" else float(segment[index + 2]) / self.units
                    points.append((x, y))
                    index += 3
                    if index < len(segment) and segment[index] == ")":
                        index += 1
                elif word == "RECT":
                    index += 6
                elif word in ("+", "MASK"):
                    index += 2
                elif word in SHAPE_WORDS or word == ")":
                    index += 1
                else:
                    if points:
                        self.vias.append((net, special, layer, word, points[-1]))
                    index += 1
            for first, second in zip(points, points[1:]):
                self.wires.append((net, special, layer, first, second))


def span_inside(low, high, box_low, box_high):
    if low == high:
        return box_low < low < box_high
    return low < box_high and box_low < high


def in_box(first, second, box):
    """A wire's centre line runs inside the box"""
    low_x, high_x = sorted((first[0], second[0]))
    low_y, high_y = sorted((first[1], second[1]))
    return span_inside(low_x, high_x, box[0], box[2]) and span_inside(low_y, high_y, box[1], box[3])


def port_registers(layout):
    """Each port's register: the flip-flop whose data input it drives, or that drives it, through buffers alone"""
    pin_net = {}
    terminals = {}
    for net, connections in layout.connections.items():
        for inst, pin in connections:
            if inst == "PIN":
                pin_net[pin] = net
            else:
                terminals[(inst, pin)] = net
    found = {}
    for port, net in pin_net.items():
        input_port = layout.pins[port]["direction"] == "INPUT"
        registers = []
        nets = [net]
        while nets:
            net = nets.pop()
            for inst, pin in layout.connections.get(net, []):
                master = layout.components.get(inst, {}).get("master", "")
                if input_port and master.startswith(REGISTER) and pin == "D":
                    registers.append(inst)
                elif input_port and master.startswith(BUFFER) and pin == "A":
                    nets.append(terminals[(inst, "X")])
                elif not input_port and master.startswith(REGISTER) and pin == "Q":
                    registers.append(inst)
                elif not input_port and master.startswith(BUFFER) and pin == "X":
                    nets.append(terminals[(inst, "A")])
        found[port] = registers
    return found


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern.replace("[*]", "[[]*[]]")) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser(description="Floorplan check of the routed top")
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    options = parser.parse_args()

    settings = read_settings(options.settings)
    sizes, blocks = read_lef_sizes(options.lef)
    layout = Layout(options.def_file)
    check = Check()
    if layout.die is None or not layout.components:
        sys.exit(f"error: no die or components read from {options.def_file}")
    for name in ("core_margin_x", "core_margin_y", "keepout_fraction", "lane_channel_limit", "lane", "bank",
                 "pin_layer", "west_ports", "east_ports", "macro_halo", "signal_layers", "top_layer"):
        if name not in settings:
            sys.exit(f"error: {name} is not set in {options.settings}")
    check.require(layout.wires, f"no routed wires read from {options.def_file}")
    missing = sorted({c["master"] for c in layout.components.values()} - set(sizes))
    if missing:
        sys.exit(f"error: no LEF size for {', '.join(missing[:5])}")

    die = layout.die
    core = (die[0] + settings["core_margin_x"], die[1] + settings["core_margin_y"],
            die[2] - settings["core_margin_x"], die[3] - settings["core_margin_y"])

    # Lanes and banks: in the core, apart, fixed, upright or mirrored
    macros = {}
    for name, component in layout.components.items():
        if component["master"] not in blocks:
            continue
        if not check.require(component["at"] is not None, f"macro {name} is not placed"):
            continue
        box = box_of(component, sizes[component["master"]])
        macros[name] = box
        check.require(component["orientation"] in ALLOWED_ORIENTATIONS,
                      f"macro {name} is placed {component['orientation']}, not R0 (N) or MX (FS)")
        check.require(component["status"] in ("FIXED", "FIRM"), f"macro {name} is {component['status']}, not fixed")
        check.require(box[0] >= core[0] - 0.01 and box[1] >= core[1] - 0.01 and box[2] <= core[2] + 0.01
                      and box[3] <= core[3] + 0.01, f"macro {name} leaves the core")
    names = sorted(macros)
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            check.require(not overlaps(macros[name], macros[other]), f"macros {name} and {other} overlap")
    lanes = sorted(name for name in macros if layout.components[name]["master"] == settings["lane"])
    banks = [name for name in macros if layout.components[name]["master"] == settings["bank"]]
    check.require(len(lanes) == 4 and len(banks) == 8, f"{len(lanes)} lanes and {len(banks)} banks, not 4 and 8")

    # Channels between facing lanes with no other macro between them
    channels = []
    for index, name in enumerate(lanes):
        for other in lanes[index + 1:]:
            one, two = sorted((macros[name], macros[other]))
            if one[0] < two[2] and two[0] < one[2]:
                one, two = sorted((one, two), key=lambda box: box[1])
                between = (max(one[0], two[0]), one[3], min(one[2], two[2]), two[1])
                gap = two[1] - one[3]
            elif one[1] < two[3] and two[1] < one[3]:
                between = (one[2], max(one[1], two[1]), two[0], min(one[3], two[3]))
                gap = two[0] - one[2]
            else:
                continue
            if not any(overlaps(box, between) for third, box in macros.items() if third not in (name, other)):
                channels.append((name, other, gap))
    for name, other, gap in channels:
        check.require(gap <= settings["lane_channel_limit"],
                      f"channel between {name} and {other} is {gap:.2f} um, over {settings['lane_channel_limit']} um")

    # Monitor keep-out: the north-east fifth of the die's width and height holds no cell and no wire or via
    # below TopMetal2
    fraction = settings["keepout_fraction"]
    keepout = (die[2] - fraction * (die[2] - die[0]), die[3] - fraction * (die[3] - die[1]), die[2], die[3])
    low_layers = set(LAYER_ORDER[:LAYER_ORDER.index(settings["top_layer"])])
    intruders = []
    cell_area = 0.0
    for name, component in layout.components.items():
        if component["at"] is None:
            continue
        box = box_of(component, sizes[component["master"]])
        if overlaps(box, keepout):
            intruders.append(name)
        if component["master"] not in blocks and not component["master"].startswith(FILL):
            cell_area += (box[2] - box[0]) * (box[3] - box[1])
    check.require(not intruders, f"{len(intruders)} instances reach into the keep-out, such as {intruders[:3]}")
    wires_in = sorted({f"{net} on {layer}" for net, special, layer, first, second in layout.wires
                       if layer in low_layers and in_box(first, second, keepout)})
    vias_in = sorted({f"{net} ({via})" for net, special, layer, via, point in layout.vias
                      if layer in low_layers and keepout[0] < point[0] < keepout[2] and keepout[1] < point[1] < keepout[3]})
    check.require(not wires_in, f"{len(wires_in)} wires below {settings['top_layer']} in the keep-out, such as {wires_in[:3]}")
    check.require(not vias_in, f"{len(vias_in)} vias below {settings['top_layer']} in the keep-out, such as {vias_in[:3]}")

    # Pins: beam link, clock and scan inputs west, stack link and scan outputs east below the keep-out, on the pin
    # layer; supply pins on the top layer
    wrong = []
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            check.require(pin["layers"] == {settings["top_layer"]},
                          f"supply pin {name} on {sorted(pin['layers'])}, not {settings['top_layer']}")
            continue
        if not check.require(pin["at"] is not None, f"pin {name} is not placed"):
            continue
        x, y = pin["at"]
        if matches(name, settings["west_ports"]):
            if abs(x - die[0]) > 1.0:
                wrong.append(f"{name} not on the west edge")
        elif matches(name, settings["east_ports"]):
            if abs(x - die[2]) > 1.0:
                wrong.append(f"{name} not on the east edge")
            elif y > keepout[1]:
                wrong.append(f"{name} beside the keep-out")
        else:
            wrong.append(f"{name} has no side in the settings")
        check.require(pin["layers"] <= {settings["pin_layer"]}, f"pin {name} on {sorted(pin['layers'])}")
    check.require(not wrong, f"{len(wrong)} pins off their side: {'; '.join(wrong[:4])}")

    # Port registers next to their pins: the distance along the wire's two directions from the pin to the
    # register's centre, by port group; scan ports end chains, which are placed by the stitch, not at the pins
    groups = {}
    unregistered = []
    for port, registers in sorted(port_registers(layout).items()):
        if matches(port, ["scan_*"]) or layout.pins[port]["at"] is None:
            continue
        if not registers:
            unregistered.append(port)
            continue
        x, y = layout.pins[port]["at"]
        distances = []
        for name in registers:
            box = box_of(layout.components[name], sizes[layout.components[name]["master"]])
            distances.append(abs((box[0] + box[2]) / 2 - x) + abs((box[1] + box[3]) / 2 - y))
        groups.setdefault(re.sub(r"\[\d+\]$", "", port), []).append((max(distances), port))
    check.require(groups, "no port registers found")
    far = sorted((distance, port) for items in groups.values() for distance, port in items
                 if distance > PORT_REGISTER_LIMIT)
    check.require(not far, f"{len(far)} port registers over {PORT_REGISTER_LIMIT:.0f} um from their pins, "
                           f"such as {far[-1][1]} at {far[-1][0]:.1f} um" if far else "")

    # Each bank read data pin drives one flip-flop's data input alone, which stands at the bank's edge
    read_bits = 0
    read_faults = []
    read_far = []
    for net, connections in layout.connections.items():
        reads = [(inst, pin) for inst, pin in connections
                 if inst in banks and pin.startswith("A_DOUT")]
        if not reads:
            continue
        read_bits += 1
        loads = [(inst, pin) for inst, pin in connections if (inst, pin) not in reads]
        if len(loads) != 1 or not layout.components[loads[0][0]]["master"].startswith(REGISTER) or loads[0][1] != "D":
            read_faults.append(f"{reads[0][0]}/{reads[0][1]} drives {', '.join(inst for inst, pin in loads)}")
            continue
        register = box_of(layout.components[loads[0][0]], sizes[layout.components[loads[0][0]]["master"]])
        bank = macros[reads[0][0]]
        gap = max(bank[0] - register[2], register[0] - bank[2], bank[1] - register[3], register[1] - bank[3], 0.0)
        if gap > READ_REGISTER_LIMIT:
            read_far.append((gap, f"{reads[0][0]}/{reads[0][1]}"))
    check.require(not banks or read_bits, "no bank read data nets found")
    check.require(not read_faults, f"{len(read_faults)} bank read bits pass other cells than their flip-flop, "
                                   f"such as {read_faults[0]}" if read_faults else "")
    check.require(not read_far, f"{len(read_far)} bank read flip-flops over {READ_REGISTER_LIMIT:.0f} um from their "
                                f"bank, such as {max(read_far)[1]} at {max(read_far)[0]:.1f} um" if read_far else "")

    # Signals stay on their layers; the top layer carries power alone
    low, high = settings["signal_layers"].split("-")
    allowed = set(LAYER_ORDER[LAYER_ORDER.index(low):LAYER_ORDER.index(high) + 1]) | {"Metal1"}
    stray = sorted({f"{net} on {layer}" for net, special, layer, first, second in layout.wires
                    if not special and layer not in allowed})
    check.require(not stray, f"{len(stray)} signal wires off {settings['signal_layers']}, such as {stray[:3]}")

    # Utilization of the free area (core less macros and keep-out), reported against its target
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in macros.values())
    keepout_core = (max(0.0, core[2] - keepout[0]) * max(0.0, core[3] - keepout[1]))
    free = core_area - macro_area - keepout_core
    utilization = cell_area / free if free > 0 else float("inf")

    print(f"die {die[2]:.2f} x {die[3]:.2f} um, {len(lanes)} lanes and {len(banks)} banks "
          f"({', '.join(sorted({ALLOWED_ORIENTATIONS.get(layout.components[n]['orientation'], layout.components[n]['orientation']) for n in macros}))})")
    print(f"lane channels {', '.join(f'{gap:.2f}' for _, _, gap in channels)} um, limit {settings['lane_channel_limit']} um")
    print(f"keep-out from ({keepout[0]:.2f}, {keepout[1]:.2f}) um: {len(intruders)} instances, "
          f"{len(wires_in)} nets with wires and {len(vias_in)} with vias below {settings['top_layer']}")
    print(f"pins: {sum(1 for p in layout.pins.values() if p['use'] not in ('POWER', 'GROUND'))} signal pins, {len(wrong)} off their side")
    for group, items in sorted(groups.items()):
        distances = sorted(distance for distance, port in items)
        median = distances[len(distances) // 2] if len(distances) % 2 else \
            (distances[len(distances) // 2 - 1] + distances[len(distances) // 2]) / 2
        worst = max(items)
        print(f"port registers {group}: {len(items)}, median {median:.1f} um, worst {worst[0]:.1f} um ({worst[1]}), "
              f"limit {PORT_REGISTER_LIMIT:.0f} um")
    if unregistered:
        print(f"ports without a register: {', '.join(unregistered)}")
    print(f"bank read bits: {read_bits}, {len(read_faults)} through other cells, {len(read_far)} over "
          f"{READ_REGISTER_LIMIT:.0f} um from their bank")
    print(f"utilization {100 * utilization:.1f}% of {free / 1e6:.3f} mm2 of free area ({cell_area:.0f} um2 of cells), "
          f"target {100 * UTILIZATION_TARGET:.0f}%: "
          + ("met" if utilization >= UTILIZATION_TARGET else "unmet, listed in signoff/pending as top_utilization and not judged here"))
    for failure in check.failures:
        print(f"FAIL {failure}")
    if check.failures:
        print(f"top floorplan check: FAIL, {len(check.failures)} faults")
        sys.exit(1)
    print("top floorplan check: PASS")


if __name__ == "__main__":
    main()
