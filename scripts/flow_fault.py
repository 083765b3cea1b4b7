"""Write a copy of a placed database with one deliberate fault, for showing that the
flow's own checks catch it.

Run in OpenROAD's Python:
    openroad -python -no_init -exit scripts/flow_fault.py --fault NAME --input IN.odb --output OUT.odb
"""
import argparse
import sys

import odb


def macros(block):
    return sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())


def scan_cells(block):
    return sorted((inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")),
                  key=lambda inst: inst.getName())


def macro_turned(block):
    macro = macros(block)[0]
    macro.setPlacementStatus("PLACED")
    macro.setOrient("R90")
    macro.setPlacementStatus("FIRM")


def macro_overlap(block):
    first, second = macros(block)[:2]
    second.setPlacementStatus("PLACED")
    second.setLocation(*first.getLocation())
    second.setPlacementStatus("FIRM")


def pin_moved(block):
    bterm = block.findBTerm("s_axis_tdata[0]")
    pin = bterm.getBPins()[0]
    layer = pin.getBoxes()[0].getTechLayer()
    die = block.getDieArea()
    box = pin.getBBox()
    height = box.yMax() - box.yMin()
    width = box.xMax() - box.xMin()
    odb.dbBPin.destroy(pin)
    moved = odb.dbBPin_create(bterm)
    odb.dbBox_create(moved, layer, die.xMax() - width, box.yMin(), die.xMax(), box.yMin() + height)
    moved.setPlacementStatus("FIRM")


def move_pin(bterm, x):
    pin = bterm.getBPins()[0]
    layer = pin.getBoxes()[0].getTechLayer()
    box = pin.getBBox()
    width = box.xMax() - box.xMin()
    odb.dbBPin.destroy(pin)
    moved = odb.dbBPin_create(bterm)
    odb.dbBox_create(moved, layer, x, box.yMin(), x + width, box.yMax())
    moved.setPlacementStatus("FIRM")


def scan_port_far(block):
    """The first chain's scan_in and the last chain's scan_out go to the far ends of the south edge."""
    die = block.getDieArea()
    ports = [bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_out[")]
    last = max(int(bterm.getName()[len("scan_out["):-1]) for bterm in ports)
    margin = 10 * block.getDbUnitsPerMicron()
    scan_in = block.findBTerm("scan_in[0]")
    scan_out = block.findBTerm(f"scan_out[{last}]")
    move_pin(scan_in, die.xMax() - margin)
    move_pin(scan_out, die.xMin() + margin)


def chain_broken(block):
    cell = scan_cells(block)[len(scan_cells(block)) // 2]
    cell.findITerm("SI").disconnect()


def hop_long(block):
    cell = scan_cells(block)[len(scan_cells(block)) // 2]
    die = block.getDieArea()
    x, y = cell.getLocation()
    master = cell.getMaster()
    far_x = die.xMin() if x - die.xMin() > die.xMax() - x else die.xMax() - master.getWidth()
    far_y = die.yMin() if y - die.yMin() > die.yMax() - y else die.yMax() - master.getHeight()
    cell.setPlacementStatus("PLACED")
    cell.setLocation(far_x, far_y)


def keep_out(block):
    macro = macros(block)[0]
    box = macro.getBBox()
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("BUFx2") and not inst.isFixed():
            inst.setLocation(box.xMax(), box.yMin() + 10000)
            return
    sys.exit("flow_fault: no buffer to move")


def supply_open(block):
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("BUFx2"):
            inst.findITerm("VDD").disconnect()
            return
    sys.exit("flow_fault: no buffer to cut")


def spare(block, master):
    for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
        if inst.getName().startswith("spare_") and inst.getMaster().getName() == master:
            return inst
    sys.exit(f"flow_fault: no spare {master}")


def spare_resized(block):
    gate = spare(block, "NAND2x1_ASAP7_75t_R")
    gate.setDoNotTouch(False)
    gate.swapMaster(block.getDataBase().findMaster("NAND2x2_ASAP7_75t_R"))
    gate.setDoNotTouch(True)


def spare_untied(block):
    gate = spare(block, "NOR2x1_ASAP7_75t_R")
    pin = gate.findITerm("A")
    net = pin.getNet()
    gate.setDoNotTouch(False)
    net.setDoNotTouch(False)
    pin.disconnect()
    net.setDoNotTouch(True)
    gate.setDoNotTouch(True)


FAULTS = {
    "macro_turned": macro_turned,
    "macro_overlap": macro_overlap,
    "pin_moved": pin_moved,
    "chain_broken": chain_broken,
    "hop_long": hop_long,
    "scan_port_far": scan_port_far,
    "keep_out": keep_out,
    "supply_open": supply_open,
    "spare_resized": spare_resized,
    "spare_untied": spare_untied,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", choices=sorted(FAULTS), required=True)
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    db = odb.dbDatabase.create()
    db = odb.read_db(db, args.input)
    FAULTS[args.fault](db.getChip().getBlock())
    odb.write_db(db, args.output)


if __name__ == "__main__":
    main()
