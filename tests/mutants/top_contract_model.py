"""Builds the model of a top contract proof; run as `yosys -y` with TOP_CONTRACT_CONFIG naming its settings."""

import collections
import json
import os
import sys

from pyosys import libyosys as ys

CONFIG = json.loads(open(os.environ["TOP_CONTRACT_CONFIG"]).read())
TOP = CONFIG["top"]


def name(text):
    return ys.IdString(text if text.startswith("$") else "\\" + text)


FRESH = iter(range(1 << 30))


def fresh():
    return name(f"$top_contract_enable${next(FRESH)}")


def fail(message):
    print(f"MODEL ERROR: {message}", flush=True)
    sys.exit(1)


def run(design, command):
    ys.run_pass(command, design)


def ungate_clocks(module):
    # A flip-flop behind a latch clock gate takes an edge exactly when the gate's enable was high
    # before it, so it becomes a flip-flop on the gate's clock with that enable. The proof then
    # runs on one clock. The test enable must be constant 0 here, as in functional mode.
    rewritten = collections.Counter()
    gates = [cell for cell in module.cells_.values() if cell.type.str() == "\\sg13g2_slgcp_1"]
    for gate in gates:
        test_enable = gate.getPort(name("SCE"))
        if not (test_enable.is_fully_const() and test_enable.is_fully_zero()):
            fail(f"clock gate {gate.name.str()} has a test enable that is not 0")
        gated_clock = ys.log_signal(gate.getPort(name("GCLK")))
        enable = gate.getPort(name("GATE"))
        for cell in list(module.cells_.values()):
            if not (cell.is_builtin_ff() and cell.hasPort(name("CLK"))):
                continue
            if ys.log_signal(cell.getPort(name("CLK"))) != gated_clock:
                continue
            kind = cell.type.str()
            if kind in ("$dff", "$adff", "$aldff"):
                cell.type = name(kind + "e")
                cell.setParam(name("EN_POLARITY"), ys.Const(1, 1))
                cell.setPort(name("EN"), enable)
            elif kind in ("$dffe", "$adffe", "$aldffe"):
                own = cell.getPort(name("EN"))
                if cell.getParam(name("EN_POLARITY")).as_int() == 0:
                    inverted = module.addWire(fresh(), 1)
                    module.addNot(fresh(), own, ys.SigSpec(inverted))
                    own = ys.SigSpec(inverted)
                both = module.addWire(fresh(), 1)
                module.addAnd(fresh(), own, enable, ys.SigSpec(both))
                cell.setParam(name("EN_POLARITY"), ys.Const(1, 1))
                cell.setPort(name("EN"), ys.SigSpec(both))
            else:
                fail(f"{kind} {cell.name.str()} behind clock gate {gate.name.str()}")
            cell.setPort(name("CLK"), gate.getPort(name("CLK")))
            rewritten[gate.name.str()] += cell.getParam(name("WIDTH")).as_int()
    return len(gates), rewritten


def register_counts(module):
    # Flip-flop bits by the instance that holds them
    counts = collections.Counter()
    for cell in module.cells_.values():
        if cell.is_builtin_ff():
            wire = ys.log_signal(cell.getPort(name("Q"))).lstrip("\\").split(" ")[0].split("[")[0]
            counts[wire.rsplit(".", 1)[0] if "." in wire else "(top)"] += cell.getParam(name("WIDTH")).as_int()
    return counts


def main():
    design = ys.Design()
    defines = "".join(f"-D {define} " for define in CONFIG["defines"])
    run(design, "read_verilog -sv -lib sram_boxes.v")
    run(design, "read_verilog -sv -lib top_contract_gate.v")
    run(design, f"read_verilog -formal {defines}rules.v")
    run(design, f"read_verilog -formal {defines}top_contract_rules.v")
    run(design, f"read_slang --top {TOP} --ignore-assertions {defines}{' '.join(CONFIG['files'])}")
    run(design, f"hierarchy -top {TOP}")
    run(design, "proc")
    run(design, "opt_dff -nodffe -nosdff")
    run(design, "flatten")
    run(design, "memory_map")
    run(design, "opt_expr -mux_undef")
    run(design, "opt_clean")

    module = design.module(name(TOP))
    gates, rewritten = ungate_clocks(module)
    run(design, "opt_clean")

    # Cut signals become inputs that the proof leaves free
    for signal in CONFIG["cut"]:
        run(design, f"select -assert-count 1 w:{signal}")
        run(design, f"expose -cut w:{signal}")
    run(design, "expose -evert t:RM_IHPSG13_*")

    # Only what the properties read stays: every output port is dropped, then unused logic
    run(design, f"delete -port {TOP}/o:*")
    run(design, "opt_clean -purge")
    run(design, "setundef -undriven -anyseq")

    module = design.module(name(TOP))
    leftover = [cell.name.str() for cell in module.cells_.values()
                if not cell.type.str().startswith("$")]
    if leftover:
        fail(f"cells other than logic remain: {leftover[:5]}")
    counts = register_counts(module)
    for prefix in CONFIG.get("absent", []):
        found = sum(count for holder, count in counts.items() if holder.startswith(prefix))
        if found:
            fail(f"{found} flip-flop bits of {prefix} remain in the model")

    with open("coi.txt", "w") as report:
        report.write(f"clock gates {gates}, flip-flop bits moved onto enables {sum(rewritten.values())}\n")
        for gate, bits in sorted(rewritten.items()):
            report.write(f"  {gate}: {bits}\n")
        report.write(f"flip-flop bits in the model {sum(counts.values())}\n")
        for holder, count in sorted(counts.items()):
            report.write(f"  {holder}: {count}\n")
    run(design, "stat")
    run(design, "write_rtlil model.il")


main()
