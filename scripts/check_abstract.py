#!/usr/bin/env python3
# Reads a level's abstract LEF back against its final DEF: size, pins, layers, sides and blocked layers

import argparse
import re
import sys
from collections import defaultdict

# Statements of a PIN that carry no geometry
PIN_ATTRIBUTES = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                  "MUSTJOIN", "PROPERTY"}
MACRO_ATTRIBUTES = {"FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE", "FIXEDMASK"}


class Abstract:
    def __init__(self):
        self.name = None
        self.kind = None
        self.size = None
        self.origin = (0.0, 0.0)
        self.directions = {}
        self.pins = defaultdict(lambda: defaultdict(set))
        self.blocked = defaultdict(list)


def lef_statements(path):
    """Statements of a LEF, with each block's header and END as statements of their own."""
    with open(path) as handle:
        words = re.sub(r"#[^\n]*", " ", handle.read()).split()
    blocks = []
    index = 0
    while index < len(words):
        word = words[index]
        if word == "END":
            named = not blocks or blocks[-1] in ("MACRO", "PIN", "UNITS")
            if index + 1 < len(words) and words[index + 1] == "LIBRARY":
                named = True
            yield words[index:index + 1 + named]
            if blocks:
                blocks.pop()
            index += 1 + named
        elif word in ("MACRO", "PIN"):
            blocks.append(word)
            yield words[index:index + 2]
            index += 2
        elif word in ("PORT", "OBS", "UNITS"):
            blocks.append(word)
            yield [word]
            index += 1
        else:
            end = words.index(";", index)
            yield words[index:end + 1]
            index = end + 1


def read_lef(path):
    macros = []
    stack = []
    layer = None
    for words in lef_statements(path):
        keyword = words[0]
        scope = stack[-1][0] if stack else None
        if keyword == "END":
            if words != ["END", "LIBRARY"]:
                if not stack:
                    raise SyntaxError(f"END without a block: {' '.join(words)}")
                stack.pop()
                layer = None
            continue
        if scope is None:
            if keyword == "MACRO":
                macros.append(Abstract())
                macros[-1].name = words[1]
                stack.append(("MACRO", words[1]))
            elif keyword == "UNITS":
                stack.append(("UNITS", None))
            elif keyword not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                raise SyntaxError(f"unread statement: {' '.join(words)}")
            continue
        macro = macros[-1] if macros else None
        if scope == "UNITS":
            continue
        if scope == "MACRO":
            if keyword == "CLASS":
                macro.kind = " ".join(words[1:-1])
            elif keyword == "SIZE":
                macro.size = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN":
                macro.origin = (float(words[1]), float(words[2]))
            elif keyword == "PIN":
                stack.append(("PIN", words[1]))
            elif keyword == "OBS":
                stack.append(("OBS", None))
            elif keyword not in MACRO_ATTRIBUTES:
                raise SyntaxError(f"unread statement in MACRO {macro.name}: {' '.join(words)}")
            continue
        if scope == "PIN":
            if keyword == "PORT":
                stack.append(("PORT", stack[-1][1]))
            elif keyword == "DIRECTION":
                macro.directions[stack[-1][1]] = words[1]
            elif keyword not in PIN_ATTRIBUTES and not keyword.startswith("ANTENNA"):
                raise SyntaxError(f"unread statement in PIN {stack[-1][1]}: {' '.join(words)}")
            continue
        if scope in ("PORT", "OBS"):
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                values = [float(value) for value in words[1:-1] if value != "MASK"]
                rect = normal(values[-4:])
                if scope == "PORT":
                    macro.pins[stack[-1][1]][layer].add(rect)
                else:
                    macro.blocked[layer].append(rect)
            else:
                raise SyntaxError(f"unread shape statement in {scope}: {' '.join(words)}")
            continue
        raise SyntaxError(f"unread statement: {' '.join(words)}")
    if stack:
        raise SyntaxError(f"{path} ends inside {stack[-1][0]} {stack[-1][1]}")
    return macros


def normal(rect):
    x1, y1, x2, y2 = rect
    return (round(min(x1, x2), 3), round(min(y1, y2), 3), round(max(x1, x2), 3), round(max(y1, y2), 3))


# Orientation of a placed DEF pin, applied to a shape relative to its placement point
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Layout:
    def __init__(self):
        self.name = None
        self.die = None
        self.directions = {}
        self.pins = defaultdict(lambda: defaultdict(set))
        self.blocked = defaultdict(list)
        self.routing_layers = set()


def def_statements(handle):
    statement = []
    for line in handle:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if not statement and words[0] == "END":
            yield words
            continue
        statement.extend(words)
        if statement[-1] == ";":
            yield statement
            statement = []
    if statement:
        yield statement


def read_def(path):
    layout = Layout()
    units = None
    section = None
    with open(path) as handle:
        for words in def_statements(handle):
            keyword = words[0]
            if keyword == "END" and len(words) > 1:
                section = None
                continue
            if section is None:
                if keyword == "DESIGN":
                    layout.name = words[1]
                elif keyword == "UNITS":
                    units = float(words[3])
                elif keyword == "DIEAREA":
                    points = [float(value) / units for value in words[1:-1] if value not in ("(", ")")]
                    if len(points) != 4:
                        raise SyntaxError("the die is not a rectangle")
                    layout.die = normal(points)
                elif keyword in ("PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                    section = keyword
                continue
            if section == "PINS":
                read_def_pin(layout, words, units)
            elif section == "BLOCKAGES" and words[1] == "LAYER":
                at = words.index("RECT")
                points = [float(value) / units for value in words[at + 1:] if value not in ("(", ")", ";")]
                layout.blocked[words[2]].append(normal(points[:4]))
            elif section in ("NETS", "SPECIALNETS"):
                for index, word in enumerate(words[:-1]):
                    if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and words[index + 1][0].isalpha():
                        layout.routing_layers.add(words[index + 1])
    if units is None or layout.die is None:
        raise SyntaxError(f"{path} has no UNITS or DIEAREA")
    return layout


def read_def_pin(layout, words, units):
    name = words[1].replace("\\", "")
    if "DIRECTION" in words:
        layout.directions[name] = words[words.index("DIRECTION") + 1]
    ports = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "PORT" or (word == "LAYER" and not ports):
            ports.append({"shapes": [], "at": None})
        if word == "LAYER":
            layer = words[index + 1]
            points = []
            index += 2
            while len(points) < 4:
                if words[index] not in ("(", ")") and words[index] != "MASK":
                    points.append(float(words[index]) / units)
                elif words[index] == "MASK":
                    index += 1
                index += 1
            ports[-1]["shapes"].append((layer, points))
            continue
        if word in ("PLACED", "FIXED", "COVER"):
            x, y = float(words[index + 2]) / units, float(words[index + 3]) / units
            ports[-1]["at"] = (x, y, words[index + 5])
            index += 6
            continue
        index += 1
    for port in ports:
        if port["at"] is None:
            raise SyntaxError(f"pin {name} has a shape that is not placed")
        x, y, orientation = port["at"]
        if orientation not in TURNS:
            raise SyntaxError(f"pin {name} has an unknown orientation {orientation}")
        for layer, (x1, y1, x2, y2) in port["shapes"]:
            corners = [TURNS[orientation](px, py) for px, py in ((x1, y1), (x2, y2))]
            rect = (corners[0][0] + x, corners[0][1] + y, corners[1][0] + x, corners[1][1] + y)
            layout.pins[name][layer].add(normal(rect))


def sides(rects, width, height):
    found = set()
    for x1, y1, x2, y2 in rects:
        if abs(x1) < 1e-3:
            found.add("west")
        if abs(x2 - width) < 1e-3:
            found.add("east")
        if abs(y1) < 1e-3:
            found.add("south")
        if abs(y2 - height) < 1e-3:
            found.add("north")
    return found


def covered(rect, blocks):
    x1, y1, x2, y2 = rect
    return any(bx1 <= x1 and by1 <= y1 and bx2 >= x2 and by2 >= y2 for bx1, by1, bx2, by2 in blocks)


def main():
    parser = argparse.ArgumentParser(description="Abstract LEF against the final DEF")
    parser.add_argument("lef")
    parser.add_argument("def_file", metavar="DEF")
    options = parser.parse_args()

    try:
        macros = read_lef(options.lef)
        layout = read_def(options.def_file)
    except (SyntaxError, ValueError, IndexError) as error:
        print(f"abstract: cannot read the views: {error}")
        sys.exit(2)

    faults = []
    if len(macros) != 1:
        sys.exit(f"abstract: {options.lef} holds {len(macros)} macros, not one")
    macro = macros[0]
    if macro.name != layout.name:
        faults.append(f"the LEF describes {macro.name}, the DEF {layout.name}")
    if macro.kind != "BLOCK":
        faults.append(f"class {macro.kind}, not BLOCK")

    # Size, with the die moved to the origin
    die_x, die_y, die_right, die_top = layout.die
    width, height = round(die_right - die_x, 3), round(die_top - die_y, 3)
    if macro.size != (width, height):
        faults.append(f"size {macro.size[0]} x {macro.size[1]} um, the die {width} x {height} um")
    shift = lambda rect: normal((rect[0] - die_x, rect[1] - die_y, rect[2] - die_x, rect[3] - die_y))

    # Pins: names, directions, layers, sides and shapes
    for name in sorted(set(layout.pins) - set(macro.pins)):
        faults.append(f"pin {name} is in the DEF and not in the LEF")
    for name in sorted(set(macro.pins) - set(layout.pins)):
        faults.append(f"pin {name} is in the LEF and not in the DEF")
    for name in sorted(set(layout.pins) & set(macro.pins)):
        drawn = {layer: {shift(rect) for rect in rects} for layer, rects in layout.pins[name].items()}
        abstract = macro.pins[name]
        if macro.directions.get(name) != layout.directions.get(name):
            faults.append(f"pin {name} is {macro.directions.get(name)} in the LEF, {layout.directions.get(name)} in the DEF")
        if set(drawn) != set(abstract):
            faults.append(f"pin {name} is on {', '.join(sorted(abstract))} in the LEF, "
                          f"on {', '.join(sorted(drawn))} in the DEF")
            continue
        lef_sides = sides(set().union(*abstract.values()), width, height)
        def_sides = sides(set().union(*drawn.values()), width, height)
        if lef_sides != def_sides:
            faults.append(f"pin {name} reaches {', '.join(sorted(lef_sides)) or 'no edge'} in the LEF, "
                          f"{', '.join(sorted(def_sides)) or 'no edge'} in the DEF")
        elif any(drawn[layer] != abstract[layer] for layer in drawn):
            faults.append(f"pin {name} has other shapes in the LEF than in the DEF")

    # Every layer the layout routes on is blocked in the abstract, and every layer blockage (the keep-out)
    # lies under an obstruction of its layer
    for layer in sorted(layout.routing_layers - set(macro.blocked)):
        faults.append(f"{layer} carries wires in the DEF and has no obstruction in the LEF")
    keepouts = 0
    for layer, rects in sorted(layout.blocked.items()):
        for rect in rects:
            keepouts += 1
            if not covered(shift(rect), macro.blocked.get(layer, [])):
                faults.append(f"the DEF's blockage on {layer} at {shift(rect)} is not blocked in the LEF")

    by_side = defaultdict(int)
    for name, shapes in macro.pins.items():
        for side in sides(set().union(*shapes.values()), width, height):
            by_side[side] += 1
    print(f"abstract: {macro.name} {width} x {height} um, {len(macro.pins)} pins "
          f"({', '.join(f'{count} {side}' for side, count in sorted(by_side.items()))}), "
          f"wires on {len(layout.routing_layers)} layers, {len(macro.blocked)} blocked layers, "
          f"{keepouts} layer blockages in the DEF")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"abstract: FAIL, {len(faults)} faults")
        sys.exit(1)
    print("abstract: PASS")


if __name__ == "__main__":
    main()
