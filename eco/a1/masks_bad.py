"""A copy of a GDS with one rectangle added to its top cell or one instance moved"""

import argparse
import sys

import klayout.db as db


def fail(message):
    sys.exit(f"masks_bad: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    change = parser.add_mutually_exclusive_group(required=True)
    change.add_argument("--box", nargs=5, metavar=("LAYER", "X1", "Y1", "X2", "Y2"),
                        help="layer as number/datatype, corners in um")
    change.add_argument("--move", nargs=3, metavar=("INSTANCE", "DX", "DY"),
                        help="instance name, shift in um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()

    if args.box:
        layer, datatype = (int(part) for part in args.box[0].split("/"))
        corners = [float(value) for value in args.box[1:]]
        box = db.DBox(*corners).to_itype(layout.dbu)
        top.shapes(layout.layer(layer, datatype)).insert(box)
        print(f"masks_bad: added {box} on {layer}/{datatype} in {top.name}")
    else:
        name = args.move[0]
        shift = db.DVector(float(args.move[1]), float(args.move[2])).to_itype(layout.dbu)
        found = [instance for instance in top.each_inst()
                 if instance.has_prop_id() and instance.property(1) == name]
        if len(found) != 1:
            fail(f"{len(found)} instances named {name} in {top.name}")
        found[0].transform(db.Trans(shift))
        print(f"masks_bad: moved {name} ({found[0].cell.name}) by {shift} to {found[0].trans}")

    layout.write(args.out)


main()
