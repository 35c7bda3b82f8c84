#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' own layouts."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cell-gds", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Take the layer map from the platform's technology
    # The LEF files are given with full paths, because the technology's own
    # paths count from the DEF's folder and vias go missing without them.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_layout_files = args.cell_gds
    config.macro_resolution_mode = 0
    options.lefdef_config = config

    # Read the layout
    print("reading %s" % args.def_file, flush=True)
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print("stream: no top cell %s" % args.top)
        return 1

    # Refuse cells without their own layout
    library_cells = set()
    for path in args.cell_gds:
        library = db.Layout()
        library.read(path)
        library_cells.update(cell.name for cell in library.each_cell())
    used = {layout.cell(index).name for index in top.each_child_cell()}
    masters = {name for name in used if not name.startswith("VIA") and "_via" not in name.lower()}
    missing = sorted(name for name in masters if name not in library_cells)
    via_cells = sorted(used - masters)
    print("stream: %d cell masters, %d via cells, %d instances"
          % (len(masters), len(via_cells), top.child_instances()), flush=True)
    if missing:
        print("stream: no layout for %s" % missing[:10])
        return 1
    if not via_cells:
        print("stream: the layout holds no vias")
        return 1

    # Write the stream without dates, so that the same layout gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print("stream: wrote %s" % args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
