#!/usr/bin/env python3
"""The abstract LEF against the final database and the GDS: size, every pin with its
direction, layer and place, the supply pins on the bump columns, and obstructions over
every metal layer that the GDS uses."""
import argparse
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))), "flow"))
import plan  # noqa: E402

GRID = 0.001
SUPPLIES = ("VDD", "VSS")
# the grid's M9 straps: five a bump column, 4 um apart
STRAPS_A_COLUMN = 5
COLUMN_HALF_WIDTH = 8.0


class LefError(Exception):
    pass


def read_lef(path):
    macro = None
    pin = None
    layer = None
    block = None
    with open(path) as handle:
        lines = [line.split("#", 1)[0].replace(";", " ").split() for line in handle]
    for number, words in enumerate(lines, 1):
        if not words:
            continue
        head = words[0]
        if head == "MACRO":
            if macro is not None:
                raise LefError("more than one MACRO")
            macro = {"name": words[1], "pins": {}, "obs": {}, "size": None}
        elif macro is None:
            continue
        elif head == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif head == "PIN":
            pin = {"direction": None, "use": None, "rects": []}
            macro["pins"][words[1]] = pin
            block = "pin"
        elif head == "DIRECTION" and block == "pin":
            pin["direction"] = words[1]
        elif head == "USE" and block == "pin":
            pin["use"] = words[1]
        elif head == "PORT" and block == "pin":
            block = "port"
        elif head == "OBS":
            block = "obs"
        elif head == "LAYER" and block in ("port", "obs"):
            layer = words[1]
        elif head == "RECT" and block in ("port", "obs"):
            rect = tuple(float(value) for value in words[1:5])
            if block == "obs":
                macro["obs"].setdefault(layer, []).append(rect)
            else:
                pin["rects"].append((layer, rect))
        elif head == "END":
            if block == "port" and len(words) == 1:
                block = "pin"
            elif block == "pin" and len(words) == 2:
                block = None
            elif block == "obs" and len(words) == 1:
                block = None
            elif block is None and len(words) == 2 and words[1] == macro["name"]:
                block = "done"
            elif block != "done":
                raise LefError(f"line {number}: unexpected {' '.join(words)}")
            layer = None if block is None else layer
        elif head in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE") and block is None:
            continue
        else:
            raise LefError(f"line {number}: unread statement {' '.join(words)}")
    if macro is None or macro["size"] is None:
        raise LefError("no MACRO with a SIZE")
    if block != "done":
        raise LefError(f"MACRO {macro['name']} does not end")
    return macro


def same(a, b):
    return all(abs(x - y) <= GRID / 2 for x, y in zip(a, b))


def covers(rects, box):
    return any(r[0] <= box[0] + GRID and r[1] <= box[1] + GRID and r[2] >= box[2] - GRID and r[3] >= box[3] - GRID
               for r in rects)


def check(lef, layout, gds, lanes):
    errors = []
    size = lef["size"]
    die = layout["die"]
    if not same(size, (die[2] - die[0], die[3] - die[1])) or die[0] != 0 or die[1] != 0:
        errors.append(f"size {size[0]} x {size[1]} against the database's die {die}")
    if not same(size, (gds["box"][2] - gds["box"][0], gds["box"][3] - gds["box"][1])):
        errors.append(f"size {size[0]} x {size[1]} against the GDS extent {gds['box']}")

    lef_pins = set(lef["pins"])
    layout_pins = set(layout["pins"])
    label_pins = {}
    for text, layer, x, y in gds["labels"]:
        label_pins.setdefault(text, []).append((layer, x, y))
    for name in sorted(layout_pins - lef_pins):
        errors.append(f"pin {name} of the database is not in the LEF")
    for name in sorted(lef_pins - layout_pins):
        errors.append(f"LEF pin {name} is not in the database")
    for name in sorted(lef_pins - set(label_pins)):
        errors.append(f"LEF pin {name} has no label in the GDS")
    for name in sorted(set(label_pins) - lef_pins):
        errors.append(f"GDS label {name} is no LEF pin")

    for name in sorted(lef_pins & layout_pins):
        pin = lef["pins"][name]
        expected = layout["pins"][name]
        if pin["direction"] != expected["direction"]:
            errors.append(f"pin {name}: direction {pin['direction']}, database {expected['direction']}")
        lef_rects = sorted((layer, tuple(round(v, 3) for v in rect)) for layer, rect in pin["rects"])
        layout_rects = sorted((box[0], tuple(round(v, 3) for v in box[1:])) for box in expected["boxes"])
        if not lef_rects:
            errors.append(f"pin {name} has no shape in the LEF")
        elif lef_rects != layout_rects:
            errors.append(f"pin {name}: LEF shapes {lef_rects[:2]} against the database's {layout_rects[:2]}")
        for layer, rect in lef_rects:
            if not any(same(rect, shape) for shape in gds["pins"].get(layer, [])):
                errors.append(f"pin {name}: no {layer} pin shape in the GDS at {rect}")
        for layer, x, y in label_pins.get(name, []):
            if not any(found == layer and r[0] <= x <= r[2] and r[1] <= y <= r[3] for found, r in lef_rects):
                errors.append(f"pin {name}: GDS label on {layer} at ({x:.3f}, {y:.3f}) lies outside its LEF shapes")

    geometry = plan.plan(lanes)
    for net in SUPPLIES:
        pin = lef["pins"].get(net)
        if pin is None:
            errors.append(f"supply pin {net} is not in the LEF")
            continue
        if pin["use"] != ("POWER" if net == "VDD" else "GROUND"):
            errors.append(f"supply pin {net} has USE {pin['use']}")
        # each column of the net's bumps has a strap through its centres, and the others of
        # its five lie beside it
        columns = sorted({x for name, x, y in geometry["bumps"] if name == net})
        straps = sorted(round((rect[0] + rect[2]) / 2, 3) for layer, rect in pin["rects"] if layer == "M9")
        centred = [x for x in columns if x not in straps]
        astray = [x for x in straps if min(abs(x - column) for column in columns) > COLUMN_HALF_WIDTH]
        if centred or astray or len(straps) != STRAPS_A_COLUMN * len(columns):
            errors.append(f"supply pin {net}: M9 straps at x = {straps}, bump columns of the plan at {columns}")
        if any(layer != "M9" for layer, rect in pin["rects"]):
            errors.append(f"supply pin {net} has shapes off M9")

    for layer, box in sorted(gds["extent"].items()):
        if not layer.startswith("M"):
            continue
        if not covers(lef["obs"].get(layer, []), box):
            errors.append(f"the GDS uses {layer} over {box}, which the LEF's obstructions do not cover")
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--layout", required=True, help="facts of the final database (layout_facts.py)")
    parser.add_argument("--gds", required=True, help="facts of the GDS (gds_facts.py)")
    parser.add_argument("--lanes", type=int, default=6)
    args = parser.parse_args()
    try:
        lef = read_lef(args.lef)
        with open(args.layout) as handle:
            layout = json.load(handle)
        with open(args.gds) as handle:
            gds = json.load(handle)
        errors = check(lef, layout, gds, args.lanes)
    except (LefError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"check_lef: FAIL: {error}")
        sys.exit(1)
    pins = len(lef["pins"])
    layers = sorted(layer for layer in gds["extent"] if layer.startswith("M"))
    if errors:
        for error in errors[:40]:
            print(f"check_lef: {error}")
        print(f"check_lef: FAIL: {len(errors)} differences in {args.lef}")
        sys.exit(1)
    print(f"check_lef: PASS: {args.lef}: {lef['size'][0]} x {lef['size'][1]} um, {pins} pins as in the database "
          f"and the GDS, supply straps on the bump columns, obstructions over {' '.join(layers)}")


if __name__ == "__main__":
    main()
