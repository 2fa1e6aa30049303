#!/usr/bin/env python3
"""Spare cell map of a routed level, with its ties and the distance from every flip-flop to a cluster."""

import argparse
import math
import re
import sys

SPARE = re.compile(r"spare_(\d+)_(\w+?)_(\d+)$")
TIE_CELLS = ("sg13g2_tielo", "sg13g2_tiehi")
FLIP_FLOP = re.compile(r"sg13g2_s?df\w*_\d+$")
OUTPUTS = {"Q", "Q_N", "X", "Y"}


def read_mix(settings):
    text = open(settings).read()
    match = re.search(r"set spare_mix \{(.*?)\}", text, re.S)
    if not match:
        raise ValueError(f"no spare_mix in {settings}")
    words = match.group(1).split()
    return {cell: int(count) for cell, count in zip(words[::2], words[1::2])}


def read_def(path):
    units = None
    components = {}
    nets = {}
    section = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and section is None:
            section = words[0]
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section not in ("COMPONENTS", "NETS"):
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        text, statement = statement.strip(), ""
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text)
            if match:
                name, master, x, y = match.groups()
                components[name.replace("\\", "")] = (master, int(x), int(y))
        else:
            match = re.match(r"- (\S+)", text)
            if match:
                pins = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
                nets[match.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
    if units is None:
        raise ValueError(f"no UNITS in {path}")
    return units, components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("--settings", required=True, help="the level's flow settings, with spare_mix")
    parser.add_argument("--out", required=True, help="the map, as CSV")
    parser.add_argument("--changes", help="a metal-only change's report; the spares it rewired count as taken")
    args = parser.parse_args()

    failures = []
    mix = read_mix(args.settings)
    units, components, nets = read_def(args.def_path)

    spares = {}
    ties = {}
    for name, (master, x, y) in components.items():
        match = SPARE.match(name)
        if not match:
            continue
        cluster = int(match.group(1))
        if master in TIE_CELLS:
            ties[name] = cluster
        else:
            spares[name] = (cluster, master, x / units, y / units)
    if not spares:
        failures.append("no spare cells")

    # Mix of every cluster
    clusters = {}
    for name, (cluster, master, x, y) in spares.items():
        clusters.setdefault(cluster, []).append((name, master, x, y))
    for cluster, cells in sorted(clusters.items()):
        counts = {}
        for _, master, _, _ in cells:
            counts[master] = counts.get(master, 0) + 1
        if counts != mix:
            failures.append(f"cluster {cluster} holds {counts}, not the mix {mix}")

    # Spares that a metal-only change rewired, from its report's "rewired INSTANCE/PIN OLD -> NEW" lines
    taken = set()
    if args.changes:
        lines = open(args.changes).read().splitlines()
        for line in lines:
            match = re.match(r"rewired (\S+)/(\S+) (\S+) -> (\S+)$", line)
            if line.startswith("rewired") and not match:
                failures.append(f"unread line in {args.changes}: {line}")
            elif match and SPARE.match(match.group(1).replace("\\", "")):
                name = match.group(1).replace("\\", "")
                if name in spares:
                    taken.add(name)
                elif name not in ties:
                    failures.append(f"{args.changes} rewires {name}, which is no spare")
        if not taken:
            failures.append(f"{args.changes} takes no spare")

    # Free spares: inputs on the cluster's own tie cells, outputs open. Taken spares: an output on a net, and every
    # input on logic or on the cluster's own tie cells.
    pins_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pins_of.setdefault(inst, []).append((pin, net))
    tie_nets = {}
    for tie, cluster in ties.items():
        for pin, net in pins_of.get(tie, []):
            tie_nets[net] = cluster
    for name, (cluster, master, _, _) in spares.items():
        if name in taken:
            drives = [net for pin, net in pins_of.get(name, []) if pin in OUTPUTS]
            if not drives:
                failures.append(f"{name} is taken by the change but drives nothing")
            for pin, net in pins_of.get(name, []):
                if pin not in OUTPUTS and net in tie_nets and tie_nets[net] != cluster:
                    failures.append(f"{name}/{pin} is on {net}, a tie cell of another cluster")
            continue
        for pin, net in pins_of.get(name, []):
            if pin in OUTPUTS:
                failures.append(f"{name} drives {net}")
            elif tie_nets.get(net) != cluster:
                failures.append(f"{name}/{pin} is on {net}, not on a tie cell of cluster {cluster}")
        connected = {pin for pin, _ in pins_of.get(name, [])}
        if not connected:
            failures.append(f"{name} has no tied input")
    for net, cluster in tie_nets.items():
        strangers = [f"{inst}/{pin}" for inst, pin in nets[net]
                     if inst not in spares and inst not in ties or (inst in spares and spares[inst][0] != cluster)]
        if strangers:
            failures.append(f"tie net {net} of cluster {cluster} also reaches {strangers[:3]}")

    # Farthest flip-flop from the nearest cluster, counted from each cluster's first cell
    centers = {cluster: min((x, y) for _, _, x, y in cells) for cluster, cells in clusters.items()}
    farthest = (0.0, None)
    flops = 0
    for name, (master, x, y) in components.items():
        if not FLIP_FLOP.match(master) or SPARE.match(name):
            continue
        flops += 1
        distance = min(math.hypot(x / units - cx, y / units - cy) for cx, cy in centers.values()) if centers else math.inf
        if distance > farthest[0]:
            farthest = (distance, name)

    with open(args.out, "w") as handle:
        handle.write("# Generated by scripts/spare_map.py from the routed DEF\n")
        handle.write("instance,cell,cluster,x_um,y_um,state\n")
        for name, (cluster, master, x, y) in sorted(spares.items(), key=lambda item: (item[1][0], item[0])):
            state = "taken" if name in taken else "free"
            handle.write(f"{name},{master},{cluster},{x:.2f},{y:.2f},{state}\n")

    print(f"spares: {len(spares)} cells and {len(ties)} tie cells in {len(clusters)} clusters; map in {args.out}")
    if args.changes:
        for cluster, cells in sorted(clusters.items()):
            used = sorted(name for name, _, _, _ in cells if name in taken)
            if used:
                print(f"spares: cluster {cluster} gave {len(used)} of {len(cells)} cells, {len(cells) - len(used)} left")
        print(f"spares: {len(taken)} taken by the change, {len(spares) - len(taken)} left")
    if flops:
        print(f"spares: farthest of {flops} flip-flops from a cluster {farthest[0]:.1f} um ({farthest[1]})")
    else:
        failures.append("no flip-flops")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if failures:
        print(f"spare map: FAIL, {len(failures)} faults")
        sys.exit(1)
    print("spare map: PASS")


if __name__ == "__main__":
    main()
