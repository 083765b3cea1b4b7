#!/usr/bin/env python3
"""Extent, pin shapes, labels and the extent of every metal layer of the GDS, for check_lef.py."""
import argparse
import json
import re

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--layers", required=True, help="the platform's KLayout technology file")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.layers) as handle:
    numbers = {name: (int(layer), int(datatype)) for name, layer, datatype in
               re.findall(r"'(\w+(?:\.\w+)?) : (\d+)/(\d+)'", handle.read())}
metals = sorted({name for name in numbers if re.fullmatch(r"M\d+|V\d+", name)}, key=lambda name: (name[0], int(name[1:])))
if not metals:
    raise SystemExit(f"gds_facts: no metal layers in {args.layers}")

layout = kdb.Layout()
layout.read(args.gds)
top = layout.top_cell()
unit = layout.dbu

extent = {}
pins = {}
labels = []
for name in metals:
    drawn = layout.find_layer(*numbers[name])
    if drawn is not None:
        box = top.dbbox_per_layer(drawn)
        if not box.empty():
            extent[name] = [box.left, box.bottom, box.right, box.top]
    if f"{name}.PIN" in numbers:
        index = layout.find_layer(*numbers[f"{name}.PIN"])
        if index is not None:
            pins[name] = [[shape.dbox.left, shape.dbox.bottom, shape.dbox.right, shape.dbox.top]
                          for shape in top.shapes(index).each() if shape.is_box() or shape.is_polygon()]
    if f"{name}.LABEL" in numbers:
        index = layout.find_layer(*numbers[f"{name}.LABEL"])
        if index is not None:
            labels += [[shape.text.string, name, shape.text.trans.disp.x * unit, shape.text.trans.disp.y * unit]
                       for shape in top.shapes(index).each() if shape.is_text()]

box = top.dbbox()
with open(args.out, "w") as handle:
    json.dump({"top": top.name, "box": [box.left, box.bottom, box.right, box.top], "extent": extent,
               "pins": pins, "labels": labels}, handle, indent=1)
