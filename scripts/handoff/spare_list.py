"""List the spare cells of a handan_trm database for metal-only changes, and fail where
one is missing, resized, out of its region or no longer tied and free as it was created.

Run in OpenROAD's Python:
    openroad -python -no_init -exit scripts/handoff/spare_list.py --odb FINAL.odb \
        --manifest spare_cells.txt --out spare_cells.txt
"""
import argparse
import collections
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import plan  # noqa: E402

PREFIX = "spare_"
TIES = ("TIELO", "TIEHI")
FLOP = "SDFH"

failures = []


def fail(message):
    failures.append(message)


def read_manifest(path):
    entries = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 4 or not words[0].startswith(PREFIX):
                sys.exit(f"spare_list: {path}:{number}: cannot read '{line.strip()}'")
            entries[words[0]] = {"master": words[1], "region": words[2], "group": int(words[3])}
    if not entries:
        sys.exit(f"spare_list: {path} names no spare cell")
    return entries


def region_of(geometry, x, y):
    lanes = geometry["lane"]
    row_bottom, row_top = geometry["row"]
    if x < lanes[0]["slice"][0]:
        return "west"
    if x >= lanes[-1]["slice"][1]:
        return "east"
    if y >= row_top:
        return "north"
    if y < row_bottom:
        return "south"
    for lane, entry in enumerate(lanes):
        if x < entry["slice"][1]:
            return f"lane_{lane}"
    return "east"


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def port_behind(net, cells):
    """The port that reaches a net through cells whose masters match, or None."""
    for _ in range(32):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(cells, master):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def tie_of(iterm):
    """The spare tie cell that drives a pin, or None."""
    net = iterm.getNet()
    if net is None:
        return None
    source = driver(net)
    if source is None:
        return None
    inst = source.getInst()
    if inst.getName().startswith(PREFIX) and inst.getMaster().getName().startswith(TIES):
        return inst
    return None


def signal_pins(inst, inputs):
    return [iterm for iterm in inst.getITerms()
            if iterm.getSigType() not in ("POWER", "GROUND")
            and (iterm.isInputSignal() if inputs else iterm.isOutputSignal())]


def check_gate(inst, master):
    name = inst.getName()
    if not inst.isDoNotTouch():
        fail(f"{name} ({master}) is not marked do-not-touch")
    for iterm in signal_pins(inst, True):
        if tie_of(iterm) is None:
            fail(f"{name} input {iterm.getMTerm().getName()} is not tied")
    for iterm in signal_pins(inst, False):
        if iterm.getNet() is not None:
            fail(f"{name} output {iterm.getMTerm().getName()} drives net {iterm.getNet().getName()}")
    tie = tie_of(signal_pins(inst, True)[0]) if signal_pins(inst, True) else None
    return tie.getName() if tie else "-"


def check_tie(inst):
    name = inst.getName()
    if not inst.isDoNotTouch():
        fail(f"{name} is not marked do-not-touch")
    outputs = signal_pins(inst, False)
    if not outputs or outputs[0].getNet() is None:
        fail(f"{name} drives no net")
        return "-"
    return outputs[0].getNet().getName()


def check_flop(inst):
    name = inst.getName()
    if inst.isDoNotTouch():
        fail(f"{name} is marked do-not-touch, which bars the tree builder from its clock pin")
    if tie_of(inst.findITerm("D")) is None:
        fail(f"{name} D is not tied")
    clock = inst.findITerm("CLK").getNet()
    if port_behind(clock, r"^(BUF|INV|CKINV|HB)") != "clk":
        fail(f"{name} is not clocked from clk")
    if port_behind(inst.findITerm("SE").getNet(), r"^BUF") != "scan_en":
        fail(f"{name} SE is not on scan_en")
    scan_in = inst.findITerm("SI").getNet()
    scan_out = inst.findITerm("QN").getNet()
    before = driver(scan_in) if scan_in is not None else None
    after = [iterm for iterm in scan_out.getITerms() if not iterm.isOutputSignal()] if scan_out is not None else []
    after += list(scan_out.getBTerms()) if scan_out is not None else []
    if before is None:
        fail(f"{name} SI is driven by nothing")
    if not after:
        fail(f"{name} QN drives nothing")
    source = before.getInst().getName() if before else "-"
    loads = ",".join(sorted(load.getName() if isinstance(load, odb.dbBTerm)
                            else f"{load.getInst().getName()}/{load.getMTerm().getName()}" for load in after)) or "-"
    return clock.getName() if clock else "-", source, loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--manifest", required=True, help="the spare cells as the flow created them")
    parser.add_argument("--lanes", type=int, default=6)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    geometry = plan.plan(args.lanes)
    manifest = read_manifest(args.manifest)
    db = odb.dbDatabase.create()
    db = odb.read_db(db, args.odb)
    if db is None or db.getChip() is None:
        sys.exit(f"spare_list: cannot read {args.odb}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    design_area = 0.0
    spares = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or re.match(r"^(TAPCELL|FILLER|DECAP)", master.getName()):
            continue
        if inst.getName().startswith(PREFIX):
            spares[inst.getName()] = inst
        else:
            design_area += master.getWidth() * master.getHeight() / dbu / dbu
    for name in sorted(set(spares) - set(manifest)):
        fail(f"{name} was not created as a spare cell")

    rows = []
    by_kind = collections.Counter()
    by_region = collections.defaultdict(collections.Counter)
    spare_area = 0.0
    for name, entry in sorted(manifest.items(), key=lambda item: (item[1]["region"], item[1]["group"], item[0])):
        inst = spares.get(name)
        if inst is None:
            fail(f"{name} ({entry['master']}) has been removed")
            continue
        master = inst.getMaster()
        if master.getName() != entry["master"]:
            fail(f"{name} was created as {entry['master']} and is now {master.getName()}")
        if not inst.isPlaced():
            fail(f"{name} is not placed")
        box = inst.getBBox()
        x, y = box.xMin() / dbu, box.yMin() / dbu
        region = region_of(geometry, (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)
        if region != entry["region"]:
            fail(f"{name} was placed for the {entry['region']} region and lies in the {region} region")
        kind = re.sub(r"x\d.*$", "", master.getName())
        if kind.startswith(FLOP):
            clock, source, loads = check_flop(inst)
            detail = f"CLK={clock} SI<={source} QN=>{loads}"
        elif kind.startswith(TIES):
            detail = f"net={check_tie(inst)}"
        else:
            detail = f"inputs<={check_gate(inst, master.getName())}"
        by_kind[kind] += 1
        by_region[entry["region"]][kind] += 1
        spare_area += master.getWidth() * master.getHeight() / dbu / dbu
        rows.append((name, master.getName(), entry["region"], str(entry["group"]),
                     f"{x:.3f}", f"{y:.3f}", inst.getOrient(), detail))

    regions = [f"lane_{lane}" for lane in range(args.lanes)] + ["west", "east", "north", "south"]
    for region in regions:
        if not by_region[region]:
            fail(f"the {region} region has no spare cell")

    share = 100.0 * spare_area / design_area if design_area else 0.0
    kinds = sorted(by_kind)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(f"# spare cells of {os.path.abspath(args.odb)}, written by scripts/handoff/spare_list.py\n")
        handle.write(f"# {len(rows)} cells, {spare_area:.1f} um2, {share:.2f}% of the design's {design_area:.1f} um2\n")
        handle.write("# region " + " ".join(kinds) + "\n")
        for region in regions:
            handle.write(f"# {region} " + " ".join(str(by_region[region][kind]) for kind in kinds) + "\n")
        handle.write("# instance cell region group x_um y_um orient connections\n")
        for row in rows:
            handle.write(" ".join(row) + "\n")

    print(f"spare_list: {len(rows)} spare cells, {spare_area:.1f} um2, {share:.2f}% of the design's "
          f"{design_area:.1f} um2 of cells")
    print("spare_list: " + ", ".join(f"{by_kind[kind]} {kind}" for kind in kinds))
    for region in regions:
        print(f"spare_list: {region:7s} " + " ".join(f"{kind} {by_region[region][kind]}" for kind in kinds))
    for failure in failures:
        print(f"spare_list: FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"spare_list: PASS, list in {args.out}")


if __name__ == "__main__":
    main()
