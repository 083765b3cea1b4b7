"""Hold a placed handan_trm and its flow settings to the floorplan and scan targets.

Run in OpenROAD's Python:
    openroad -python -no_init -exit scripts/check_floorplan.py --odb PLACED.odb --settings FILE
"""
import argparse
import math
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import plan  # noqa: E402

UTILIZATION = (50.0, 58.0)
CHAIN_SPREAD = 0.01
HOP_LIMIT = 50.0
TOP_SIGNAL_LAYER = 7
CHAINS = 12
TOLERANCE = 0.05
SLVT_SHARE = 25.0

failures = []


def fail(message):
    failures.append(message)


def microns(value):
    return value / DBU


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^(\w+): ?(.*)$", line.rstrip("\n"))
            if found:
                settings[found.group(1)] = found.group(2).strip()
    return settings


def layer_number(name):
    found = re.match(r"^M(\d+)$", name)
    return int(found.group(1)) if found else None


def port_base(name):
    return re.sub(r"\[\d+\]$", "", name)


def port_bit(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else 0


def lane_of_port(name, lanes):
    width = {"s_axis_tdata": 64, "s_axis_tkeep": 8, "s_axis_tuser": 16, "verdict_tag": 16, "verdict_rule": 11}
    return port_bit(name) // width.get(port_base(name), 1)


def check_settings(settings, geometry):
    for key in ("MAX_ROUTING_LAYER", "MIN_ROUTING_LAYER", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "SCAN_CHAINS"):
        if key not in settings:
            fail(f"settings: {key} is missing from the printed flow settings")
            return
    top = layer_number(settings["MAX_ROUTING_LAYER"])
    if top is None or top > TOP_SIGNAL_LAYER:
        fail(f"settings: signals may reach {settings['MAX_ROUTING_LAYER']}, above M{TOP_SIGNAL_LAYER}")
    bottom = layer_number(settings["MIN_ROUTING_LAYER"])
    if bottom is None or bottom < 1:
        fail(f"settings: the lowest signal layer {settings['MIN_ROUTING_LAYER']} is not a metal")
    halo_x, halo_y = geometry["halo"]
    if abs(float(settings["MACRO_ROWS_HALO_X"]) - halo_x) > 1e-6 or abs(float(settings["MACRO_ROWS_HALO_Y"]) - halo_y) > 1e-6:
        fail(f"settings: macro keep-outs {settings['MACRO_ROWS_HALO_X']} x {settings['MACRO_ROWS_HALO_Y']} "
             f"differ from the plan's {halo_x} x {halo_y} um")
    if int(settings["SCAN_CHAINS"]) != CHAINS:
        fail(f"settings: {settings['SCAN_CHAINS']} scan chains, not {CHAINS}")


def check_outline(block, geometry):
    die = block.getDieArea()
    width, height = microns(die.xMax() - die.xMin()), microns(die.yMax() - die.yMin())
    _, _, plan_width, plan_height = geometry["die"]
    if abs(width - plan_width) > TOLERANCE or abs(height - plan_height) > TOLERANCE:
        fail(f"outline: die {width:.2f} x {height:.2f} um, the plan draws {plan_width:.2f} x {plan_height:.2f}")
    core = block.getCoreArea()
    core_area = microns(core.xMax() - core.xMin()) * microns(core.yMax() - core.yMin())
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER",) or master.getName().startswith(("FILLER", "DECAP")):
            continue
        used += microns(master.getWidth()) * microns(master.getHeight())
    utilization = 100.0 * used / core_area

    # threshold voltages, over the cells that the design uses (taps, fill and spare cells aside)
    cells = []
    spares = 0
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if inst.getMaster().isBlock() or re.match(r"^(TAPCELL|FILLER|DECAP)", master):
            continue
        if inst.getName().startswith("spare_"):
            spares += 1
        else:
            cells.append(master)
    slvt = sum(1 for name in cells if name.endswith("_ASAP7_75t_SL"))
    if cells and 100.0 * slvt / len(cells) > SLVT_SHARE:
        fail(f"cells: {100.0 * slvt / len(cells):.1f}% of {len(cells)} cells are SLVT, over {SLVT_SHARE:g}%")
    low, high = UTILIZATION
    if not low <= utilization <= high:
        fail(f"utilization: {utilization:.1f}% of the core, outside {low:g} to {high:g}%")
    if not cells:
        fail("cells: the database holds no standard cell")
    return utilization, 100.0 * slvt / max(len(cells), 1), len(cells), spares


def check_macros(block, geometry, keep_outs_judged):
    halo_x, halo_y = geometry["halo"]
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if len(macros) != 2 * geometry["lanes"]:
        fail(f"macros: {len(macros)} in the design, the plan has {2 * geometry['lanes']}")
    ends = {}
    for inst in macros:
        name = inst.getName()
        found = re.match(r"^gen_lane\\?\[(\d+)\\?\]\.u_lane\.(?:\w+\.)*u_(dictionary|transition)_ram\.u_macro$", name)
        if not found:
            fail(f"macros: {name} belongs to no lane table")
            continue
        lane, table = int(found.group(1)), found.group(2)
        x, y, orientation = geometry["lane"][lane][table]
        box = inst.getBBox()
        if inst.getOrient() != orientation:
            fail(f"macros: {name} is {inst.getOrient()}, the plan has {orientation}")
        if abs(microns(box.xMin()) - x) > TOLERANCE or abs(microns(box.yMin()) - y) > TOLERANCE:
            fail(f"macros: {name} at ({microns(box.xMin()):.3f}, {microns(box.yMin()):.3f}), "
                 f"the plan has ({x}, {y})")
        pin = "rd_out[0]" if table == "dictionary" else "addr_in[0]"
        pin_box = inst.findITerm(pin).getBBox()
        ends[table, lane] = "south" if pin_box.yMin() < (box.yMin() + box.yMax()) / 2 else "north"

    for lane in range(geometry["lanes"]):
        if ("dictionary", lane) in ends and ends["dictionary", lane] != ends.get(("transition", lane)):
            fail(f"macros: lane {lane} reads its dictionary at the {ends['dictionary', lane]} end "
                 f"and addresses its transition table at the other")

    # keep-outs: no standard cell within the halo of a macro, once the cells are legal
    if not keep_outs_judged:
        print("check_floorplan: keep-outs not judged after global placement")
        return
    keep_outs = []
    for inst in macros:
        box = inst.getBBox()
        keep_outs.append((box.xMin() - round(halo_x * DBU), box.yMin() - round(halo_y * DBU),
                          box.xMax() + round(halo_x * DBU), box.yMax() + round(halo_y * DBU), inst.getName()))
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for x0, y0, x1, y1, macro in keep_outs:
            if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
                if intruders < 5:
                    fail(f"keep-out: {inst.getName()} lies within the halo of {macro}")
                intruders += 1
                break
    if intruders > 5:
        fail(f"keep-out: {intruders} cells lie within macro halos in all")


def check_pins(block, geometry):
    die = block.getDieArea()
    lanes = geometry["lanes"]
    core_y0, core_y1 = geometry["core"][1], geometry["core"][3]
    slot = (core_y1 - core_y0) / lanes
    width = microns(die.xMax() - die.xMin())
    sides = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins:
            fail(f"pins: {name} has no place")
            continue
        box = pins[0].getBBox()
        layers = {shape.getTechLayer().getName() for shape in pins[0].getBoxes()}
        for layer in layers:
            number = layer_number(layer)
            if number is None or number > TOP_SIGNAL_LAYER:
                fail(f"pins: {name} is on {layer}, above the signal layers")
        x, y = microns((box.xMin() + box.xMax()) / 2), microns((box.yMin() + box.yMax()) / 2)
        if box.xMin() <= die.xMin():
            side = "west"
        elif box.xMax() >= die.xMax():
            side = "east"
        elif box.yMax() >= die.yMax():
            side = "north"
        elif box.yMin() <= die.yMin():
            side = "south"
        else:
            side = "inside"
        sides[name] = side
        base = port_base(name)
        if base.startswith("s_axis_"):
            wanted = "west"
        elif base.startswith("verdict_"):
            wanted = "east"
        elif base.startswith("ring_") or base in ("tck", "tms", "tdi", "tdo", "tdo_en", "trst_n"):
            wanted = "north"
        else:
            wanted = "south"
        if side != wanted:
            fail(f"pins: {name} is on the {side} edge, the plan puts it on the {wanted}")
            continue
        if wanted in ("west", "east"):
            lane = lane_of_port(name, lanes)
            slot_index = lane if wanted == "west" else lanes - 1 - lane
            low, high = core_y0 + slot_index * slot, core_y0 + (slot_index + 1) * slot
            if not low - TOLERANCE <= y <= high + TOLERANCE:
                fail(f"pins: {name} of lane {lane} at y = {y:.2f} um, outside its slot {low:.1f} to {high:.1f}")
        if base in ("clk", "rst_n") and abs(x - width / 2) > 10.0:
            fail(f"pins: {name} at x = {x:.1f} um is not at the middle of the south edge")
    return sides


def check_lane_fronts(block, geometry):
    """Each lane's acceptance flip-flops lie in the west band beside that lane's pins."""
    lanes = geometry["lanes"]
    core_y0, core_y1 = geometry["core"][1], geometry["core"][3]
    slot = (core_y1 - core_y0) / lanes
    found = [0] * lanes
    for inst in block.getInsts():
        name = inst.getName()
        matched = re.match(r"^gen_lane\\?\[(\d+)\\?\]\.u_lane\.u_front\.(\w+)", name)
        if not matched or matched.group(2).startswith("beat_") or not inst.getMaster().getName().startswith(("SDF", "DFF")):
            continue
        lane = int(matched.group(1))
        if lane >= lanes:
            fail(f"lane front: {name} belongs to lane {lane} of {lanes}")
            continue
        found[lane] += 1
        x, y = centre(inst)
        low, high = core_y0 + lane * slot - 5.0, core_y0 + (lane + 1) * slot + 5.0
        if x > geometry["west_band"] or not low <= y <= high:
            fail(f"lane front: {name} at ({x:.1f}, {y:.1f}) is not in the west band beside lane {lane}'s pins")
    for lane, count in enumerate(found):
        if count == 0:
            fail(f"lane front: lane {lane} has no acceptance flip-flop")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def through_buffers(net, cells=r"^BUF"):
    """Loads of a net, looking through the buffers that repair adds."""
    loads = []
    nets = [net]
    while nets:
        current = nets.pop()
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            if re.match(cells, master) and iterm.getMTerm().getName() == "A":
                following = iterm.getInst().findITerm("Y").getNet()
                if following:
                    nets.append(following)
            else:
                loads.append(iterm)
        for bterm in current.getBTerms():
            loads.append(bterm)
    return loads


def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(32):
        if net is None:
            return "none"
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            return "none"
        master = source.getInst().getMaster().getName()
        if master.startswith("ICG"):
            net = source.getInst().findITerm("CLK").getNet()
        elif re.match(r"^(BUF|INV|CKINV|HB)", master):
            net = source.getInst().findITerm("A").getNet()
        else:
            return "none"
    return "none"


def scan_input(iterm):
    master = iterm.getInst().getMaster().getName()
    pin = iterm.getMTerm().getName()
    return (master.startswith("SDFH") and pin == "SI") or (master.startswith("DLL") and pin == "D")


def centre(inst):
    box = inst.getBBox()
    return microns((box.xMin() + box.xMax()) / 2), microns((box.yMin() + box.yMax()) / 2)


def check_chains(block):
    scan_cells = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    if not scan_cells:
        fail("chains: the design has no scan flip-flop")
        return None
    # the reset synchronizers, the sync_2ff stages and the TAP stay out of the chains
    synchronizers = set()
    for inst in block.getInsts():
        if ".stage1" in inst.getName() and inst.getMaster().getName().startswith(("DFF", "SDF")):
            synchronizers.add(inst.getName())
            for load in through_buffers(inst.findITerm("QN").getNet(), r"^(BUF|INV)"):
                if isinstance(load, odb.dbITerm) and load.getMTerm().getName() == "D" \
                        and load.getInst().getMaster().getName().startswith(("DFF", "SDF")):
                    synchronizers.add(load.getInst().getName())
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        name = inst.getName()
        outside = name in synchronizers or re.match(r"^(u_tap\.|u_core_reset\.|u_ring_reset\.)", name)
        if master.startswith("SDFH") and outside:
            fail(f"chains: {name} is a scan flip-flop, but synchronizers and the TAP stay out of the chains")
        if master.startswith("DFF") and not outside and clock_root(inst) in ("clk", "ring_clk"):
            fail(f"chains: {name} ({master}) on {clock_root(inst)} was never made a scan flip-flop")

    visited = set()
    lengths = []
    hops = []
    ends = []
    chains = []
    latches = 0
    for index in range(CHAINS):
        port = block.findBTerm(f"scan_in[{index}]")
        if port is None or port.getNet() is None:
            fail(f"chains: scan_in[{index}] drives nothing")
            continue
        loads = through_buffers(port.getNet())
        members = []
        previous = None
        domain = None
        source, source_name = port, port.getName()
        chain_hops = []
        entry = exit_ = None
        chain_latches = 0
        while True:
            ports = [load for load in loads
                     if isinstance(load, odb.dbBTerm) and load.getName().startswith("scan_out")]
            scan_loads = [load for load in loads if isinstance(load, odb.dbITerm) and scan_input(load)]
            where = previous.getName() if previous else f"scan_in[{index}]"
            if ports:
                names = [load.getName() for load in ports]
                if names != [f"scan_out[{index}]"] or scan_loads:
                    fail(f"chains: after {where} chain {index} goes on to {', '.join(names)} "
                         f"and {len(scan_loads)} scan inputs")
                else:
                    exit_ = (manhattan(pin_place(source), pin_place(ports[0])), source_name, names[0], index, None)
                break
            if len(scan_loads) != 1:
                fail(f"chains: after {where} chain {index} goes on to {len(scan_loads)} scan inputs")
                break
            sink = scan_loads[0]
            inst = sink.getInst()
            hop = (manhattan(pin_place(source), pin_place(sink)), source_name, inst.getName(), index, sink)
            if source is port:
                entry = hop
            else:
                hops.append(hop)
                chain_hops.append(hop[0])
            master = inst.getMaster().getName()
            if master.startswith("DLL"):
                latches += 1
                chain_latches += 1
                source, source_name = inst.findITerm("Q"), inst.getName()
                loads = through_buffers(source.getNet())
                continue
            name = inst.getName()
            if name in visited:
                fail(f"chains: {name} is reached twice")
                break
            visited.add(name)
            here = clock_root(inst)
            if previous is not None and here != domain and not latch_between(previous, inst):
                fail(f"chains: chain {index} passes from {domain} to {here} at {name} with no lockup latch")
            members.append(inst)
            previous, domain = inst, here
            source, source_name = inst.findITerm("QN"), name
            loads = through_buffers(source.getNet())
        if members and re.search(r"\.stage1(\\?\[\d+\\?\])?(\$|$)", members[-1].getName()):
            fail(f"chains: chain {index} ends on the synchronizer first stage {members[-1].getName()}")
        lengths.append(len(members))
        spares = sum(1 for inst in members if inst.getName().startswith("spare_"))
        chains.append({"chain": index, "cells": len(members), "spares": spares, "latches": chain_latches,
                       "longest": max(chain_hops, default=0.0), "entry": entry, "exit": exit_})
        for end in (entry, exit_):
            if end is not None:
                ends.append(end)

    missing = scan_cells - visited
    if missing:
        fail(f"chains: {len(missing)} scan flip-flops are in no chain, such as {sorted(missing)[0]}")
    if lengths:
        mean = sum(lengths) / len(lengths)
        for index, length in enumerate(lengths):
            if abs(length - mean) > CHAIN_SPREAD * mean:
                fail(f"chains: chain {index} holds {length} cells, more than 1% from the mean {mean:.1f}")
    hops.sort(key=lambda hop: hop[0], reverse=True)
    for length, source, sink, chain, _ in hops[:5]:
        if length > HOP_LIMIT:
            fail(f"chains: chain {chain} hops {length:.1f} um from {source} to {sink}")
    over = sum(1 for hop in hops if hop[0] > HOP_LIMIT)
    if over > 5:
        fail(f"chains: {over} hops over {HOP_LIMIT:g} um in all")
    if not hops:
        fail("chains: no hop between scan cells was measured")
        return None
    # the entry from scan_in and the exit to scan_out are held like any other hop
    for record in chains:
        if record["entry"] is None:
            fail(f"chains: chain {record['chain']} has no entry from scan_in[{record['chain']}] to measure")
        elif record["entry"][0] > HOP_LIMIT:
            length, source, sink, chain, _ = record["entry"]
            fail(f"chains: chain {chain} enters {length:.1f} um from {source} to {sink}")
        if record["exit"] is None:
            fail(f"chains: chain {record['chain']} has no exit to scan_out[{record['chain']}] to measure")
        elif record["exit"][0] > HOP_LIMIT:
            length, source, sink, chain, _ = record["exit"]
            fail(f"chains: chain {chain} leaves {length:.1f} um from {source} to {sink}")
    return {"lengths": lengths, "longest": hops[0], "ends": ends, "latches": latches, "cells": len(visited),
            "chains": chains}


def pin_place(pin):
    """Centre of an instance pin's shapes, or of a port's pin box."""
    if isinstance(pin, odb.dbBTerm):
        places = pin.getBPins()
        if not places:
            sys.exit(f"check_floorplan: {pin.getName()} has no pin shape to measure from")
        box = places[0].getBBox()
        return microns((box.xMin() + box.xMax()) / 2), microns((box.yMin() + box.yMax()) / 2)
    found, x, y = pin.getAvgXY()
    if not found:
        sys.exit(f"check_floorplan: {pin.getInst().getName()}/{pin.getMTerm().getName()} has no pin shape to measure from")
    return microns(x), microns(y)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def routed_length(sink):
    """Routed wire from a scan input back to the scan output that drives it, through repair buffers."""
    length = 0
    net = sink.getNet()
    for _ in range(32):
        wire = net.getWire()
        if wire is None:
            return None
        length += wire.getLength()
        source = driver(net)
        if source is None or not re.match(r"^BUF", source.getInst().getMaster().getName()):
            return microns(length)
        net = source.getInst().findITerm("A").getNet()
    return None


def latch_between(previous, inst):
    """True when a lockup latch sits between two chain neighbours."""
    for load in through_buffers(previous.findITerm("QN").getNet()):
        if isinstance(load, odb.dbITerm) and load.getInst().getMaster().getName().startswith("DLL"):
            for after in through_buffers(load.getInst().findITerm("Q").getNet()):
                if isinstance(after, odb.dbITerm) and after.getInst() == inst:
                    return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lanes", type=int, default=5)
    parser.add_argument("--stage", choices=["place", "global-place", "final"], default="place")
    args = parser.parse_args()

    global DBU
    geometry = plan.plan(args.lanes)
    check_settings(read_settings(args.settings), geometry)
    db = odb.dbDatabase.create()
    db = odb.read_db(db, args.odb)
    if db is None or db.getChip() is None:
        sys.exit(f"check_floorplan: cannot read {args.odb}")
    block = db.getChip().getBlock()
    DBU = block.getDbUnitsPerMicron()

    utilization, slvt_share, cell_count, spare_count = check_outline(block, geometry)
    check_macros(block, geometry, args.stage != "global-place")
    check_pins(block, geometry)
    check_lane_fronts(block, geometry)
    chains = check_chains(block)

    if chains:
        length, source, sink, chain, pin = chains["longest"]
        routed = ""
        if args.stage == "final":
            wired = routed_length(pin)
            if wired is None:
                fail(f"chains: the hop from {source} to {sink} has no routed wire")
            else:
                routed = f", routed {wired:.1f} um"
        print(f"check_floorplan: longest scan hop {length:.1f} um between pins in chain {chain}, "
              f"from {source} to {sink}{routed}")
        if chains["ends"]:
            length, source, sink, chain, _ = max(chains["ends"], key=lambda end: end[0])
            print(f"check_floorplan: longest scan entry or exit {length:.1f} um in chain {chain}, "
                  f"from {source} to {sink}")
        for record in chains["chains"]:
            spares = f" ({record['spares']} spare)" if record["spares"] else ""
            entry = f"{record['entry'][0]:.1f} um" if record["entry"] else "none"
            exit_ = f"{record['exit'][0]:.1f} um" if record["exit"] else "none"
            print(f"check_floorplan: chain {record['chain']}: {record['cells']} cells{spares}, "
                  f"longest hop {record['longest']:.1f} um, entry {entry}, exit {exit_}, "
                  f"{record['latches']} lockup latches")

    for failure in failures:
        print(f"check_floorplan: FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"check_floorplan: PASS, utilization {utilization:.1f}%, {cell_count} cells of which {slvt_share:.1f}% SLVT "
          f"and {spare_count} spare cells, "
          f"{chains['cells']} scan cells in "
          f"{len(chains['lengths'])} chains of {min(chains['lengths'])} to {max(chains['lengths'])}, "
          f"longest hop {chains['longest'][0]:.1f} um, {chains['latches']} lockup latches")


if __name__ == "__main__":
    main()
