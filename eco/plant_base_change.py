"""Plant a base-layer change in a copy of a GDS."""

import argparse
import os
import sys

import klayout.db as db


def say(message):
    print(f"plant_base_change: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", default="build/layout/final.gds")
    parser.add_argument("--out", default="build/metal/bad_base.gds")
    parser.add_argument("--layer", default="1/0", help="layer/datatype of the added rectangle (Activ)")
    parser.add_argument("--box", nargs=4, type=float, default=[2.0, 2.0, 3.0, 2.5], metavar=("X1", "Y1", "X2", "Y2"),
                        help="rectangle in microns from the top cell's lower-left corner")
    args = parser.parse_args()

    # Read the released layout
    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"plant_base_change: {args.gds} has {len(tops)} top cells, one expected")
    top = tops[0]
    layer, datatype = (int(value) for value in args.layer.split("/"))
    index = layout.find_layer(layer, datatype)
    if index is None:
        sys.exit(f"plant_base_change: {args.gds} has no layer {args.layer}")

    # Place the rectangle where the layer is empty
    # A rectangle over existing shapes of the layer would leave its XOR empty, and the fault unseen.
    corner = top.dbbox().p1
    box = db.DBox(corner.x + args.box[0], corner.y + args.box[1], corner.x + args.box[2], corner.y + args.box[3])
    spot = box.to_itype(layout.dbu)
    if not top.begin_shapes_rec_touching(index, spot).at_end():
        sys.exit(f"plant_base_change: layer {args.layer} already has shapes at {box}")
    top.shapes(index).insert(spot)
    say(f"added {box} ({box.area():.3f} um2) on layer {args.layer} in {top.name}")

    # Write the copy
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    layout.write(args.out)
    say(f"wrote {args.out}")


if __name__ == "__main__":
    main()
