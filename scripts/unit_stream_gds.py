#!/usr/bin/env python3
"""Stream the routed top to GDS with its blocks' own layouts."""

import argparse
import sys

import klayout.db as db


def signature(cell):
    """Shape count and box of a cell's own shapes, for comparing layouts."""
    layout = cell.layout()
    counts = []
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            counts.append((info.layer, info.datatype, count))
    return (tuple(sorted(counts)), cell.child_instances(), str(cell.dbbox()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cell-gds", action="append", required=True)
    parser.add_argument("--block-gds", action="append", default=[], metavar="NAME=PATH")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Take the layer map from the platform's technology
    # Paths are given in full, because the technology counts them from the
    # DEF's folder, and a missing LEF or layout only warns there.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_layout_files = args.cell_gds
    config.macro_resolution_mode = 0
    options.lefdef_config = config

    # Read the routed top
    print("stream: reading %s" % args.def_file, flush=True)
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print("stream: no top cell %s" % args.top)
        return 1

    # Put in each block's own layout
    # The block's cell from the DEF holds only its abstract, so it is
    # emptied and then overwritten by the block's stream. Cells that both
    # streams hold, the kit's cells and vias, must be alike, since the
    # block's copy replaces the top's.
    for entry in args.block_gds:
        name, _, path = entry.partition("=")
        cell = layout.cell(name)
        if cell is None or not path:
            print("stream: no block %s in the top, or no stream for it" % entry)
            return 1
        block = db.Layout()
        block.read(path)
        if block.cell(name) is None:
            print("stream: %s holds no cell %s" % (path, name))
            return 1
        differing = []
        for block_cell in block.each_cell():
            own = layout.cell(block_cell.name)
            if own is None or own.name == name:
                continue
            if signature(own) != signature(block_cell):
                differing.append(block_cell.name)
        if differing:
            print("stream: %s draws %d cells otherwise than the top, such as %s"
                  % (path, len(differing), differing[:5]))
            return 1
        cell.clear()
        block_options = db.LoadLayoutOptions()
        block_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
        layout.read(path, block_options)
        cell = layout.cell(name)
        copies = sum(1 for inst in top.each_inst() if inst.cell.name == name)
        print("stream: %s from %s, %d instances inside, placed %d times"
              % (name, path, cell.child_instances(), copies), flush=True)
        if cell.child_instances() == 0 or copies == 0:
            print("stream: block %s has no layout or no place in %s" % (name, args.top))
            return 1

    # Refuse cells without their own layout
    library_cells = set()
    for path in args.cell_gds + [entry.partition("=")[2] for entry in args.block_gds]:
        library = db.Layout()
        library.read(path)
        library_cells.update(cell.name for cell in library.each_cell())
    used = {layout.cell(index).name for index in top.each_child_cell()}
    masters = {name for name in used if not name.startswith("VIA") and "_via" not in name.lower()}
    missing = sorted(name for name in masters if name not in library_cells)
    via_cells = sorted(used - masters)
    renamed = sorted(cell.name for cell in layout.each_cell() if "$" in cell.name)
    print("stream: %d cell masters, %d via cells, %d instances in %s"
          % (len(masters), len(via_cells), top.child_instances(), args.top), flush=True)
    if missing:
        print("stream: no layout for %s" % missing[:10])
        return 1
    if not via_cells:
        print("stream: the layout holds no vias")
        return 1
    if renamed:
        print("stream: cells were copied under new names, such as %s" % renamed[:5])
        return 1
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        print("stream: top cells %s, only %s expected" % (tops, args.top))
        return 1

    # Write the stream
    layout.write(args.out)
    print("stream: wrote %s" % args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
