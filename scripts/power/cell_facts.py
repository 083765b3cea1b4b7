#!/usr/bin/env python3
"""Kind, owner, region and threshold voltage of every instance of a database.

Run as: openroad -python -no_init -exit scripts/power/cell_facts.py --odb DB --out FACTS.tsv

Registers and macros own themselves by their hierarchical names. A combinational
cell is owned by the nearest register or macro that its output reaches, so the
logic in front of a stage counts with that stage.
"""
import argparse
import os
import re
import sys
from collections import deque

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import plan as floorplan  # noqa: E402

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TIE = re.compile(r"^TIE")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
LATCH = re.compile(r"^(DLL|DHL)")
GATE = re.compile(r"^ICG")
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def owner_of(name):
    name = name.replace("\\", "")
    if name.startswith("spare_"):
        return "spare"
    lane = re.match(r"gen_lane\[(\d+)\]\.u_lane\.(.*)$", name)
    if lane:
        rest = lane.group(2)
        unit = re.match(r"u_([a-z_]+)\.", rest)
        if unit:
            return f"lane{lane.group(1)}.{unit.group(1)}"
        return f"lane{lane.group(1)}.lane"
    unit = re.match(r"u_([a-z_]+)\.", name)
    if unit:
        return f"shared.{unit.group(1)}"
    if name.startswith("scan_lockup"):
        return "shared.scan_lockup"
    return None


def region_of(x, y, geometry):
    west = geometry["west_band"]
    row_low, row_high = geometry["row"]
    if x < west:
        return "west_band"
    if y >= row_high:
        return "north_band"
    if y < row_low:
        return "south_band"
    for lane, (low, high) in enumerate(geometry["slices"]):
        if low <= x < high:
            return f"lane{lane}.slice"
    return "east_band"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lanes", type=int, default=6)
    args = parser.parse_args()

    layout = floorplan.plan(args.lanes)
    geometry = {
        "west_band": layout["west_band"],
        "row": layout["row"],
        "slices": [lane["slice"] for lane in layout["lane"]],
    }

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    facts = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        cell = master.getName()
        if master.isBlock():
            kind = "macro"
        elif PHYSICAL.match(cell):
            kind = "physical"
        elif TIE.match(cell):
            kind = "tie"
        elif GATE.match(cell):
            kind = "clock_gate"
        elif SEQUENTIAL.match(cell):
            kind = "register"
        elif LATCH.match(cell):
            kind = "latch"
        else:
            kind = "logic"
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
        if kind == "logic" and outputs and all(iterm.getNet().getSigType() == "CLOCK" for iterm in outputs):
            kind = "clock_buffer"
        if kind == "logic":
            nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.getNet() is not None and iterm.getNet().getSigType() == "SIGNAL"]
            if any(net.getBTerms() for net in nets):
                kind = "port_buffer"
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) / 2 / dbu
        y = (box.yMin() + box.yMax()) / 2 / dbu
        vt = VT.search(cell)
        owner = None
        if kind in ("macro", "register", "latch", "clock_gate") or inst.getName().startswith("spare_"):
            owner = owner_of(inst.getName())
        facts[inst.getName()] = [cell, x, y, kind, owner, region_of(x, y, geometry), vt.group(1) if vt else "-", inst]

    # combinational cells take the owner of the nearest register or macro downstream
    queue = deque()
    for name, fact in facts.items():
        if fact[3] in ("macro", "register", "latch") and fact[4]:
            queue.append(fact[7])
    while queue:
        sink = queue.popleft()
        owner = facts[sink.getName()][4]
        for iterm in sink.getITerms():
            if not iterm.isInputSignal() or iterm.getNet() is None:
                continue
            net = iterm.getNet()
            if net.getSigType() == "CLOCK":
                continue
            for source in net.getITerms():
                if not source.isOutputSignal():
                    continue
                driver = facts[source.getInst().getName()]
                if driver[3] in ("logic", "port_buffer") and driver[4] is None:
                    driver[4] = owner
                    queue.append(source.getInst())

    # the clock gate, if any, that a register's or macro's clock passes
    def gate_above(inst):
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if iterm.isInputSignal() and net is not None and net.getSigType() == "CLOCK":
                break
        else:
            return "-"
        for _ in range(64):
            drivers = [source for source in net.getITerms() if source.isOutputSignal()]
            if not drivers:
                return "-"
            driver = drivers[0].getInst()
            if facts[driver.getName()][3] == "clock_gate":
                return driver.getName().replace("\\", "")
            inputs = [iterm.getNet() for iterm in driver.getITerms()
                      if iterm.isInputSignal() and iterm.getNet() is not None]
            if not inputs:
                return "-"
            net = inputs[0]
        sys.exit(f"cell_facts: the clock of {inst.getName()} does not end within 64 levels")

    with open(args.out, "w") as table:
        table.write("instance\tcell\tx\ty\tkind\towner\tregion\tvt\tgate\n")
        for name, (cell, x, y, kind, owner, region, vt, inst) in facts.items():
            if kind in ("clock_buffer", "clock_gate") and owner is None:
                owner = "clock"
            gate = gate_above(inst) if kind in ("register", "latch", "macro") else "-"
            table.write(f"{name.replace(chr(92), '')}\t{cell}\t{x:.3f}\t{y:.3f}\t{kind}\t{owner or 'unowned'}\t{region}\t{vt}\t{gate}\n")
    print(f"cell_facts: {len(facts)} instances written to {args.out}")


if __name__ == "__main__":
    main()
