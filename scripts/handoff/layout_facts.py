"""Size, pins and supply pins of the final database, for check_lef.py (openroad -python)."""
import argparse
import json

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
die = block.getDieArea()

pins = {}
for term in block.getBTerms():
    boxes = []
    for pin in term.getBPins():
        for box in pin.getBoxes():
            boxes.append([box.getTechLayer().getName(), box.xMin() / scale, box.yMin() / scale,
                          box.xMax() / scale, box.yMax() / scale])
    pins[term.getName()] = {"direction": term.getIoType(), "use": term.getSigType(), "boxes": boxes}

with open(args.out, "w") as handle:
    json.dump({"die": [die.xMin() / scale, die.yMin() / scale, die.xMax() / scale, die.yMax() / scale],
               "pins": pins}, handle, indent=1)
