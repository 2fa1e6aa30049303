#!/usr/bin/env python3
# Approved cell library, cut from the kit's sg13g2_stdcell Liberty

import argparse
import itertools
import os
import re
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
MAX_GATE_INPUTS = 4
MAX_DRIVE = 4

# A buffer whose unloaded delay is over twice that of the fastest buffer is a delay cell
DELAY_CELL_RATIO = 2.0

TOKEN = re.compile(r'''
    (?P<space>\s+|\\\n)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"]+)
''', re.VERBOSE | re.DOTALL)


class Group:
    def __init__(self, kind, args, start):
        self.kind = kind
        self.args = args
        self.start = start
        self.end = None
        self.attributes = {}
        self.complex = []
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def attribute(self, name, default=None):
        value = self.attributes.get(name, default)
        if isinstance(value, str) and len(value) >= 2 and value[0] == '"' and value[-1] == '"':
            return value[1:-1]
        return value


def tokenize(text):
    position = 0
    tokens = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise SyntaxError(f"unreadable Liberty text at offset {position}: {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            tokens.append((kind, match.group(), match.start(), match.end()))
        position = match.end()
    return tokens


def parse(text):
    tokens = tokenize(text)
    root = Group("file", [], 0)
    stack = [root]
    index = 0
    while index < len(tokens):
        kind, value, start, end = tokens[index]
        if value == "}":
            group = stack.pop()
            group.end = end
            index += 1
            continue
        if kind not in ("word", "string"):
            raise SyntaxError(f"unexpected {value!r} at offset {start}")
        name = value
        following = tokens[index + 1][1]
        if following == ":":
            # simple attribute, value runs to the semicolon
            index += 2
            parts = []
            while tokens[index][1] != ";":
                parts.append(tokens[index][1])
                index += 1
            stack[-1].attributes[name] = " ".join(parts)
            index += 1
        elif following == "(":
            index += 2
            args = []
            while tokens[index][1] != ")":
                if tokens[index][1] != ",":
                    args.append(tokens[index][1].strip('"'))
                index += 1
            index += 1
            if index < len(tokens) and tokens[index][1] == "{":
                group = Group(name, args, start)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].complex.append((name, args))
                if index < len(tokens) and tokens[index][1] == ";":
                    index += 1
        else:
            raise SyntaxError(f"unexpected {following!r} after {name!r} at offset {start}")
    if len(stack) != 1:
        raise SyntaxError("unbalanced braces")
    return root


# Boolean functions
class Function:
    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
        self.position = 0
        self.tree = self.either()
        if self.position != len(self.tokens):
            raise SyntaxError(f"cannot read function {text!r}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def either(self):
        node = self.both()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.both())
        return node

    def both(self):
        node = self.exclusive()
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            node = ("and", node, self.exclusive())
        return node

    def exclusive(self):
        node = self.unary()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.unary())
        return node

    def unary(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.unary())
        token = self.take()
        if token == "(":
            node = self.either()
            if self.take() != ")":
                raise SyntaxError("missing )")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        operator = node[0]
        if operator == "pin":
            return values[node[1]]
        if operator == "const":
            return node[1]
        if operator == "not":
            return 1 - self.evaluate(values, node[1])
        left = self.evaluate(values, node[1])
        right = self.evaluate(values, node[2])
        if operator == "and":
            return left & right
        if operator == "or":
            return left | right
        return left ^ right


def is_four_to_one_mux(function, inputs):
    if len(inputs) != 6:
        return False
    rows = [dict(zip(inputs, bits)) for bits in itertools.product((0, 1), repeat=len(inputs))]
    outputs = [function.evaluate(row) for row in rows]
    for selects in itertools.combinations(inputs, 2):
        data = [pin for pin in inputs if pin not in selects]
        chosen = set()
        for select_values in itertools.product((0, 1), repeat=2):
            followed = None
            for pin in data:
                if all(outputs[i] == row[pin] for i, row in enumerate(rows)
                       if (row[selects[0]], row[selects[1]]) == select_values):
                    followed = pin
                    break
            if followed is None:
                break
            chosen.add(followed)
        else:
            if len(chosen) == 4:
                return True
    return False


def first_delay(pin):
    delays = []
    for timing in pin.children("timing"):
        for table in timing.groups:
            if table.kind in ("cell_rise", "cell_fall"):
                for name, args in table.complex:
                    if name == "values":
                        delays.append(float(args[0].split(",")[0]))
    return min(delays) if delays else None


class Cell:
    def __init__(self, group):
        self.group = group
        self.name = group.args[0]
        pins = group.children("pin")
        self.inputs = [pin.args[0] for pin in pins if pin.attribute("direction") == "input"]
        self.outputs = [pin for pin in pins if pin.attribute("direction") == "output"]
        self.sequential = bool(group.children("ff") or group.children("latch") or group.children("statetable")
                               or group.attribute("clock_gating_integrated_cell"))
        self.async_set = any(storage.attribute("preset") for storage in group.children("ff") + group.children("latch"))
        match = re.search(r"_(\d+)$", self.name)
        self.drive = int(match.group(1)) if match and self.outputs else None
        self.function = None
        if len(self.outputs) == 1 and self.outputs[0].attribute("function") and not self.sequential:
            self.function = Function(self.outputs[0].attribute("function"))
        self.three_state = any(pin.attribute("three_state") for pin in self.outputs)

    def follows_input(self, inverted):
        if self.function is None or len(self.inputs) != 1 or self.three_state:
            return False
        return all(self.function.evaluate({self.inputs[0]: value}) == (1 - value if inverted else value)
                   for value in (0, 1))

    def delay(self):
        return first_delay(self.outputs[0])


def classify(cells):
    buffers = [cell for cell in cells if cell.follows_input(inverted=False)]
    fastest = min(cell.delay() for cell in buffers)
    delay_cells = {cell.name for cell in buffers if cell.delay() > DELAY_CELL_RATIO * fastest}
    removed = {}
    clock_only = []
    for cell in cells:
        reasons = []
        plain_buffer = cell.follows_input(inverted=False) and cell.name not in delay_cells
        plain_inverter = cell.follows_input(inverted=True)
        if cell.name in delay_cells:
            reasons.append(f"delay cell ({cell.delay():.3f} ns unloaded, fastest buffer {fastest:.3f} ns)")
        if cell.async_set:
            reasons.append("asynchronous set")
        if cell.function is not None and len(cell.inputs) > MAX_GATE_INPUTS:
            reasons.append(f"gate of {len(cell.inputs)} inputs")
        if cell.function is not None and is_four_to_one_mux(cell.function, cell.inputs):
            reasons.append("4:1 mux")
        if cell.drive is not None and cell.drive > MAX_DRIVE:
            if plain_buffer or plain_inverter:
                clock_only.append(cell.name)
            else:
                reasons.append(f"drive {cell.drive}")
        if reasons:
            removed[cell.name] = reasons
    return removed, clock_only


def derive(source, target):
    with open(source) as handle:
        text = handle.read()
    root = parse(text)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise SyntaxError(f"{source}: expected one library group")
    cell_groups = libraries[0].children("cell")
    cells = [Cell(group) for group in cell_groups]
    removed, clock_only = classify(cells)

    # Cut whole lines so that the rest of the file stays as the kit wrote it
    pieces = []
    position = 0
    for group in cell_groups:
        if group.args[0] in removed:
            start = text.rfind("\n", 0, group.start) + 1
            end = text.find("\n", group.end)
            end = len(text) if end < 0 else end + 1
            pieces.append(text[position:start])
            position = end
    pieces.append(text[position:])
    with open(target, "w") as handle:
        handle.write("".join(pieces))
    kept = [cell.name for cell in cells if cell.name not in removed]
    return kept, removed, clock_only


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                      "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"))
    parser.add_argument("--out", default="build/lib")
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)

    results = {}
    for corner in CORNERS:
        name = f"sg13g2_stdcell_{corner}.lib"
        results[corner] = derive(os.path.join(options.kit, name), os.path.join(options.out, name))

    # Every corner must lose the same cells, or the views disagree
    kept, removed, clock_only = results[CORNERS[0]]
    for corner in CORNERS[1:]:
        if (results[corner][0], sorted(results[corner][1]), results[corner][2]) != (kept, sorted(removed), clock_only):
            sys.exit(f"error: corner {corner} removes other cells than {CORNERS[0]}")

    header = "# Generated by scripts/derive_library.py from the kit's sg13g2_stdcell Liberty\n"
    with open(os.path.join(options.out, "approved_cells.txt"), "w") as handle:
        handle.write(header + "".join(f"{name}\n" for name in kept))
    with open(os.path.join(options.out, "clock_only_cells.txt"), "w") as handle:
        handle.write(header + "".join(f"{name}\n" for name in clock_only))
    with open(os.path.join(options.out, "removed_cells.txt"), "w") as handle:
        handle.write(header + "".join(f"{name}\t{'; '.join(reasons)}\n" for name, reasons in sorted(removed.items())))

    print(f"removed {len(removed)} of {len(kept) + len(removed)} cells:")
    for name, reasons in sorted(removed.items()):
        print(f"  {name:24s} {'; '.join(reasons)}")
    print(f"clock nets only: {' '.join(clock_only)}")
    print(f"approved: {len(kept)} cells in {options.out}")


if __name__ == "__main__":
    main()
