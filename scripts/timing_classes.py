#!/usr/bin/env python3
"""Failing setup or hold endpoints of one timing report (scripts/timing_classes.tcl), grouped by class."""

import argparse
import re
import sys

# Classes by start and end name, in order, the first match wins. A start is the launching register or
# macro, or port:NAME for an input port. An end is the capture pin, or port:NAME for an output port.
# Lane names match at the lane level and under u_laneN/ in the flat design.
LANE = r"^(u_lane\d/)?"
CLASSES = [
    # Resets and test ports
    ("resets", r"^port:(rst_n|pkt_rst_n)$", None, None),
    ("resets", None, None, r"^asynchronous$"),
    ("resets", r"^u_(core|packet)_reset\.", None, None),
    ("scan ports", r"^port:(scan_|test_mode)", None, None),
    ("scan ports", None, r"^port:scan_out", None),

    # Crossings between the lanes and the top
    ("lanes' words and valid into the bank pipes", r"^u_lane\d(/|$)", r"^u_stacker\.", None),
    ("lane outputs into the dispatch", r"^u_lane\d(/|$)", r"^u_dispatch\.", None),
    ("dispatch into the lanes", r"^u_dispatch\.", r"^u_lane\d/", None),

    # Lane
    ("lane ports", r"^port:(sample_|start_|drop_valid)", None, None),
    ("lane ports", None, r"^port:(out_|buffer_release)", None),
    ("lane SRAM reads", LANE + r"u_(buffer|fft\.g_stage\[\d\]\.u_half\.g_sram_delay\.u_delay)\.u_sram\.u_macro$", None,
     None),
    ("lane SRAM writes", None, LANE + r".*\.u_sram\.u_macro/", None),
    ("lane_ramp multiplier", None, LANE + r"u_ramp\.product_", None),
    ("lane_ramp phase and table", None, LANE + r"u_ramp\.", None),
    ("lane_fft_twiddle products", None, LANE + r"u_fft\..*\.u_twiddle\.out_(re|im)\[", None),
    ("lane_fft_twiddle lookup", None, LANE + r"u_fft\..*\.u_twiddle\.(sine|cosine)\[", None),
    ("lane_fft position and address fanout", LANE + r"u_fft\..*(position|pointer|count|valid)", LANE + r"u_fft\.",
     None),
    ("lane_fft butterflies", None, LANE + r"u_fft\.", None),
    ("lane_power", None, LANE + r"u_power\.", None),
    ("lane_buffer", None, LANE + r"u_buffer\.", None),
    ("lane input registers", None, LANE + r"(delta|drop_pipe|sample_data_q|sample_valid_q|start_pipe)\[?", None),

    # Link receiver and mapper
    ("beam link ports", r"^port:beam_", None, None),
    ("beam link ports", None, r"^port:beam_", None),
    ("link receiver configuration into the mapper", r"^u_link_rx\.config_", r"^u_mapper\.", None),
    ("mapper arithmetic", None, r"^u_mapper\.", None),
    ("link receiver", None, r"^u_link_rx\.", None),
    ("dispatch", None, r"^u_dispatch\.", None),
    ("scheduler", None, r"^u_scheduler\.", None),

    # Stacker
    ("stacker bank read", r"^u_stacker\.g_bank\[\d\]\.u_pipe\.u_bank\.u_macro$", None, None),
    ("stacker accumulate", None, r"^u_stacker\.g_bank\[\d\]\.u_pipe\.store_sum\[", None),
    ("stacker bank address fanout", None, r"^u_stacker\.g_bank\[\d\]\.u_pipe\.u_bank\.u_macro/", None),
    ("stacker bank address fanout", None, r"^u_stacker\.g_bank\[\d\]\.u_pipe\.(fetch|access|store)_address\[",
     None),
    ("stacker crossbar and queues", None, r"^u_stacker\.", None),

    # Drain and stack link
    ("drain, FIFO and packetizer", None, r"^u_(drain|fifo|packetizer)\.", None),
    ("drain, FIFO and packetizer", None, r"^port:stack_", None),
    ("drain, FIFO and packetizer", r"^port:stack_", None, None),
]

BUFFER = re.compile(r"^sg13g2_buf_")
INVERTER = re.compile(r"^sg13g2_inv_")
PIN_ROW = re.compile(r"^[\^v] (\S+) \((\S+)\)$")
SLACK_ROW = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((VIOLATED|MET)\)\s*$")
COLUMNS = ("Fanout", "Cap", "Slew", "Delay", "Time")
SUMMARY_KEYS = ("design", "mode", "failing endpoints", "worst slack", "total negative slack")


class ReportError(Exception):
    pass


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def register_name(name):
    name = re.sub(r"\$_.*$", "", instance_of(name))
    return re.sub(r"(\[\d+\])+$", "", name)


def parse_rows(lines, number):
    """Rows of one path table, from its column header to the slack line."""
    header = lines[0]
    ends = {}
    for column in COLUMNS:
        match = re.search(r"\b%s\b" % column, header)
        if match:
            ends[match.end()] = column
    if "Description" not in header or "Delay" not in ends.values() or "Time" not in ends.values():
        raise ReportError("line %d: no Delay, Time and Description columns" % number)
    description = max(ends) + 1
    rows = []
    slack = None
    for offset, line in enumerate(lines[2:], start=number + 2):
        if not line.strip() or line.startswith("-----"):
            continue
        match = SLACK_ROW.match(line)
        if match:
            slack = (float(match.group(1)), match.group(2) == "VIOLATED")
            break
        text = line[description:].strip()
        pin = PIN_ROW.match(text)
        row = {"line": offset, "text": re.sub(r"^[\^v] ", "", text), "pin": pin.groups() if pin else None}
        for token in re.finditer(r"\S+", line[:description]):
            column = ends.get(token.end())
            if column is None:
                raise ReportError("line %d: value %r under no column" % (offset, token.group()))
            try:
                row[column] = float(token.group())
            except ValueError:
                raise ReportError("line %d: %r is not a number" % (offset, token.group()))
        rows.append(row)
    if slack is None:
        raise ReportError("line %d: path without a slack line" % number)
    return rows, slack


def parse_path(block, number):
    """One path: start, end, slack and the make-up of its data path."""
    start_line = re.match(r"Startpoint: (\S+) \((.*)\)$", block[0])
    end_line = re.match(r"Endpoint: (\S+) \((.*)\)$", block[1]) if len(block) > 1 else None
    if not start_line or not end_line:
        raise ReportError("line %d: no start and end point" % number)
    group = next((line.split(":", 1)[1].strip() for line in block if line.startswith("Path Group:")), None)
    header = next((index for index, line in enumerate(block) if line.lstrip().startswith("Fanout")
                   or re.match(r"^\s*Delay\s+Time\s+Description", line)), None)
    if group is None or header is None:
        raise ReportError("line %d: no path group or column header" % number)
    rows, (slack, violated) = parse_rows(block[header:], number + header)

    arrival_at = next((index for index, row in enumerate(rows) if row["text"] == "data arrival time"), None)
    required_at = next((index for index, row in enumerate(rows) if row["text"] == "data required time"), None)
    if arrival_at is None or required_at is None or "Time" not in rows[arrival_at]:
        raise ReportError("line %d: no data arrival or required time" % number)
    launch, capture = rows[:arrival_at], rows[arrival_at + 1:required_at]

    # Start of the data path, at the launching clock pin or a port's input delay
    start, end = start_line.group(1), end_line.group(1)
    from_port = start_line.group(2).startswith("input port")
    to_port = end_line.group(2).startswith("output port")
    if from_port:
        first = next((index for index, row in enumerate(launch) if row["text"] == "input external delay"), None)
    else:
        first = next((index for index, row in enumerate(launch)
                      if row["pin"] and instance_of(row["pin"][0]) == start), None)
    if first is None or "Time" not in launch[first]:
        raise ReportError("line %d: data path start of %s not found" % (number, start))

    # Cells and wires after the start
    wire = 0.0
    repeaters = 0.0
    cells = []
    previous = None if from_port else start
    end_pin = None
    for row in launch[first + 1:]:
        if not row["pin"]:
            continue
        pin, cell = row["pin"]
        instance = instance_of(pin)
        delay = row.get("Delay", 0.0)
        if cell in ("in", "out"):
            if cell == "out":
                wire += delay
        elif instance == previous:
            if instance != start:
                cells.append(cell)
                if BUFFER.match(cell) or INVERTER.match(cell):
                    repeaters += delay
        else:
            wire += delay
        previous = instance
        end_pin = pin
    if end_pin is None:
        raise ReportError("line %d: empty data path" % number)

    data_delay = rows[arrival_at]["Time"] - launch[first]["Time"]
    edge_rows = [row for row in launch if row["text"].startswith("clock ") and row["text"].endswith("edge)")]
    capture_edge = [row for row in capture if row["text"].startswith("clock ") and row["text"].endswith("edge)")]
    skew = None
    if not from_port and not to_port and edge_rows and capture_edge:
        capture_clock = next((row for row in capture
                              if row["pin"] and instance_of(row["pin"][0]) == instance_of(end_pin)), None)
        if capture_clock is not None:
            skew = (capture_clock["Time"] - capture_edge[0]["Time"]) - (launch[first]["Time"] - edge_rows[0]["Time"])

    return {
        "line": number,
        "start": "port:" + start if from_port else start,
        "end": "port:" + end if to_port else end_pin,
        "end_register": end,
        "group": group,
        "slack": slack,
        "violated": violated,
        "logic": sum(1 for cell in cells if not BUFFER.match(cell) and not INVERTER.match(cell)),
        "buffers": sum(1 for cell in cells if BUFFER.match(cell)),
        "inverters": sum(1 for cell in cells if INVERTER.match(cell)),
        "wire_share": wire / data_delay if data_delay > 0 else 0.0,
        "repeater_share": repeaters / data_delay if data_delay > 0 else 0.0,
        "data_delay": data_delay,
        "skew": skew,
    }


def read_report(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    summary = {}
    clocks = []
    for line in lines:
        if line.startswith("Startpoint:"):
            break
        key, _, value = line.partition(":")
        if key == "clock":
            clocks.append(value.strip())
        elif key in SUMMARY_KEYS or key in ("margin", "check"):
            summary[key] = value.strip()
    missing = [key for key in SUMMARY_KEYS if key not in summary]
    if missing:
        raise ReportError("no %s in the summary" % ", ".join(missing))
    try:
        summary["failing endpoints"] = int(summary["failing endpoints"])
        summary["worst slack"] = float(summary["worst slack"])
        summary["total negative slack"] = float(summary["total negative slack"])
    except ValueError as error:
        raise ReportError("summary: %s" % error)

    starts = [index for index, line in enumerate(lines) if line.startswith("Startpoint:")]
    paths = []
    for position, index in enumerate(starts):
        stop = starts[position + 1] if position + 1 < len(starts) else len(lines)
        paths.append(parse_path(lines[index:stop], index + 1))

    ends = [path["end"] for path in paths]
    if len(set(ends)) != len(ends):
        raise ReportError("an endpoint is reported twice")
    failing = [path["slack"] for path in paths if path["violated"]]
    if len(failing) != summary["failing endpoints"]:
        raise ReportError("%d failing endpoints read, the timer counted %d" % (len(failing),
                                                                               summary["failing endpoints"]))
    if abs(sum(failing) - summary["total negative slack"]) > 0.001 * (len(failing) + 1):
        raise ReportError("the failing endpoints add up to %.3f ns, the timer's total is %.3f ns"
                          % (sum(failing), summary["total negative slack"]))
    return summary, clocks, paths


def classify(path):
    for name, start, end, group in CLASSES:
        if start and not re.search(start, path["start"]):
            continue
        if end and not re.search(end, path["end"]):
            continue
        if group and not re.search(group, path["group"]):
            continue
        return name
    return "other " + register_name(path["end_register"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    arguments = parser.parse_args()
    try:
        summary, clocks, paths = read_report(arguments.report)
    except (OSError, ReportError) as error:
        print("timing classes: %s: %s" % (arguments.report, error), file=sys.stderr)
        return 1

    classes = {}
    for path in paths:
        classes.setdefault(classify(path), []).append(path)
    order = [name for name, _, _, _ in CLASSES]
    names = sorted(classes, key=lambda name: (name.startswith("other "), order.index(name) if name in order else 0,
                                              name))

    failing = [path for path in paths if path["violated"]]
    tns = sum(path["slack"] for path in failing)
    print("timing classes: %s, mode %s, %s, %s, endpoints to slack %s ns"
          % (summary["design"], summary["mode"], summary.get("check", "setup"), ", ".join(clocks),
             summary.get("margin", "0")))
    print("failing endpoints %d, WNS %.3f ns, TNS %.3f ns (timer), %.3f ns (sum of endpoints), %d paths read"
          % (summary["failing endpoints"], summary["worst slack"], summary["total negative slack"], tns, len(paths)))
    print()
    row = "%-46s %8s %7s %6s %5s %4s %4s %5s %5s %6s %7s  %s"
    print(row % ("class", "worst", "failing", "paths", "logic", "buf", "inv", "net", "rep", "data", "skew",
                 "worst path"))
    for name in names:
        members = classes[name]
        worst = min(members, key=lambda path: path["slack"])
        print(row % (name, "%+.3f" % worst["slack"], sum(1 for path in members if path["violated"]), len(members),
                     worst["logic"], worst["buffers"], worst["inverters"], "%.0f%%" % (100 * worst["wire_share"]),
                     "%.0f%%" % (100 * worst["repeater_share"]),
                     "%.3f" % worst["data_delay"], "-" if worst["skew"] is None else "%+.3f" % worst["skew"],
                     "line %d, %s -> %s" % (worst["line"], worst["start"], worst["end"])))
    absent = [name for name in dict.fromkeys(order) if name not in classes]
    print()
    print("classes without a path in the report: %s" % (", ".join(absent) if absent else "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
