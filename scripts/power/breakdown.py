#!/usr/bin/env python3
"""Power of a power run by group, by place and by threshold voltage, as reStructuredText.

Reads the run's instances.tsv, the cell facts of its database (cell_facts.py), the
clock pin split of its registers (clock_pins.tcl) and the activity that it annotated.
"""
import argparse
import csv
import json
import re
import sys
from collections import defaultdict

CLOCK_HZ = 850e6
RARE = 0.02


def read_tsv(path, key="instance"):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"breakdown: {path} has no rows")
    return {row[key]: row for row in rows}


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("set "):
                continue
            found = pattern.match(line.strip())
            if not found:
                sys.exit(f"breakdown: cannot read activity line '{line.strip()}'")
            activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        sys.exit(f"breakdown: {path} holds no activity")
    return activity


def mw(value):
    return f"{value * 1e3:.2f}"


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def stage_of(owner):
    if owner.startswith("lane"):
        return owner.split(".", 1)[1]
    return owner


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="instances.tsv of the power run")
    parser.add_argument("--facts", required=True)
    parser.add_argument("--clock-pins", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--report", required=True, help="report.json of the power run, whose total the table must add up to")
    parser.add_argument("--macro-allowance-mw", type=float, default=0.1,
                        help="what the power run adds to each macro beyond its Liberty")
    args = parser.parse_args()

    power = read_tsv(args.power)
    facts = read_tsv(args.facts)
    clock_pins = read_tsv(args.clock_pins)
    activity = read_activity(args.activity)

    missing = [name for name in power if name not in facts]
    if missing:
        sys.exit(f"breakdown: {len(missing)} instances of the power run are not in the facts, first {missing[0]}")

    groups = defaultdict(lambda: [0.0, 0.0, 0.0])
    owners = defaultdict(lambda: defaultdict(float))
    regions = defaultdict(lambda: defaultdict(float))
    leakage_vt = defaultdict(float)
    cells_vt = defaultdict(int)
    total = [0.0, 0.0, 0.0]
    for name, row in power.items():
        fact = facts[name]
        kind = fact["kind"]
        internal, switching, leakage = (float(row[key]) for key in ("internal_w", "switching_w", "leakage_w"))
        whole = internal + switching + leakage
        for index, value in enumerate((internal, switching, leakage)):
            total[index] += value
        if kind == "macro":
            group = "macros"
        elif kind in ("clock_buffer", "clock_gate"):
            group = "clock tree buffers and gates"
        elif kind in ("register", "latch"):
            if name not in clock_pins:
                sys.exit(f"breakdown: register {name} has no clock pin split")
            clock_internal = float(clock_pins[name]["clock_internal_w"])
            groups["register clock pins"][0] += clock_internal
            internal -= clock_internal
            group = "registers"
        elif kind == "port_buffer":
            group = "port buffers"
        elif kind in ("logic", "tie"):
            group = "combinational logic"
        elif kind == "physical":
            group = "taps, fill and decap"
        else:
            sys.exit(f"breakdown: unknown kind {kind} of {name}")
        groups[group][0] += internal
        groups[group][1] += switching
        groups[group][2] += leakage
        if kind != "macro":
            stage = stage_of(fact["owner"])
            owners[stage]["lanes" if fact["owner"].startswith("lane") else "shared"] += whole
            owners[stage]["count"] += 1 if kind != "physical" else 0
            regions[fact["region"]][kind if kind in ("register", "latch", "clock_buffer", "clock_gate", "port_buffer") else "logic"] += whole
            regions[fact["region"]]["all"] += whole
        if kind != "physical":
            leakage_vt["macro" if kind == "macro" else fact["vt"]] += leakage
            if kind != "macro":
                cells_vt[fact["vt"]] += 1

    macros = sum(1 for fact in facts.values() if fact["kind"] == "macro")
    allowance = macros * args.macro_allowance_mw * 1e-3
    grand = sum(total) + allowance
    with open(args.report) as handle:
        expected = json.load(handle).get("figures", {}).get("power_mw")
    if expected is None:
        sys.exit(f"breakdown: {args.report} gives no power_mw")
    if abs(grand * 1e3 - expected) > 0.01:
        sys.exit(f"breakdown: the instances add up to {grand * 1e3:.3f} mW, not the run's {expected:.3f} mW")

    out = []
    order = ["macros", "clock tree buffers and gates", "register clock pins", "registers",
             "combinational logic", "port buffers", "taps, fill and decap"]
    rows = []
    for group in order:
        internal, switching, leakage = groups[group]
        rows.append([group, mw(internal), mw(switching), mw(leakage), mw(internal + switching + leakage)])
    rows.append([f"macro allowance ({args.macro_allowance_mw:g} mW a macro)", "", "", "", mw(allowance)])
    rows.append(["total", mw(total[0]), mw(total[1]), mw(total[2]), mw(grand)])
    outside = grand - sum(groups["macros"]) - allowance
    rows.append(["outside the macros", mw(total[0] - groups["macros"][0]), mw(total[1] - groups["macros"][1]),
                 mw(total[2] - groups["macros"][2]), mw(outside)])
    out.append(table(f"{args.label}: power by group in mW", ["group", "internal", "switching", "leakage", "total"], rows))

    rows = []
    for stage in sorted(owners, key=lambda key: -(owners[key]["lanes"] + owners[key]["shared"])):
        lanes = owners[stage]["lanes"]
        shared = owners[stage]["shared"]
        rows.append([stage, int(owners[stage]["count"]), mw(lanes / 6) if lanes else "", mw(lanes + shared)])
    out.append(table(f"{args.label}: power outside the macros by owner in mW (a cell of logic counts with the register or macro that it feeds)",
                     ["owner", "cells", "a lane", "all"], rows))

    rows = []
    for region in sorted(regions):
        parts = regions[region]
        rows.append([region, mw(parts["register"] + parts["latch"]), mw(parts["clock_buffer"] + parts["clock_gate"]),
                     mw(parts["logic"]), mw(parts["port_buffer"]), mw(parts["all"])])
    out.append(table(f"{args.label}: power outside the macros by place in mW",
                     ["place", "registers", "clock tree", "logic", "port buffers", "all"], rows))

    rows = [[vt, cells_vt.get(vt, ""), f"{leakage_vt[vt] * 1e3:.3f}"] for vt in ("R", "L", "SL", "-", "macro") if vt in leakage_vt]
    out.append(table(f"{args.label}: leakage by threshold voltage", ["threshold voltage", "cells", "leakage (mW)"], rows))

    rows = []
    for name, fact in sorted(facts.items()):
        if fact["kind"] != "macro":
            continue
        enable = activity.get(f"{name}.ce_in")
        write = activity.get(f"{name}.we_in")
        if enable is None or write is None:
            sys.exit(f"breakdown: no activity on {name}.ce_in or we_in")
        row = power[name]
        rows.append([name, f"{enable[1]:.3f}", f"{enable[1] * (1 - write[1]):.3f}" if write[1] < 1 else "0",
                     mw(float(row["total_w"]))])
    out.append(table(f"{args.label}: macro accesses a cycle (chip enable duty) against each macro's power",
                     ["macro", "enabled a cycle", "reads a cycle (enabled, not writing)", "power (mW)"], rows))

    # registers that seldom change and still see every edge
    seldom = defaultdict(lambda: [0, 0, 0.0])
    for name, row in clock_pins.items():
        fact = facts.get(name)
        if fact is None or fact["kind"] not in ("register", "latch"):
            continue
        output = activity.get(f"{name}.QN", activity.get(f"{name}.Q"))
        if output is None:
            continue
        gate = fact["gate"]
        gate_duty = 1.0
        if gate != "-":
            enable = activity.get(f"{gate}.ENA")
            if enable is None:
                sys.exit(f"breakdown: no activity on {gate}.ENA")
            gate_duty = enable[1]
        stage = stage_of(fact["owner"])
        seldom[stage][0] += 1
        if output[0] / CLOCK_HZ < RARE and gate_duty > 0.5:
            seldom[stage][1] += 1
            seldom[stage][2] += float(row["clock_internal_w"])
    rows = [[stage, count, rare, mw(watts)] for stage, (count, rare, watts) in sorted(seldom.items(), key=lambda item: -item[1][2])]
    out.append(table(f"{args.label}: registers whose output changes in under {RARE:.0%} of cycles while their clock runs",
                     ["owner", "registers", "seldom changing", "their clock pin power (mW)"], rows))

    gates = []
    for name, fact in facts.items():
        if fact["kind"] == "clock_gate":
            enable = activity.get(f"{name}.ENA")
            behind = sum(1 for other in facts.values() if other["gate"] == name)
            gates.append([name, behind, f"{enable[1]:.3f}" if enable else "no activity"])
    registers = sum(1 for fact in facts.values() if fact["kind"] in ("register", "latch"))
    gated = sum(1 for fact in facts.values() if fact["kind"] in ("register", "latch") and fact["gate"] != "-")
    out.append(f"{gated} of {registers} registers are behind a clock gate.\n")
    out.append(table(f"{args.label}: clock gates and their enable duty", ["gate", "registers behind it", "enable duty"], sorted(gates)))
    print("\n".join(out))


if __name__ == "__main__":
    main()
