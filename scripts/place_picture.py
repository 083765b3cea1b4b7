"""Draw a small picture of a placed handan_trm: macros, cells, the supply columns and pins.

Two steps, because the database is read in OpenROAD's Python and drawn in KLayout's:
    openroad -python -no_init -exit scripts/place_picture.py --dump PLACED.odb SHAPES.txt
    $PYTHON_EXE scripts/place_picture.py --draw SHAPES.txt PICTURE.png
"""
import argparse
import re
import sys

# kind: fill colour, frame colour, dither pattern (0 solid, 1 hollow)
STYLE = {
    "die": (0xffffff, 0x000000, 1),
    "macro": (0x9fa8b3, 0x4c5561, 0),
    "cell": (0x3b7dd8, 0x3b7dd8, 0),
    "front": (0xe8590c, 0xe8590c, 0),
    "scan": (0x2f9e44, 0x2f9e44, 0),
    "VDD": (0xd6336c, 0xd6336c, 0),
    "VSS": (0x212529, 0x212529, 0),
    "pin": (0xf59f00, 0xf59f00, 0),
}


def dump(odb_path, shapes_path):
    import odb
    db = odb.dbDatabase.create()
    db = odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    with open(shapes_path, "w") as out:
        die = block.getDieArea()
        out.write(f"die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\n")
        for inst in block.getInsts():
            master = inst.getMaster()
            name = master.getName()
            if re.match(r"^(TAPCELL|FILLER|DECAP)", name):
                continue
            box = inst.getBBox()
            if master.isBlock():
                kind = "macro"
            elif re.search(r"\.u_front\.(?!beat_)", inst.getName()):
                kind = "front"
            elif name.startswith(("SDFH", "DLL")):
                kind = "scan"
            else:
                kind = "cell"
            out.write(f"{kind} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
        for net_name in ("VDD", "VSS"):
            net = block.findNet(net_name)
            for wire in net.getSWires():
                for box in wire.getWires():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getName() == "M9":
                        out.write(f"{net_name} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
        for bterm in block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            for pin in bterm.getBPins():
                box = pin.getBBox()
                grow = 400
                out.write(f"pin {box.xMin() - grow} {box.yMin() - grow} {box.xMax() + grow} {box.yMax() + grow}\n")


def draw(shapes_path, picture_path, width):
    import klayout.db as kdb
    import klayout.lay as lay
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("handan_trm")
    order = list(STYLE)
    layers = {kind: layout.layer(number + 1, 0) for number, kind in enumerate(order)}
    height = width
    with open(shapes_path) as handle:
        for line in handle:
            kind, *numbers = line.split()
            x0, y0, x1, y1 = (int(value) for value in numbers)
            if kind == "die":
                top.shapes(layers[kind]).insert(kdb.Path([kdb.Point(x0, y0), kdb.Point(x1, y0), kdb.Point(x1, y1),
                                                          kdb.Point(x0, y1), kdb.Point(x0, y0)], 600))
                height = round(width * (y1 - y0) / (x1 - x0))
            else:
                top.shapes(layers[kind]).insert(kdb.Box(x0, y0, x1, y1))
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for kind in order:
        fill, frame, dither = STYLE[kind]
        node = lay.LayerProperties()
        node.source = f"{order.index(kind) + 1}/0@{index + 1}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(picture_path, width, height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dump", nargs=2, metavar=("ODB", "SHAPES"))
    parser.add_argument("--draw", nargs=2, metavar=("SHAPES", "PNG"))
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()
    if args.dump:
        dump(*args.dump)
    elif args.draw:
        draw(*args.draw, args.width)
    else:
        sys.exit("place_picture: give --dump or --draw")


if __name__ == "__main__":
    main()
