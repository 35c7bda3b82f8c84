#!/usr/bin/env python3
"""Floorplan and scan check of a placed tile."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict


def parse_lef(paths):
    """Return {macro: (width, height, class)} and the routing layer order."""
    macros = {}
    layers = []
    for path in paths:
        macro = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and macro is None and len(words) > 1:
                    layer = words[1]
                elif words[0] == "TYPE" and layer and words[1] == "ROUTING":
                    if layer not in layers:
                        layers.append(layer)
                elif words[0] == "END" and layer and len(words) > 1 and words[1] == layer:
                    layer = None
                elif words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = [0.0, 0.0, ""]
                elif macro and words[0] == "CLASS":
                    macros[macro][2] = " ".join(w for w in words[1:] if w != ";")
                elif macro and words[0] == "SIZE":
                    macros[macro][0] = float(words[1])
                    macros[macro][1] = float(words[3])
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return macros, layers


def def_statements(text, section):
    """Yield the statements between '- ' and ';' of a DEF section."""
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement[1:].strip()


def unescape(name):
    return name.replace("\\", "")


def parse_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    design["die"] = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((int(x) / units, int(y) / units, int(count_x) * int(step_x) / units))
    design["rows"] = rows
    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        name, master = unescape(words[0]), words[1]
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        location = (int(place.group(2)) / units, int(place.group(3)) / units) if place else None
        components[name] = (master, location)
    design["components"] = components
    pins = {}
    for statement in def_statements(text, "PINS"):
        name = unescape(statement.split()[0])
        use = re.search(r"\+\s*USE\s+(\S+)", statement)
        layer = re.search(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "box": tuple(int(v) / units for v in layer.groups()[1:]) if layer else None,
            "at": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
            "orient": place.group(3) if place else None,
        }
    design["pins"] = pins
    nets = {}
    for statement in def_statements(text, "NETS"):
        name = unescape(statement.split()[0])
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement):
            nets[(unescape(instance), pin)] = name
    design["nets"] = nets
    special_layers = set()
    for statement in def_statements(text, "SPECIALNETS"):
        special_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement))
    design["special_layers"] = special_layers
    return design


class Report:
    def __init__(self):
        self.failures = 0
        self.failed = []

    def result(self, name, passed, detail):
        print("%s %s: %s" % ("PASS" if passed else "FAIL", name, detail), flush=True)
        if not passed:
            self.failures += 1
            self.failed.append(name)


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            if line.strip():
                key, value = line.split("\t")
                figures[key] = float(value)
    return figures


def read_chains(path):
    chains = defaultdict(list)
    with open(path) as handle:
        header = handle.readline().split("\t")
        if [word.strip() for word in header] != ["chain", "position", "instance"]:
            raise ValueError("%s: unexpected header %r" % (path, header))
        for line in handle:
            chain, position, instance = line.rstrip("\n").split("\t")
            chains[int(chain)].append((int(position), instance))
    return {chain: [name for _, name in sorted(members)] for chain, members in chains.items()}


def is_flop(master):
    return re.match(r"(SDF|DFF|ASYNC_DFF|DHL|DLL)", master) is not None


def check_outline(report, design, macros, args, figures):
    print("checking the outline and utilization", flush=True)
    die = design["die"]
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    report.result("die rectangle", len(die) in (2, 4) and len(xs) == 2 and len(ys) == 2,
                  "die corners %s" % die)
    rows = design["rows"]
    row_ys = sorted({r[1] for r in rows})
    row_height = min(b - a for a, b in zip(row_ys, row_ys[1:]))
    design["row_height"] = row_height
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + row_height)
    widths = {round(r[2], 3) for r in rows}
    starts = {round(r[0], 3) for r in rows}
    report.result("core rectangle", len(widths) == 1 and len(starts) == 1,
                  "%d rows, widths %s" % (len(rows), sorted(widths)))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    cell_area = 0.0
    tap_area = 0.0
    fill_area = 0.0
    spare_area = 0.0
    for name, (master, _) in design["components"].items():
        width, height, kind = macros[master]
        if "WELLTAP" in kind or master == args.tap_cell:
            tap_area += width * height
        elif "SPACER" in kind:
            fill_area += width * height
        elif fnmatch.fnmatchcase(unescape(name), args.spare_pattern):
            spare_area += width * height
        else:
            cell_area += width * height
    placed = 100.0 * (cell_area + spare_area + tap_area) / core_area
    report.result("placed utilization", placed <= args.utilization + args.tolerance,
                  "%.1f%% of the core (cells %.1f um2, spares %.1f um2, taps %.1f um2, core %.1f um2), "
                  "target %.1f%% after the tree and repair"
                  % (placed, cell_area, spare_area, tap_area, core_area, args.utilization))
    spare_share = 100.0 * spare_area / core_area
    report.result("spares within their bound", spare_share <= args.spare_limit,
                  "spares take %.1f um2, %.2f%% of the core, bound %.2f%%"
                  % (spare_area, spare_share, args.spare_limit))
    if args.filled:
        filled = 100.0 * (cell_area + spare_area + tap_area + fill_area) / core_area
        report.result("rows filled", abs(filled - 100.0) < 0.01,
                      "cells, taps and %.1f um2 of fill cover %.2f%% of the core" % (fill_area, filled))
    scan_area = figures["cell_area_after_scan_um2"]
    sized = 100.0 * scan_area * args.allowance / core_area
    report.result("sized utilization", abs(sized - args.utilization) <= args.tolerance,
                  "scan netlist %.1f um2 times %.2f is %.1f%% of the core, target %.1f%%"
                  % (scan_area, args.allowance, sized, args.utilization))
    growth = cell_area / scan_area
    report.result("growth within allowance", growth <= args.allowance,
                  "cells other than spares grew %.1f%% from the scan netlist, allowance %.0f%%"
                  % (100 * (growth - 1), 100 * (args.allowance - 1)))
    return core


def check_pins(report, design, args):
    print("checking the pins", flush=True)
    die = design["die"]
    x_low = min(x for x, _ in die)
    x_high = max(x for x, _ in die)
    y_low = min(y for _, y in die)
    y_high = max(y for _, y in die)
    groups = args.pin_order.split()
    layers = args.pin_layers.split()
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    off_edge = []
    wrong_layer = []
    ungrouped = []
    placed = []
    for name, pin in signal_pins.items():
        if pin["at"] is None:
            off_edge.append(name)
            continue
        x, y = pin["at"]
        box = pin["box"]
        edge_y = {"bottom": y_low, "top": y_high}.get(args.pin_edge)
        if edge_y is None or abs((y + box[1]) - edge_y) > 1e-3 and abs((y + box[3]) - edge_y) > 1e-3:
            off_edge.append(name)
        if not x_low <= x <= x_high:
            off_edge.append(name)
        if pin["layer"] not in layers:
            wrong_layer.append("%s on %s" % (name, pin["layer"]))
        matches = [index for index, pattern in enumerate(groups) if fnmatch.fnmatchcase(name, pattern)]
        if len(matches) != 1:
            ungrouped.append(name)
        else:
            placed.append((x, matches[0], name))
    report.result("pins on the %s edge" % args.pin_edge, not off_edge,
                  "%d of %d pins off the edge %s" % (len(off_edge), len(signal_pins), sorted(off_edge)[:5]))
    report.result("pin layers", not wrong_layer,
                  "%d pins off %s %s" % (len(wrong_layer), "/".join(layers), wrong_layer[:5]))
    report.result("pin groups", not ungrouped,
                  "%d pins in no single group %s" % (len(ungrouped), ungrouped[:5]))
    placed.sort()
    out_of_order = [(a[2], b[2]) for a, b in zip(placed, placed[1:]) if b[1] < a[1]]
    report.result("pin order", not out_of_order,
                  "groups left to right %s; %d pins out of order %s"
                  % (" ".join(groups), len(out_of_order), out_of_order[:3]))


def check_layers(report, design, layer_order, args):
    print("checking the layers", flush=True)
    low, high = args.signal_layers.split("-")
    known = all(layer in layer_order for layer in (low, high, args.top_layer))
    report.result("signal layers", known and high == args.top_layer and
                  layer_order.index(low) <= layer_order.index(high),
                  "signal routing %s, top layer %s" % (args.signal_layers, args.top_layer))
    above = sorted(layer for layer in design["special_layers"]
                   if layer in layer_order and layer_order.index(layer) > layer_order.index(args.top_layer))
    report.result("supply layers", not above, "grid layers %s, above %s: %s"
                  % (sorted(design["special_layers"]), args.top_layer, above))


def check_taps(report, design, macros, args):
    print("checking the taps", flush=True)
    taps = defaultdict(list)
    cells = []
    for name, (master, location) in design["components"].items():
        if location is None:
            continue
        width, height, kind = macros[master]
        centre = (location[0] + width / 2, location[1] + height / 2)
        if "WELLTAP" in kind or master == args.tap_cell:
            taps[round(location[1], 3)].append(centre[0])
        elif "SPACER" not in kind:
            cells.append((name, round(location[1], 3), centre[0]))
    far = []
    for name, row_y, x in cells:
        step = design["row_height"]
        reach = [abs(x - tap_x) for y in (row_y - step, row_y, row_y + step)
                 for tap_x in taps.get(round(y, 3), [])]
        if not reach or min(reach) > args.tap_reach:
            far.append(name)
    report.result("taps", bool(taps) and not far,
                  "%d taps; %d of %d cells beyond %.0f um of a tap %s"
                  % (sum(len(v) for v in taps.values()), len(far), len(cells), args.tap_reach, far[:3]))


# Follow a net through buffers and inverter pairs
# Either may stand between two flops of a chain. Returns a function that
# gives the nets a net reaches without inversion.
def repeater_reach(components, nets):
    repeaters = defaultdict(set)
    for name, (master, *_) in components.items():
        kind = re.match(r"(BUF|HB|INV|CKINV)", master)
        source = nets.get((name, "A"))
        target = nets.get((name, "Y"))
        if kind and source and target:
            repeaters[source].add((target, kind.group(1) in ("INV", "CKINV")))

    def reached(net):
        found = {(net, False)}
        pending = [(net, False)]
        while pending:
            source, inverted = pending.pop()
            for target, inverts in repeaters.get(source, ()):
                state = (target, inverted != inverts)
                if state not in found:
                    found.add(state)
                    pending.append(state)
        return {target for target, inverted in found if not inverted}

    return reached


def check_scan(report, design, chains, args):
    print("checking the scan chains", flush=True)
    components = design["components"]
    nets = design["nets"]
    flops = {name for name, (master, _) in components.items() if is_flop(master)}
    plain = sorted(name for name in flops if not components[name][0].startswith("SDF"))
    report.result("scan flops", not plain, "%d flops, %d without scan %s" % (len(flops), len(plain), plain[:5]))
    report.result("chain count", len(chains) == args.chains, "%d chains, %d planned" % (len(chains), args.chains))
    lengths = [len(chains[c]) for c in sorted(chains)]
    report.result("chain length", lengths and max(lengths) <= args.max_length,
                  "lengths %s, limit %d" % (lengths, args.max_length))
    listed = [name for chain in chains.values() for name in chain]
    missing = sorted(flops - set(listed))
    twice = sorted({name for name in listed if listed.count(name) > 1}) if len(listed) != len(set(listed)) else []
    report.result("every flop stitched", not missing and not twice,
                  "%d flops in no chain %s, %d in two %s" % (len(missing), missing[:5], len(twice), twice[:5]))

    avoid = re.compile(args.end_avoid)
    first_stages = sorted(name for name in flops if avoid.search(name))
    report.result("synchronizer first stages found", bool(first_stages),
                  "%d flops match %s %s" % (len(first_stages), args.end_avoid, first_stages[:4]))
    bad_ends = [chains[c][-1] for c in sorted(chains) if chains[c] and avoid.search(chains[c][-1])]
    report.result("chain ends", not bad_ends, "chains ending on a synchronizer first stage %s" % bad_ends)

    reached = repeater_reach(components, nets)
    broken = []
    for chain in sorted(chains):
        members = chains[chain]
        source = "%s[%d]" % (args.scan_in, chain)
        expected = nets.get(("PIN", source))
        for name in members:
            if name not in components:
                broken.append("%s not in the layout" % name)
                break
            if expected is None or nets.get((name, "SI")) not in reached(expected):
                broken.append("chain %d at %s" % (chain, name))
                break
            expected = nets.get((name, "QN"))
        else:
            out_net = nets.get(("PIN", "%s[%d]" % (args.scan_out, chain)))
            if expected is None or out_net not in reached(expected):
                broken.append("chain %d does not reach %s[%d]" % (chain, args.scan_out, chain))
    report.result("chain wiring", not broken, "%d chains wired from %s to %s; faults %s"
                  % (len(chains) - len(broken), args.scan_in, args.scan_out, broken[:4]))


def check_thresholds(report, design, macros, args):
    print("checking the threshold mix", flush=True)
    masters = [master for master, _ in design["components"].values()
               if "ASAP7" in master and not re.search("WELLTAP|SPACER", macros[master][2])]
    slvt = sum(1 for master in masters if master.endswith("_SL"))
    share = 100.0 * slvt / max(1, len(masters))
    report.result("SLVT share", share <= args.slvt_limit, "%d of %d cells, %.1f%%, limit %.0f%%"
                  % (slvt, len(masters), share, args.slvt_limit))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--chain-file", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--allowance", type=float, required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--pin-layers", required=True)
    parser.add_argument("--pin-edge", required=True)
    parser.add_argument("--signal-layers", required=True)
    parser.add_argument("--top-layer", required=True)
    parser.add_argument("--tap-cell", required=True)
    parser.add_argument("--tap-reach", type=float, required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--max-length", type=int, required=True)
    parser.add_argument("--end-avoid", required=True)
    parser.add_argument("--scan-in", required=True)
    parser.add_argument("--scan-out", required=True)
    parser.add_argument("--slvt-limit", type=float, required=True)
    parser.add_argument("--spare-pattern", required=True, help="instance names of spare cells")
    parser.add_argument("--spare-limit", type=float, required=True, help="spare area, percent of the core")
    parser.add_argument("--filled", action="store_true", help="the layout is routed and its rows filled")
    args = parser.parse_args()

    print("reading %s" % args.def_file, flush=True)
    macros, layer_order = parse_lef(args.lef)
    design = parse_def(args.def_file)
    unknown = sorted({master for master, _ in design["components"].values() if master not in macros})
    if unknown:
        print("FAIL masters: no LEF for %s" % unknown[:5])
        return 1
    figures = read_figures(args.figures)
    chains = read_chains(args.chain_file)

    report = Report()
    check_outline(report, design, macros, args, figures)
    check_pins(report, design, args)
    check_layers(report, design, layer_order, args)
    check_taps(report, design, macros, args)
    check_scan(report, design, chains, args)
    check_thresholds(report, design, macros, args)
    if report.failures:
        print("check_floorplan: %d checks failed" % report.failures)
        return 1
    print("check_floorplan: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
