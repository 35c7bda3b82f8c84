#!/usr/bin/env python3
"""Layers that differ between two streams of a level."""

import argparse
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db

SHAPE_EVENTS = ["polygon", "path", "box", "text", "edge"]
SHOWN = 5


def read_names(path):
    """Return {(layer, datatype): (name, purpose)} from a layer properties file."""
    names = {}
    with open(path) as handle:
        text = handle.read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        source = re.search(r"<source>\s*(\d+)/(\d+)@\d+\s*</source>", block)
        name = re.search(r"<name>\s*\d+\s*/\s*\d+\s+(\S+)\s*(.*?)\s*</name>", block)
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = (name.group(1), name.group(2) or "drawing")
    if not names:
        raise ValueError("%s names no layers" % path)
    return names


def read_stream(path, label):
    print("compare_gds_layers: reading %s (%s)" % (path, label), flush=True)
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    return layout, tops


class Differences:
    """Shapes and instances found in one stream only, by GDS layer."""

    def __init__(self, first, second, labels):
        self.layouts = (first, second)
        self.labels = labels
        self.cell = None
        self.layer = None
        self.shapes = Counter()
        self.instances = Counter()
        self.causes = defaultdict(list)
        self.whole_layers = set()
        self.layers_of = ({}, {})
        self.errors = []

    def guarded(self, handler, count):
        """Keep an error raised in a handler, which the comparison would only warn of.

        The comparison passes a handler as many arguments as it names, so
        each count has its own wrapper."""
        def run(*args):
            try:
                handler(*args)
            except Exception as error:
                self.errors.append("%s: %s" % (type(error).__name__, error))
        return {1: lambda a: run(a), 2: lambda a, b: run(a, b), 3: lambda a, b, c: run(a, b, c)}[count]

    def cell_layers(self, side, index):
        """Return the GDS layers that a cell and the cells below it draw."""
        cache = self.layers_of[side]
        if index not in cache:
            layout = self.layouts[side]
            cell = layout.cell(index)
            cache[index] = {(layout.get_info(layer).layer, layout.get_info(layer).datatype)
                            for layer in layout.layer_indexes() if not cell.bbox(layer).empty()}
        return cache[index]

    def begin_cell(self, first, second):
        self.cell = (first or second).name

    def begin_layer(self, info, first_index, second_index):
        self.layer = (info.layer, info.datatype)

    def shape(self, side):
        def record(shape, properties):
            self.shapes[self.layer] += 1
            if len(self.causes[self.layer]) < SHOWN:
                self.causes[self.layer].append("a shape of %s only in %s" % (self.cell, self.labels[side]))
        return record

    def instance(self, side):
        def record(array, properties):
            layout = self.layouts[side]
            child = layout.cell(array.cell_index).name
            place = array.cplx_trans if array.is_complex() else array.trans
            orient = place.to_s().split()[0]
            text = "%s at (%.3f, %.3f) %s in %s only in %s" % (
                child, place.disp.x * layout.dbu, place.disp.y * layout.dbu, orient, self.cell, self.labels[side])
            for layer in self.cell_layers(side, array.cell_index):
                self.instances[layer] += 1
                if len(self.causes[layer]) < SHOWN:
                    self.causes[layer].append(text)
        return record

    def missing_layer(self, side):
        def record(info):
            layer = (info.layer, info.datatype)
            self.whole_layers.add(layer)
            self.causes[layer].append("the layer is only in %s" % self.labels[side])
        return record


def compare(first, second, labels):
    found = Differences(first, second, labels)
    diff = db.LayoutDiff()
    diff.on_begin_cell += found.guarded(found.begin_cell, 2)
    diff.on_begin_layer += found.guarded(found.begin_layer, 3)
    for side, which in enumerate(("a", "b")):
        for kind in SHAPE_EVENTS:
            setattr(diff, "on_%s_in_%s_only" % (kind, which), found.guarded(found.shape(side), 2))
        setattr(diff, "on_instance_in_%s_only" % which, found.guarded(found.instance(side), 2))
        setattr(diff, "on_layer_in_%s_only" % which, found.guarded(found.missing_layer(side), 1))
    same = diff.compare(first, second, db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames)
    return same, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="the stream whose base layers are on masks")
    parser.add_argument("second", help="the changed stream")
    parser.add_argument("--labels", nargs=2, default=["first", "second"], metavar=("FIRST", "SECOND"))
    parser.add_argument("--lyp", required=True, help="layer properties file that names the GDS layers")
    parser.add_argument("--change-layers", nargs="+", required=True, metavar="NAME",
                        help="metal and via layers that a change may alter, by name")
    parser.add_argument("--out", required=True, help="table of the layers that differ")
    parser.add_argument("--target", help="the make target named in the table's title")
    args = parser.parse_args()

    # Read the layer names and both streams
    try:
        names = read_names(args.lyp)
        first, first_tops = read_stream(args.first, args.labels[0])
        second, second_tops = read_stream(args.second, args.labels[1])
    except (OSError, RuntimeError, ValueError) as error:
        print("FAIL read: %s" % error)
        print("compare_gds_layers: the comparison could not run")
        return 1
    unknown = sorted(set(args.change_layers) - {name for name, _ in names.values()})
    if unknown:
        print("FAIL read: %s names no layer %s" % (args.lyp, " ".join(unknown)))
        return 1

    failures = 0
    if len(first_tops) != 1 or first_tops != second_tops:
        print("FAIL top cells: %s in %s, %s in %s" % (first_tops, args.labels[0], second_tops, args.labels[1]))
        failures += 1
    if abs(first.dbu - second.dbu) > 1e-12:
        print("FAIL database unit: %g um in %s, %g um in %s" % (first.dbu, args.labels[0], second.dbu, args.labels[1]))
        failures += 1

    # Compare every cell of the hierarchy, its shapes layer by layer and its instances
    print("compare_gds_layers: comparing every cell, its shapes and its instances", flush=True)
    same, found = compare(first, second, args.labels)
    if found.errors:
        print("FAIL compare: %d differences could not be read, such as %s" % (len(found.errors), found.errors[0]))
        print("compare_gds_layers: the comparison could not run")
        return 1
    differing = sorted(set(found.shapes) | set(found.instances) | found.whole_layers)
    if not same and not differing and not failures:
        print("FAIL compare: the streams differ, but in no shape or instance that the comparison names")
        failures += 1

    # Sort the layers into change layers and base layers
    rows = []
    base = []
    for layer in differing:
        name, purpose = names.get(layer, ("%d/%d" % layer, "unnamed"))
        kind = "change" if name in args.change_layers else "base"
        rows.append((name, purpose, "%d/%d" % layer, kind, found.shapes[layer], found.instances[layer]))
        line = "%s %s (%d/%d): %d shapes and %d instances differ, such as %s" % (
            name, purpose, layer[0], layer[1], found.shapes[layer], found.instances[layer],
            "; ".join(found.causes[layer][:2]))
        if kind == "base":
            base.append(name)
            print("FAIL base layer %s" % line)
        else:
            print("layer %s" % line)
    if base:
        failures += 1

    with open(args.out, "w") as handle:
        handle.write("# Layers of %s that differ between %s and %s, generated by scripts/compare_gds_layers.py from %s and %s%s\n"
                     % (first_tops[0] if first_tops else "?", args.labels[0], args.labels[1], args.first, args.second,
                        " (make %s)" % args.target if args.target else ""))
        handle.write("layer\tpurpose\tgds\tclass\tshapes\tinstances\n")
        for row in rows:
            handle.write("\t".join(str(item) for item in row) + "\n")

    masks = sorted({row[0] for row in rows}, key=lambda name: (name[0], int(name[1:]) if name[1:].isdigit() else 0))
    if failures:
        print("compare_gds_layers: FAIL, %d base layers differ (%s), %d layers in all"
              % (len(set(base)), " ".join(sorted(set(base))), len(rows)))
        return 1
    print("compare_gds_layers: %d layers differ, all of them metal or via, masks %s"
          % (len(rows), " ".join(masks) if masks else "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
