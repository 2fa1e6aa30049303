#!/usr/bin/env python3
# Copies a Verilog netlist with some output ports of its top module turned into plain wires

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Remove output ports from a netlist's top module")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    options = parser.parse_args()

    with open(options.netlist) as handle:
        text = handle.read()

    header = re.search(r"\bmodule\s+" + re.escape(options.top) + r"\s*\((.*?)\);", text, re.DOTALL)
    if not header:
        sys.exit(f"error: no module {options.top} in {options.netlist}")
    body_end = text.find("endmodule", header.end())
    body = text[header.end():body_end]

    names = [name.strip() for name in header.group(1).split(",")]
    for port in options.port:
        if port not in names:
            sys.exit(f"error: {options.top} has no port {port}")
        declaration = re.compile(r"(^|\n)(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;")
        body, count = declaration.subn(r"\1\2wire\3" + port + ";", body)
        if count != 1:
            sys.exit(f"error: {options.top} declares output {port} {count} times")
    kept = [name for name in names if name not in options.port]

    new_header = f"module {options.top} (" + ",\n    ".join(kept) + ");"
    with open(options.output, "w") as handle:
        handle.write(text[:header.start()] + new_header + body + text[body_end:])


if __name__ == "__main__":
    main()
