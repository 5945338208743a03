#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gds_edit.py  Copy of a GDS file with one shape changed
# ---------------------------------------------------------------------------

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Copy of a GDS file with one shape changed")
    parser.add_argument("--input", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layer", required=True, help="GDS layer/datatype")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--move", type=float, metavar="DX",
                        help="move the top cell's first shape on the layer by DX um")
    action.add_argument("--add", type=float, nargs=2, metavar=("X", "Y"),
                        help="add a 0.5 um square at X, Y um in the top cell")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.input)
    top = layout.top_cell()
    number, datatype = (int(part) for part in arguments.layer.split("/"))
    index = layout.layer(number, datatype)

    if arguments.move is not None:
        shapes = [shape for shape in top.shapes(index).each() if not shape.is_text()]
        if not shapes:
            sys.exit("gds_edit: the top cell has no shape on %s" % arguments.layer)
        shape = shapes[0]
        before = shape.dbbox()
        shape.transform(db.DTrans(arguments.move, 0))
        print("gds_edit: moved %s on %s by %g um" % (before, arguments.layer, arguments.move))
    else:
        x, y = arguments.add
        box = db.DBox(x, y, x + 0.5, y + 0.5)
        top.shapes(index).insert(box)
        print("gds_edit: added %s on %s" % (box, arguments.layer))

    layout.write(arguments.out)


if __name__ == "__main__":
    main()
