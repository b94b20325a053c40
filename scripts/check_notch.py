# ------------------------------------------------------------------------------
# check_notch.py  No drawn shape of the GDS in the notch
# ------------------------------------------------------------------------------
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", default="bmrx")
    parser.add_argument("--notch", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                        help="notch corners in um")
    parser.add_argument("--deck", required=True, help="the kit's DRC deck, whose input layers are the drawn ones")
    args = parser.parse_args()

    with open(args.deck) as handle:
        drawn = {(int(layer), int(datatype)) for layer, datatype in
                 re.findall(r"\binput\(\s*(\d+)\s*,\s*(\d+)\s*\)", handle.read())}
    if not drawn:
        print(f"FAIL no input layers found in {args.deck}")
        return 1

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"FAIL no cell {args.top} in {args.gds}")
        return 1

    # Shapes that only touch the notch's edges from the arms are allowed, so
    # the search box is shrunk by one database unit. A shape whose bounding
    # box reaches in, such as the L-shaped die outline, is judged by its
    # polygon.
    notch = db.DBox(*args.notch).to_itype(layout.dbu).enlarged(-1, -1)
    notch_region = db.Region(notch)
    found = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        shapes = db.RecursiveShapeIterator(layout, top, layer_index, notch, True)
        count = 0
        while not shapes.at_end():
            shape = shapes.shape()
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                polygon = shape.polygon.transformed(shapes.trans())
                if not (db.Region(polygon) & notch_region).is_empty():
                    count += 1
            shapes.next()
        if count:
            found[(info.layer, info.datatype)] = count

    print(f"cell {args.top} bounding box {top.dbbox()}, notch {db.DBox(*args.notch)}, "
          f"{len(layout.layer_indexes())} layers, {len(drawn)} drawn in the kit")
    failed = 0
    for key, count in sorted(found.items()):
        if key in drawn:
            print(f"  layer {key[0]}/{key[1]}: {count} shapes in the notch")
            failed += count
        else:
            print(f"  note: layer {key[0]}/{key[1]}, which the kit does not draw, has {count} shapes in the notch")
    if failed:
        print(f"FAIL {failed} drawn shapes in the notch")
        return 1
    print("PASS no drawn shape in the notch")
    return 0


if __name__ == "__main__":
    sys.exit(main())
