#!/usr/bin/env python3
# Supply current density of one level, from the IR run's currents and the routed DEF's supply wiring

import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict

# DC limits of the SG13G2 Process Specification, Rev. 1.2, section 2.15 (Maximum Current Densities) and
# note A.v: 0.01% failures in 11 years at 105 C. Lines: mA per um of width, and mA for lines up to the
# narrow width. Cuts: mA per cut.
LINE_LIMITS = {
    "Metal1": (1.0, 0.36, 0.36),
    "Metal2": (2.0, 0.6, 0.3),
    "Metal3": (2.0, 0.6, 0.3),
    "Metal4": (2.0, 0.6, 0.3),
    "Metal5": (2.0, 0.6, 0.3),
    "TopMetal1": (15.0, None, 0.0),
    "TopMetal2": (16.0, None, 0.0),
}
CUT_LIMITS = {
    "Cont": 0.3,
    "Via1": 0.4,
    "Via2": 0.4,
    "Via3": 0.4,
    "Via4": 0.4,
    "TopVia1": 1.4,
    "TopVia2": 10.0,
}

# The kit gives no limit above 105 C. We carry the limits to 125 C at the same lifetime by Black's equation,
# with 0.9 eV and a current exponent of 2; a higher activation energy derates more, so this is the cautious
# end of the usual 0.5 to 0.9 eV.
ACTIVATION_EV = 0.9
CURRENT_EXPONENT = 2.0
BOLTZMANN_EV = 8.617333e-5
KIT_KELVIN = 105.0 + 273.15
HOLD_KELVIN = 125.0 + 273.15
DERATING = math.exp(-ACTIVATION_EV / (CURRENT_EXPONENT * BOLTZMANN_EV) * (1.0 / KIT_KELVIN - 1.0 / HOLD_KELVIN))

CSV_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
              "Node1 Y location", "Current"]
BUCKET_UM = 10.0
VIA_REACH_UM = 10.0
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class CheckError(Exception):
    pass


def statements(text):
    return [statement.split() for statement in text.split(";")]


def section(text, name):
    match = re.search(rf"^\s*{name}\b[^;]*;(.*?)^\s*END {name}\b", text, re.S | re.M)
    return match.group(1) if match else None


# Technology LEF
class Tech:
    def __init__(self, path):
        self.routing = []
        self.cuts = {}
        self.order = []
        self.density = {}
        self.cut_width = {}
        self.min_width = {}
        self.vias = {}
        with open(path) as handle:
            text = re.sub(r"#[^\n]*", "", handle.read())
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s|$)", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            kind = re.search(r"\bTYPE\s+(\w+)", body)
            if not kind or kind.group(1) not in ("ROUTING", "CUT"):
                continue
            self.order.append(name)
            width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
            density = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)", body)
            if density:
                self.density[name] = float(density.group(1))
            if kind.group(1) == "ROUTING":
                self.routing.append(name)
                if width:
                    self.min_width[name] = float(width.group(1))
            else:
                self.cuts[name] = True
                if width:
                    self.cut_width[name] = float(width.group(1))
        for match in re.finditer(r"^\s*(?i:VIA)\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1(?=\s|$)", text, re.S | re.M):
            self.vias[match.group(1)] = lef_via(match.group(2))
        if not self.routing:
            raise CheckError(f"no routing layers in {path}")

    def cut_between(self, lower, upper):
        if lower not in self.routing or upper not in self.routing:
            return None
        low, high = sorted((self.order.index(lower), self.order.index(upper)))
        between = [name for name in self.order[low + 1:high] if name in self.cuts]
        return between[0] if len(between) == 1 and high - low == 2 else None


def lef_via(body):
    shapes = defaultdict(list)
    layer = None
    for words in statements(body):
        if "LAYER" in words:
            layer = words[words.index("LAYER") + 1]
        elif words[:1] == ["RECT"]:
            shapes[layer].append(tuple(float(value) for value in words[1:5]))
    return shapes


# Cell and macro LEFs: supply pin shapes in um
def read_macros(paths):
    macros = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"#[^\n]*", "", handle.read())
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s|$)", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s|$)", body, re.S | re.M):
                shapes = []
                layer = None
                for words in statements(pin.group(2)):
                    if "LAYER" in words:
                        layer = words[words.index("LAYER") + 1]
                    elif words[:1] == ["RECT"]:
                        values = [word for word in words[1:] if word != "MASK"]
                        if words[1] == "MASK":
                            values = words[3:]
                        shapes.append((layer, tuple(float(value) for value in values[:4])))
                    elif words[:1] == ["POLYGON"]:
                        raise CheckError(f"{path}: pin {pin.group(1)} of {name} has a polygon, which is not read")
                pins[pin.group(1)] = shapes
            if not size:
                raise CheckError(f"{path}: {name} has no SIZE")
            macros[name] = (float(size.group(1)), float(size.group(2)), pins)
    return macros


def place(box, orient, origin, size):
    x0, y0, x1, y1 = box
    width, height = size
    if orient == "N":
        corners = ((x0, y0), (x1, y1))
    elif orient == "S":
        corners = ((width - x0, height - y0), (width - x1, height - y1))
    elif orient == "FN":
        corners = ((width - x0, y0), (width - x1, y1))
    elif orient == "FS":
        corners = ((x0, height - y0), (x1, height - y1))
    elif orient == "W":
        corners = ((height - y0, x0), (height - y1, x1))
    elif orient == "E":
        corners = ((y0, width - x0), (y1, width - x1))
    elif orient == "FW":
        corners = ((y0, x0), (y1, x1))
    else:
        corners = ((height - y0, width - x0), (height - y1, width - x1))
    (ax, ay), (bx, by) = corners
    return (origin[0] + min(ax, bx), origin[1] + min(ay, by), origin[0] + max(ax, bx), origin[1] + max(ay, by))


# Routed DEF: supply wires, vias, pins and placed instances, in database units
class Grid:
    def __init__(self, path, tech, macros, blocks):
        if not os.path.isfile(path):
            raise CheckError(f"no DEF {path}")
        with open(path) as handle:
            text = handle.read()
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
        if not units:
            raise CheckError(f"{path} has no UNITS")
        self.dbu = int(units.group(1))
        design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
        self.design = design.group(1) if design else os.path.basename(path)
        self.tech = tech
        self.via_defs = {}
        self.nets = {}
        self.block_pins = defaultdict(list)
        self.instance_pins = defaultdict(list)
        self.read_vias(section(text, "VIAS") or "")
        specials = section(text, "SPECIALNETS")
        if specials is None:
            raise CheckError(f"{path} has no SPECIALNETS")
        for words in statements(specials):
            if words:
                self.read_special(words, path)
        self.read_pins(section(text, "PINS") or "")
        self.read_components(section(text, "COMPONENTS") or "", macros, blocks)

    def micron(self, value):
        return int(round(value * self.dbu))

    def read_vias(self, text):
        for words in statements(text):
            if not words:
                continue
            if words[0] != "-":
                raise CheckError(f"unread VIAS statement: {' '.join(words[:8])}")
            name = words[1]
            fields = {}
            rects = defaultdict(list)
            index = 2
            while index < len(words):
                if words[index] != "+":
                    raise CheckError(f"unread word {words[index]} in via {name}")
                key = words[index + 1]
                if key == "RECT":
                    layer = words[index + 2]
                    numbers = [int(word) for word in words[index + 3:index + 11] if word not in "()"]
                    rects[layer].append(tuple(numbers[:4]))
                    index += 11
                    continue
                end = index + 2
                while end < len(words) and words[end] != "+":
                    end += 1
                fields[key] = words[index + 2:end]
                index = end
            if rects:
                self.via_defs[name] = {layer: boxes for layer, boxes in rects.items()}
                continue
            unknown = set(fields) - {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN",
                                     "OFFSET"}
            if unknown:
                raise CheckError(f"via {name} has {', '.join(sorted(unknown))}, which is not read")
            cut_w, cut_h = (int(value) for value in fields["CUTSIZE"])
            bottom, cut, top = fields["LAYERS"]
            space_x, space_y = (int(value) for value in fields["CUTSPACING"])
            enc = [int(value) for value in fields["ENCLOSURE"]]
            rows, cols = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
            origin = [int(value) for value in fields.get("ORIGIN", ["0", "0"])]
            offset = [int(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
            half_w = (cols * cut_w + (cols - 1) * space_x) / 2
            half_h = (rows * cut_h + (rows - 1) * space_y) / 2
            cx, cy = origin
            cuts = []
            for row in range(rows):
                for col in range(cols):
                    x0 = cx - half_w + col * (cut_w + space_x)
                    y0 = cy - half_h + row * (cut_h + space_y)
                    cuts.append((x0, y0, x0 + cut_w, y0 + cut_h))
            self.via_defs[name] = {
                bottom: [(cx + offset[0] - half_w - enc[0], cy + offset[1] - half_h - enc[1],
                          cx + offset[0] + half_w + enc[0], cy + offset[1] + half_h + enc[1])],
                cut: cuts,
                top: [(cx + offset[2] - half_w - enc[2], cy + offset[3] - half_h - enc[3],
                       cx + offset[2] + half_w + enc[2], cy + offset[3] + half_h + enc[3])],
            }

    def via_shapes(self, name):
        if name in self.via_defs:
            return self.via_defs[name]
        if name in self.tech.vias:
            shapes = {layer: [tuple(self.micron(value) for value in box) for box in boxes]
                      for layer, boxes in self.tech.vias[name].items()}
            self.via_defs[name] = shapes
            return shapes
        raise CheckError(f"via {name} is defined neither in the DEF nor in the technology LEF")

    def net(self, name):
        return self.nets.setdefault(name, {"use": None, "pins": set(), "rects": [], "vias": []})

    def read_special(self, words, path):
        if words[0] != "-":
            raise CheckError(f"{path}: unread SPECIALNETS statement {' '.join(words[:6])}")
        net = self.net(words[1])
        index = 2
        while index < len(words) and words[index] == "(":
            component, pin = words[index + 1], words[index + 2]
            if component == "*":
                net["pins"].add(pin)
            index += 4
        layer = width = None
        last = None
        while index < len(words):
            word = words[index]
            if word == "+":
                key = words[index + 1]
                if key == "USE":
                    net["use"] = words[index + 2]
                    index += 3
                elif key in ("ROUTED", "FIXED", "COVER"):
                    layer, width, last = words[index + 2], int(words[index + 3]), None
                    index += 4
                elif key == "SHAPE":
                    index += 3
                elif key == "RECT":
                    numbers = [int(value) for value in words[index + 3:index + 11] if value not in "()"]
                    net["rects"].append((words[index + 2], tuple(numbers[:4])))
                    index += 11
                elif key in ("STYLE", "MASK", "WEIGHT", "ORIGINAL", "SOURCE", "PATTERN", "VOLTAGE"):
                    index += 3
                else:
                    raise CheckError(f"{path}: net {words[1]} has + {key}, which is not read")
            elif word == "NEW":
                layer, width, last = words[index + 1], int(words[index + 2]), None
                index += 3
            elif word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None and width:
                    half = width / 2
                    if x == last[0]:
                        box = (x - half, min(y, last[1]), x + half, max(y, last[1]))
                    elif y == last[1]:
                        box = (min(x, last[0]), y - half, max(x, last[0]), y + half)
                    else:
                        raise CheckError(f"{path}: net {words[1]} has a diagonal wire at {x} {y}")
                    net["rects"].append((layer, box))
                last = (x, y)
                index = end + 1
            elif last is not None and re.match(r"^[A-Za-z_]\w*$", word):
                if index + 1 < len(words) and words[index + 1] == "DO":
                    raise CheckError(f"{path}: net {words[1]} has a via array ({word} DO), which is not read")
                net["vias"].append((word, last))
                for via_layer, boxes in self.via_shapes(word).items():
                    for box in boxes:
                        placed = (box[0] + last[0], box[1] + last[1], box[2] + last[0], box[3] + last[1])
                        if via_layer not in self.tech.cuts:
                            net["rects"].append((via_layer, placed))
                index += 1
            else:
                raise CheckError(f"{path}: net {words[1]} has {word}, which is not read")

    def read_pins(self, text):
        for words in statements(text):
            if not words:
                continue
            if "NET" not in words:
                raise CheckError(f"unread PINS statement: {' '.join(words[:8])}")
            net = words[words.index("NET") + 1]
            if net not in self.nets:
                continue
            shapes = []
            index = 0
            while index < len(words):
                if words[index] == "LAYER":
                    start = words.index("(", index)
                    numbers = [int(value) for value in words[start:start + 8] if value not in "()"]
                    shapes.append((words[index + 1], numbers))
                    index = start + 8
                    continue
                elif words[index] in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                    x, y = int(words[index + 2]), int(words[index + 3])
                    orient = words[index + 5]
                    if orient != "N":
                        raise CheckError(f"pin {words[1]} is placed {orient}, which is not read")
                    for layer, numbers in shapes:
                        box = (x + numbers[0], y + numbers[1], x + numbers[2], y + numbers[3])
                        self.block_pins[net].append((layer, box, words[1]))
                    shapes = []
                    index += 7
                    continue
                index += 1

    def read_components(self, text, macros, blocks):
        wanted = {}
        for name, net in self.nets.items():
            for pin in net["pins"]:
                wanted.setdefault(pin, []).append(name)
        for words in statements(text):
            if len(words) < 3 or words[2] not in macros:
                continue
            if "PLACED" in words:
                index = words.index("PLACED")
            elif "FIXED" in words:
                index = words.index("FIXED")
            else:
                continue
            x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            if orient not in ORIENTS:
                raise CheckError(f"instance {words[1]} has orientation {orient}")
            width, height, pins = macros[words[2]]
            for pin, shapes in pins.items():
                for net in wanted.get(pin, []):
                    for layer, box in shapes:
                        placed = place(tuple(self.micron(value) for value in box), orient, (x, y),
                                       (self.micron(width), self.micron(height)))
                        self.net(net)["rects"].append((layer, placed))
                        if words[2] in blocks:
                            self.instance_pins[net].append((layer, placed, words[1]))


def bucket_keys(box, size):
    for ix in range(int(box[0] // size), int(box[2] // size) + 1):
        for iy in range(int(box[1] // size), int(box[3] // size) + 1):
            yield ix, iy


class Index:
    def __init__(self, size):
        self.size = size
        self.items = []
        self.buckets = defaultdict(list)

    def add(self, layer, box, payload=None):
        number = len(self.items)
        self.items.append((layer, box, payload))
        for key in bucket_keys(box, self.size):
            self.buckets[(layer,) + key].append(number)

    def at(self, layer, x, y):
        key = (layer, int(x // self.size), int(y // self.size))
        for number in self.buckets.get(key, ()):
            box = self.items[number][1]
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                yield number

    def near(self, layer, x, y, reach):
        found = set()
        for ix in range(int((x - reach) // self.size), int((x + reach) // self.size) + 1):
            for iy in range(int((y - reach) // self.size), int((y + reach) // self.size) + 1):
                found.update(self.buckets.get((layer, ix, iy), ()))
        return found


def across(box, horizontal, vertical):
    if horizontal:
        return box[3] - box[1]
    if vertical:
        return box[2] - box[0]
    return min(box[2] - box[0], box[3] - box[1])


def box_distance(box, x, y):
    dx = max(box[0] - x, 0, x - box[2])
    dy = max(box[1] - y, 0, y - box[3])
    return math.hypot(dx, dy)


# Stricter of the document's and the LEF's limit at 105 C, in mA
def line_limit(tech, layer, width_um):
    limits = []
    if layer in LINE_LIMITS:
        density, narrow_current, narrow_width = LINE_LIMITS[layer]
        if narrow_current is not None and width_um <= narrow_width:
            limits.append(narrow_current)
        else:
            limits.append(density * width_um)
    if layer in tech.density:
        limits.append(tech.density[layer] * width_um)
    return min(limits) if len(limits) == 2 else None


# Vias are held to the process specification's figure a cut. The technology LEF repeats the same numbers,
# which the LEF format would read in mA per um2 of cut; that would let a Via1 carry 14 uA, a fortieth of the
# narrowest Metal2 line that it joins, so we take it as a transcription of the figure a cut. The LEF must
# still name the layer, so that a layer unknown to the kit fails.
def cut_limit(tech, layer, cut_area_um2):
    if layer not in CUT_LIMITS or layer not in tech.density:
        return None
    return CUT_LIMITS[layer]


def read_currents(path, problems):
    rows = []
    if not os.path.isfile(path):
        problems.append(f"no current file {path}")
        return rows
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            problems.append(f"{path} is empty")
            return rows
        if header != CSV_HEADER:
            problems.append(f"{path} does not start with the header {','.join(CSV_HEADER)}")
            return rows
        for number, fields in enumerate(reader, start=2):
            try:
                if len(fields) != 7:
                    raise ValueError(f"{len(fields)} fields")
                row = (fields[0], float(fields[1]), float(fields[2]), fields[3], float(fields[4]), float(fields[5]),
                       float(fields[6]))
                if not all(math.isfinite(value) for value in row[1:3] + row[4:7]) or row[6] < 0:
                    raise ValueError("a value that is not a finite positive number")
            except ValueError as error:
                problems.append(f"{path} line {number} is not read ({error}): {','.join(fields)[:80]}")
                continue
            rows.append(row)
    if not rows and reader.line_num <= 1:
        problems.append(f"{path} holds no segments")
    return rows


def check_net(name, rows, grid, tech, problems):
    dbu = grid.dbu
    net = grid.nets.get(name)
    shapes = Index(BUCKET_UM * dbu)
    for layer, box in net["rects"]:
        shapes.add(layer, box)
    for layer, box, _ in grid.block_pins.get(name, []):
        shapes.add(layer, box)
    vias = Index(BUCKET_UM * dbu)
    for via_name, (x, y) in net["vias"]:
        for layer, boxes in grid.via_shapes(via_name).items():
            if layer in tech.cuts:
                x0 = min(box[0] for box in boxes) + x
                y0 = min(box[1] for box in boxes) + y
                x1 = max(box[2] for box in boxes) + x
                y1 = max(box[3] for box in boxes) + y
                area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes) / len(boxes) / dbu ** 2
                vias.add(layer, (x0, y0, x1, y1), [len(boxes), area, 0.0, 0, 0.0, (x / dbu, y / dbu)])

    worst = {}
    off_shape = []
    unplaced = []
    unknown = defaultdict(int)
    bridged = 0
    via_rows = []

    def keep(kind, layer, figures):
        key = (kind, layer)
        if key not in worst or figures["use"] > worst[key]["use"]:
            worst[key] = figures

    for layer0, x0, y0, layer1, x1, y1, current in rows:
        p0 = (int(round(x0 * dbu)), int(round(y0 * dbu)))
        p1 = (int(round(x1 * dbu)), int(round(y1 * dbu)))
        if layer0 == layer1:
            if line_limit(tech, layer0, 1.0) is None:
                unknown[layer0] += 1
                continue
            horizontal, vertical = p0[1] == p1[1], p0[0] == p1[0]
            first = set(shapes.at(layer0, *p0))
            second = set(shapes.at(layer0, *p1))
            if not first or not second:
                off_shape.append(f"{layer0} ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})")
                continue
            both = first & second
            if both:
                width = max(across(shapes.items[number][1], horizontal, vertical) for number in both)
            else:
                bridged += 1
                width = min(across(shapes.items[number][1], horizontal, vertical) for number in first | second)
            width_um = width / dbu
            limit = line_limit(tech, layer0, width_um) * DERATING
            milliamps = current * 1e3
            keep("wire", layer0, {"at": f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})", "width": width_um,
                                  "current": milliamps, "density": milliamps / width_um,
                                  "limit": limit / width_um, "use": milliamps / limit})
        else:
            lower, upper = sorted((layer0, layer1), key=lambda layer: tech.order.index(layer)
                                  if layer in tech.order else -1)
            cut = tech.cut_between(lower, upper)
            if cut is None:
                unknown[f"{layer0}-{layer1}"] += 1
                continue
            best = None
            for number in vias.near(cut, *p0, VIA_REACH_UM * dbu) | vias.near(cut, *p1, VIA_REACH_UM * dbu):
                box = vias.items[number][1]
                distance = min(box_distance(box, *p0), box_distance(box, *p1))
                if distance <= VIA_REACH_UM * dbu and (best is None or distance < best[0]):
                    best = (distance, number)
            if best is None:
                unplaced.append(f"{cut} at ({x0:.3f}, {y0:.3f})")
                continue
            record = vias.items[best[1]][2]
            record[2] += current
            record[3] += 1
            record[4] = max(record[4], current)
            via_rows.append((layer0, layer1, x0, y0, x1, y1, current))

    # A via that the solver split into pieces carries its current in several rows; each piece is taken to
    # hold an equal share of the cuts, so the worst piece sets the current of a cut
    for layer, box, record in vias.items:
        cuts, area, total, pieces, largest, (x, y) = record
        if not pieces:
            continue
        limit = cut_limit(tech, layer, area)
        if limit is None:
            unknown[layer] += 1
            continue
        limit *= DERATING
        per_cut = largest * pieces / cuts * 1e3
        keep("via", layer, {"at": f"({x:.2f}, {y:.2f})", "cuts": cuts, "current": total * 1e3,
                            "density": per_cut, "limit": limit, "use": per_cut / limit})

    # A supply pin that the run feeds over its whole length carries no current of its own in the solution.
    # Everything that leaves it goes through the vias on it, so their sum bounds the pin's current.
    pin_index = Index(BUCKET_UM * dbu)
    straps = list(grid.block_pins.get(name, [])) + list(grid.instance_pins.get(name, []))
    for layer, box, owner in straps:
        if any(other != box and other_layer == layer and other_owner == owner and other[0] <= box[0]
               and other[1] <= box[1] and other[2] >= box[2] and other[3] >= box[3]
               for other_layer, other, other_owner in straps):
            continue
        pin_index.add(layer, box, [owner, 0.0])
    for layer0, layer1, x0, y0, x1, y1, current in via_rows:
        for layer, x, y in ((layer0, x0, y0), (layer1, x1, y1)):
            for number in pin_index.at(layer, int(round(x * dbu)), int(round(y * dbu))):
                pin_index.items[number][2][1] += current
    drawn = defaultdict(float)
    for layer, box, (owner, total) in pin_index.items:
        drawn[owner] += total
        width_um = min(box[2] - box[0], box[3] - box[1]) / dbu
        limit = line_limit(tech, layer, width_um)
        if limit is None:
            unknown[layer] += 1
            continue
        limit *= DERATING
        milliamps = total * 1e3
        keep("pin", layer, {"at": f"{owner} ({box[0] / dbu:.2f}, {box[1] / dbu:.2f}) to "
                                  f"({box[2] / dbu:.2f}, {box[3] / dbu:.2f})",
                            "width": width_um, "current": milliamps, "density": milliamps / width_um,
                            "limit": limit / width_um, "use": milliamps / limit})

    for instance in sorted(set(owner for _, _, owner in grid.instance_pins.get(name, []))):
        print(f"current density: {name} {instance} draws {drawn[instance] * 1e3:.3f} mA through its pins")
    if off_shape:
        problems.append(f"{name}: {len(off_shape)} segments end off every shape of the DEF and its LEFs, "
                        f"such as {off_shape[0]}")
    if unplaced:
        problems.append(f"{name}: {len(unplaced)} via rows have no via of the DEF within {VIA_REACH_UM} um, "
                        f"such as {unplaced[0]}")
    for layer, count in sorted(unknown.items()):
        problems.append(f"{name}: {count} items on {layer}, which has no known limit")
    return worst, bridged, len(rows)


def report(name, worst, order):
    over = 0
    kinds = ("wire", "via", "pin")
    for (kind, layer), figures in sorted(worst.items(), key=lambda item: (order.index(item[0][1])
                                                                          if item[0][1] in order else -1,
                                                                          kinds.index(item[0][0]))):
        margin = (1.0 - figures["use"]) * 100
        if kind == "via":
            text = (f"{figures['cuts']} cuts, {figures['current']:.4f} mA, {figures['density']:.5f} mA a cut "
                    f"against {figures['limit']:.5f}")
        else:
            text = (f"{figures['width']:.3f} um, {figures['current']:.4f} mA, {figures['density']:.4f} mA/um "
                    f"against {figures['limit']:.4f}")
        state = "OVER" if figures["use"] > 1.0 else "ok"
        if figures["use"] > 1.0:
            over += 1
        print(f"current density: {name} {kind:4} {layer:9} {state:4} {text}, margin {margin:.1f}% "
              f"at {figures['at']}")
    return over


def main():
    parser = argparse.ArgumentParser(description="DC current density of the supply nets against the kit's limits "
                                                 "at 125 C")
    parser.add_argument("--ir", required=True, help="the IR run's folder, holding NET.current.csv")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEFs, for their supply pins")
    parser.add_argument("--block", action="append", default=[],
                        help="a hardened block whose supply pins are bounded by the vias landing on them")
    parser.add_argument("--net", action="append", default=[], help="a net that must be there (default: every "
                                                                   "supply net of the DEF)")
    args = parser.parse_args()

    print(f"current density: limits at 125 C are the kit's 105 C limits times {DERATING:.3f}")
    problems = []
    try:
        tech = Tech(args.tech_lef)
        macros = read_macros(args.lef)
        missing_blocks = [block for block in args.block if block not in macros]
        if missing_blocks:
            raise CheckError(f"no LEF given for {', '.join(missing_blocks)}")
        grid = Grid(args.def_path, tech, macros, set(args.block))
    except (OSError, CheckError, ValueError, IndexError, KeyError) as error:
        print(f"current density: FAIL, {error}")
        return 1

    supplies = sorted(name for name, net in grid.nets.items() if net["use"] in ("POWER", "GROUND"))
    found = sorted(re.sub(r"\.current\.csv$", "", entry) for entry in os.listdir(args.ir)
                   if entry.endswith(".current.csv")) if os.path.isdir(args.ir) else []
    if not os.path.isdir(args.ir):
        problems.append(f"no IR folder {args.ir}")
    for name in args.net:
        if name not in supplies:
            problems.append(f"{name} is not a supply net of {args.def_path}")
    nets = sorted(set(supplies) | set(args.net) | set(found))
    for name in sorted(set(found) - set(supplies)):
        problems.append(f"{name}.current.csv names no supply net of {args.def_path}")

    over = 0
    checked = 0
    for name in nets:
        path = os.path.join(args.ir, f"{name}.current.csv")
        rows = read_currents(path, problems)
        if not rows or name not in grid.nets:
            continue
        worst, bridged, count = check_net(name, rows, grid, tech, problems)
        label = f"{grid.design} {name}"
        print(f"current density: {label} {count} rows, {bridged} of them across two shapes "
              f"(held to the narrower shape)")
        over += report(label, worst, tech.order)
        checked += 1

    for problem in problems:
        print(f"current density: {problem}")
    if over:
        print(f"current density: FAIL, {over} layers over the limit at 125 C")
        return 1
    if problems:
        print(f"current density: FAIL, {len(problems)} problems with the input")
        return 1
    print(f"current density: PASS, {checked} nets within the limits at 125 C")
    return 0


if __name__ == "__main__":
    sys.exit(main())
