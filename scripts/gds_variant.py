#!/usr/bin/env python3
"""Write a copy of a GDS with one placed cell moved or one shape added."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--move", metavar="CELL", help="move the lowest, leftmost instance of this cell")
    parser.add_argument("--dx", type=float, default=0.054, help="move in x, um (one site by default)")
    parser.add_argument("--add", nargs=5, metavar=("LAYER", "X1", "Y1", "X2", "Y2"),
                        help="add a box on LAYER (layer/datatype), corners in um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cell()

    if args.move:
        instances = [inst for inst in top.each_inst() if inst.cell.name == args.move]
        if not instances:
            print(f"gds_variant: no instance of {args.move}", file=sys.stderr)
            return 2
        inst = min(instances, key=lambda inst: (inst.trans.disp.y, inst.trans.disp.x))
        before = inst.dcplx_trans
        inst.transform(db.DTrans(args.dx, 0.0))
        print(f"moved {args.move} from {before} to {inst.dcplx_trans}")

    if args.add:
        layer, datatype = (int(part) for part in args.add[0].split("/"))
        box = db.DBox(*(float(value) for value in args.add[1:]))
        top.shapes(layout.layer(layer, datatype)).insert(box)
        print(f"added {box} on {layer}/{datatype}")

    layout.write(args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
