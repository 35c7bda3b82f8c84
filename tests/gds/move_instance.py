#!/usr/bin/env python3
"""Copy of a stream with one cell instance of its top moved."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", metavar="GDS")
    parser.add_argument("out", metavar="OUT")
    parser.add_argument("--cell", required=True, help="the instance's cell")
    parser.add_argument("--at", nargs=2, type=float, required=True, metavar=("X", "Y"), help="its origin in um")
    parser.add_argument("--by", nargs=2, type=float, required=True, metavar=("DX", "DY"), help="the move in um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    child = layout.cell(args.cell)
    if child is None:
        sys.exit("move_instance: %s holds no cell %s" % (args.gds, args.cell))

    # Find the one instance at the origin given
    at = db.DPoint(*args.at)
    found = [instance for instance in top.each_inst()
             if instance.cell_index == child.cell_index() and (instance.dcplx_trans.disp - at.to_v()).length() < 0.0005]
    if len(found) != 1:
        sys.exit("move_instance: %d instances of %s at (%.3f, %.3f) in %s" % (len(found), args.cell, *args.at, top.name))
    instance = found[0]
    instance.transform(db.DTrans(db.DVector(*args.by)))
    layout.write(args.out)
    print("move_instance: %s at (%.3f, %.3f) in %s moved by (%.3f, %.3f) um in %s"
          % (args.cell, *args.at, top.name, *args.by, args.out))


if __name__ == "__main__":
    main()
