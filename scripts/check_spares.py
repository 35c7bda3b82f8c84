#!/usr/bin/env python3
"""Spare cell check of one level."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import Report
from layout_files import Layout, LayoutError, read_lef

KINDS = [("XNOR2", "xnor2"), ("XOR2", "xor2"), ("NAND2", "nand2"), ("NOR2", "nor2"), ("INV", "inv"),
         ("BUF", "buf"), ("AOI22", "aoi22"), ("OAI22", "oai22"), ("SDFH", "flop"), ("TIELO", "tielo")]
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
ORIENTS = {"R0": "N", "R180": "S", "MY": "FN", "MX": "FS", "R90": "W", "R270": "E", "MXR90": "FW", "MYR90": "FE"}
PLAN_HEADER = ["cluster", "x_um", "y_um", "region", "clock", "cells"]
RECORD_HEADER = ["name", "master", "x_um", "y_um", "orient", "clock"]
TABLE_HEADER = ["name", "cell", "threshold", "clock", "x_um", "y_um", "orient"]
EPSILON = 5e-4


class PlanError(Exception):
    pass


def kind_of(master):
    for prefix, kind in KINDS:
        if master.startswith(prefix):
            return kind
    return None


def threshold_of(master):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    return THRESHOLDS[match.group(1)] if match else "?"


def read_plan(path, macros):
    """Return the clusters of a plan table in file order."""
    clusters = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != PLAN_HEADER:
            raise PlanError("%s: header %s, expected %s" % (path, header, PLAN_HEADER))
        for number, line in enumerate(handle, 2):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(PLAN_HEADER) or not re.fullmatch(r"c\d{2,3}", fields[0]):
                raise PlanError("%s:%d: unread line %r" % (path, number, line.rstrip()))
            name, x, y, region, clock, cells = fields
            try:
                centre = (float(x), float(y))
            except ValueError:
                raise PlanError("%s:%d: unread point %s %s" % (path, number, x, y))
            masters = cells.split(",")
            members = []
            counts = Counter()
            for master in masters:
                kind = kind_of(master)
                if kind is None or master not in macros:
                    raise PlanError("%s:%d: %s is no spare master of the kit" % (path, number, master))
                if kind == "tielo":
                    members.append(("spare_%s_tielo" % name, master, kind))
                else:
                    members.append(("spare_%s_%s_%d" % (name, kind, counts[kind]), master, kind))
                counts[kind] += 1
            if counts["tielo"] != 1:
                raise PlanError("%s:%d: cluster %s has %d tie cells" % (path, number, name, counts["tielo"]))
            clusters.append({"name": name, "centre": centre, "region": region, "clock": clock, "members": members})
    names = [cluster["name"] for cluster in clusters]
    repeated = sorted({name for name in names if names.count(name) > 1})
    if repeated:
        raise PlanError("%s: clusters listed twice %s" % (path, repeated))
    if not clusters:
        raise PlanError("%s lists no clusters" % path)
    return clusters


def read_reference(path):
    """Return {name: (master, x_um, y_um, orient, clock)} of the spares of a record, a hand-off table or a DEF."""
    with open(path) as handle:
        first = handle.readline()
        second = handle.readline()
    table = first.startswith("#") and second.rstrip("\n").split("\t")[:len(TABLE_HEADER)] == TABLE_HEADER
    if not table and (first.startswith(("VERSION", "#")) or path.endswith(".def")):
        layout = Layout(path, connections=False)
        return {name: (part.master, layout.um(part.x), layout.um(part.y), part.orient, None)
                for name, part in layout.components.items() if name.startswith("spare_") and part.x is not None}
    spares = {}
    with open(path) as handle:
        if table:
            handle.readline()
        header = handle.readline().rstrip("\n").split("\t")
        if not table and header != RECORD_HEADER:
            raise PlanError("%s: header %s, expected %s" % (path, header, RECORD_HEADER))
        for number, line in enumerate(handle, 3 if table else 2):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                if table:
                    name, master, _, clock, x, y, orient = fields[:len(TABLE_HEADER)]
                else:
                    name, master, x, y, orient, clock = fields
                spares[name] = (master, float(x), float(y), ORIENTS.get(orient, orient), clock or None)
            except ValueError:
                raise PlanError("%s:%d: unread line %r" % (path, number, line.rstrip()))
    if not spares:
        raise PlanError("%s lists no spares" % path)
    return spares


class Design:
    """A layout with its cells' pins."""

    def __init__(self, layout, macros):
        self.layout = layout
        self.macros = macros

    def direction(self, instance, pin):
        if instance == "PIN":
            return "OUTPUT" if self.layout.ports.get(pin, ("",))[0] == "INPUT" else "INPUT"
        part = self.layout.components.get(instance)
        return self.macros[part.master].pins.get(pin, ["?"])[0] if part else "?"

    def signal_pins(self, instance, direction):
        master = self.macros[self.layout.components[instance].master]
        return [pin for pin, (way, use) in master.pins.items() if way == direction and use not in ("POWER", "GROUND")]

    def trace(self, net, parity=None):
        """Follow a net back through buffers, inverters and clock gates to a port.

        With a parity list, each inverter passed appends to it."""
        seen = set()
        while True:
            if net is None:
                return None, "open"
            if net in seen:
                return None, "a loop at %s" % net
            seen.add(net)
            drivers = [(instance, pin) for instance, pin in self.layout.members.get(net, [])
                       if self.direction(instance, pin) == "OUTPUT"]
            if len(drivers) != 1:
                return None, "%d drivers on %s" % (len(drivers), net)
            instance, pin = drivers[0]
            if instance == "PIN":
                return pin, None
            master = self.layout.components[instance].master
            if master.startswith("ICG"):
                source = "CLK"
            elif re.match(r"(BUF|HB|INV|CKINV)", master):
                inputs = self.signal_pins(instance, "INPUT")
                source = inputs[0] if len(inputs) == 1 else None
                if parity is not None and "INV" in master.split("x")[0]:
                    parity.append(instance)
            else:
                source = None
            if source is None:
                return None, "%s driven by %s (%s)" % (net, instance, master)
            net = self.layout.net_of.get((instance, source))


def use_of(design, name, kind, tie, own):
    """Return the pins by which a change in metal uses a spare.

    A gate is used by an input off its cluster's tie net or an output that
    drives a net, a flop by its data input off the tie net or a load on its
    output besides its scan hop, and a tie cell by a load outside its
    cluster."""
    layout = design.layout
    if kind == "tielo":
        pins = design.signal_pins(name, "OUTPUT")
        return sorted(pin for pin in pins if any(member[0] not in own
                                                 for member in layout.members.get(layout.net_of.get((name, pin)), [])))
    if kind == "flop":
        pins = ["D"] if layout.net_of.get((name, "D")) != tie else []
        for pin in design.signal_pins(name, "OUTPUT"):
            if len(layout.members.get(layout.net_of.get((name, pin)), [])) > 2:
                pins.append(pin)
        return pins
    pins = [pin for pin in design.signal_pins(name, "INPUT") if layout.net_of.get((name, pin)) != tie]
    for pin in design.signal_pins(name, "OUTPUT"):
        net = layout.net_of.get((name, pin))
        if net is not None and len(layout.members.get(net, [])) > 1:
            pins.append(pin)
    return sorted(pins)


def measure_clusters(design, plan, args):
    """Return each planned cluster's faults, box, flops' clocks and, on a change, its used spares."""
    layout = design.layout
    components = layout.components
    results = {}
    for cluster in plan:
        tie = "spare_%s_tie" % cluster["name"]
        own = {name for name, _, _ in cluster["members"]}
        faults = []
        clocks = {}
        placed = []
        used = {}

        # Check each planned cell and its pins
        for name, master, kind in cluster["members"]:
            part = components.get(name)
            if part is None:
                faults.append("%s missing" % name)
                continue
            if part.master != master:
                faults.append("%s is %s, planned %s" % (name, part.master, master))
                continue
            if part.x is None:
                faults.append("%s unplaced" % name)
                continue
            placed.append((name, part))

            # Count a used spare's own connections as its use on a change, not as faults
            pins = use_of(design, name, kind, tie, own) if args.changed else []
            if pins:
                used[name] = pins
            if kind == "tielo":
                outputs = design.signal_pins(name, "OUTPUT")
                if [layout.net_of.get((name, pin)) for pin in outputs] != [tie]:
                    faults.append("%s does not drive %s" % (name, tie))
                continue
            if kind == "flop":
                if layout.net_of.get((name, "D")) != tie and not pins:
                    faults.append("%s D not on %s" % (name, tie))
                port, why = design.trace(layout.net_of.get((name, "CLK")))
                clocks[name] = port or "?"
                if port != cluster["clock"]:
                    faults.append("%s CLK from %s, planned %s" % (name, port or why, cluster["clock"]))
                if args.scan_enable:
                    inverters = []
                    port, why = design.trace(layout.net_of.get((name, "SE")), inverters)
                    if port != args.scan_enable:
                        faults.append("%s SE from %s, not %s" % (name, port or why, args.scan_enable))
                    elif len(inverters) % 2:
                        faults.append("%s SE from %s through an odd number of inverters %s"
                                      % (name, port, inverters))
                continue
            if pins:
                continue
            loose = [pin for pin in design.signal_pins(name, "INPUT") if layout.net_of.get((name, pin)) != tie]
            if loose:
                faults.append("%s %s not on %s" % (name, ",".join(sorted(loose)), tie))
            for pin in design.signal_pins(name, "OUTPUT"):
                net = layout.net_of.get((name, pin))
                if net is not None and len(layout.members.get(net, [])) > 1:
                    faults.append("%s %s drives %s" % (name, pin, net))

        # Keep the tie net to its own cluster
        strangers = [member for member in layout.members.get(tie, []) if member[0] not in own]
        if strangers and "spare_%s_tielo" % cluster["name"] not in used:
            faults.append("%s also reaches %s" % (tie, " ".join("%s/%s" % member for member in strangers[:3])))

        # Take the box of the placed cells
        box = None
        if placed:
            x0 = min(layout.um(part.x) for _, part in placed)
            y0 = min(layout.um(part.y) for _, part in placed)
            x1 = max(layout.um(part.x) + design.macros[part.master].width for _, part in placed)
            y1 = max(layout.um(part.y) + design.macros[part.master].height for _, part in placed)
            box = (x0, y0, x1, y1)
        results[cluster["name"]] = {"faults": faults, "clocks": clocks, "placed": placed, "box": box, "used": used}
    return results


def check_counts(report, design, plan, spares, clusters, args):
    print("checking the spares by kind, threshold and clock", flush=True)
    components = design.layout.components
    report.result("cluster count", len(plan) == args.clusters and len(clusters) == len(plan),
                  "%d clusters planned, %d set for the level, %d in the layout"
                  % (len(plan), args.clusters, len(clusters)))

    # Count by kind and threshold
    planned = defaultdict(Counter)
    found = defaultdict(Counter)
    for cluster in plan:
        for _, master, kind in cluster["members"]:
            planned[kind][threshold_of(master)] += 1
    for name in spares:
        master = components[name].master
        found[kind_of(master) or master][threshold_of(master)] += 1

    def text(counts):
        return "%d (%s)" % (sum(counts.values()), ", ".join("%s %d" % item for item in sorted(counts.items())))

    order = [kind for _, kind in KINDS]
    for kind in sorted(set(planned) | set(found), key=lambda kind: order.index(kind) if kind in order else len(order)):
        report.result("spares %s" % kind, planned[kind] == found[kind],
                      "%s in the layout, planned %s" % (text(found[kind]), text(planned[kind])))

    # Count flops by clock domain
    planned_clocks = Counter()
    for cluster in plan:
        planned_clocks[cluster["clock"]] += sum(1 for _, _, kind in cluster["members"] if kind == "flop")
    found_clocks = Counter(clock for result in clusters.values() for clock in result["clocks"].values())
    stray_flops = [name for name in spares if kind_of(components[name].master) == "flop"
                   and not any(name in result["clocks"] for result in clusters.values())]
    for name in stray_flops:
        port, why = design.trace(design.layout.net_of.get((name, "CLK")))
        found_clocks[port or "?"] += 1
    expected = dict(planned_clocks)
    expected.update(args.flops)
    report.result("spare flops by clock", found_clocks == Counter(planned_clocks) and expected == dict(planned_clocks),
                  "%s in the layout, planned %s, set %s"
                  % (dict(sorted(found_clocks.items())), dict(sorted(planned_clocks.items())), dict(sorted(expected.items()))))


def check_clusters(report, design, plan, spares, clusters):
    print("checking the clusters", flush=True)
    layout = design.layout
    broken = ["%s: %s" % (name, "; ".join(result["faults"][:3])) for name, result in clusters.items() if result["faults"]]
    report.result("clusters whole", not broken, "%d of %d clusters whole; broken %s"
                  % (len(clusters) - len(broken), len(clusters), broken[:4]))

    planned_names = {name for cluster in plan for name, _, _ in cluster["members"]}
    stray = sorted(set(spares) - planned_names)
    report.result("spares named as planned", not stray, "%d spare instances, %d not in the plan %s"
                  % (len(spares), len(stray), stray[:5]))

    # Each cluster in one row, abutting in its planned order and fixed
    faults = []
    offsets = []
    for cluster in plan:
        result = clusters[cluster["name"]]
        order = {name: index for index, (name, _, _) in enumerate(cluster["members"])}
        placed = sorted(result["placed"], key=lambda item: order[item[0]])
        if len(placed) != len(cluster["members"]):
            continue
        rows = {part.y for _, part in placed}
        apart = [name for (name, first), (_, second) in zip(placed, placed[1:])
                 if abs(layout.um(first.x) + design.macros[first.master].width - layout.um(second.x)) > EPSILON]
        loose = [name for name, part in placed if part.status != "FIXED"]
        if len(rows) != 1 or apart or loose:
            faults.append("%s: %d rows, apart after %s, not fixed %s" % (cluster["name"], len(rows), apart[:2], loose[:2]))
        box = result["box"]
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        offsets.append((abs(centre[0] - cluster["centre"][0]) + abs(centre[1] - cluster["centre"][1]), cluster["name"]))
    farthest = max(offsets) if offsets else (0.0, "none")
    report.result("cluster rows", not faults,
                  "each cluster in one row, abutting in planned order, fixed; %d faults %s; "
                  "farthest from its planned point %s by %.2f um" % (len(faults), faults[:3], farthest[1], farthest[0]))


def core_area(design):
    height = design.row_height
    return sum(row.count * design.layout.um(row.step) * height for row in design.layout.rows)


def check_area(report, design, spares, args):
    print("checking the spare area and utilization", flush=True)
    macros = design.macros
    core = core_area(design)
    # Sum cells, taps and spares, fill and blocks left out
    spare_area = cell_area = tap_area = 0.0
    for name, part in design.layout.components.items():
        macro = macros[part.master]
        area = macro.width * macro.height
        if "SPACER" in macro.kind or macro.kind.startswith("BLOCK") or macro.kind.startswith("PAD"):
            continue
        if "WELLTAP" in macro.kind:
            tap_area += area
        elif name in spares:
            spare_area += area
        else:
            cell_area += area
    value, percent = args.area_limit
    limit = value * core / 100 if percent else value
    report.result("spare area", spare_area <= limit + 1e-9,
                  "%.1f um2, %.2f%% of the %.1f um2 core, limit %s (%.1f um2)"
                  % (spare_area, 100 * spare_area / core, core, "%g%%" % value if percent else "%g um2" % value, limit))
    without = 100 * (cell_area + tap_area) / core
    within = 100 * (cell_area + tap_area + spare_area) / core
    detail = ("%.2f%% of the core with the spares, %.2f%% without (cells %.1f um2, taps %.1f um2, spares %.1f um2)"
              % (within, without, cell_area, tap_area, spare_area))
    if args.utilization_limit is None:
        print("NOTE utilization: %s" % detail, flush=True)
    else:
        report.result("utilization", within <= args.utilization_limit,
                      "%s, limit %.1f%%" % (detail, args.utilization_limit))


def subtract(spans, cuts):
    """Remove the index ranges cuts from the index ranges spans."""
    for low, high in cuts:
        kept = []
        for start, stop in spans:
            if high < start or low > stop:
                kept.append((start, stop))
                continue
            if start < low:
                kept.append((start, low - 1))
            if stop > high:
                kept.append((high + 1, stop))
        spans = kept
    return spans


def centres_of(plan, clusters, wanted=lambda cluster, result: True):
    """Return the box centres of the whole clusters that wanted accepts, sorted by x."""
    centres = []
    for cluster in plan:
        result = clusters[cluster["name"]]
        if not result["faults"] and result["box"] and wanted(cluster, result):
            box = result["box"]
            centres.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, cluster["name"]))
    return sorted(centres)


def measure_reach(design, centres, args):
    """Return each region's farthest row site from the nearest centre, its sites and the unbounded sites."""
    layout = design.layout
    blocks = []
    for part in layout.components.values():
        macro = design.macros[part.master]
        if macro.kind.startswith("BLOCK") and part.x is not None:
            swap = part.orient in ("W", "E", "FW", "FE")
            width, height = (macro.height, macro.width) if swap else (macro.width, macro.height)
            blocks.append((layout.um(part.x), layout.um(part.y), layout.um(part.x) + width, layout.um(part.y) + height))

    regions = args.region
    names = [name for name, _, _ in regions] + ([args.other_region[0]] if args.other_region else [])
    worst = {name: (-1.0, None, None) for name in names}
    sites = Counter()
    unbounded = 0

    for row in layout.rows:
        step = layout.um(row.step)
        origin = layout.um(row.x)
        y = layout.um(row.y) + design.row_height / 2

        def span_of(x0, x1):
            return (max(0, math.ceil((x0 - origin) / step - 0.5 - 1e-9)),
                    min(row.count - 1, math.floor((x1 - origin) / step - 0.5 + 1e-9)))

        # Split the row's free sites among the regions
        free = subtract([(0, row.count - 1)], [span_of(b[0], b[2]) for b in blocks if b[1] < y < b[3]])
        taken = []
        spans_of = []
        for name, box, _ in regions:
            if box[1] <= y <= box[3]:
                low, high = span_of(box[0], box[2])
                spans = [(max(a, low), min(b, high)) for a, b in subtract(free, taken) if min(b, high) >= max(a, low)]
                spans_of.append((name, spans))
                taken.append((low, high))
        rest = subtract(free, taken)
        if args.other_region:
            spans_of.append((args.other_region[0], rest))
        else:
            unbounded += sum(b - a + 1 for a, b in rest)
        if not centres:
            for name, spans in spans_of:
                sites[name] += sum(b - a + 1 for a, b in spans)
            continue

        # Distance along the row
        # From the clusters left of x it is x + prefix[k], from those right
        # of it suffix[k] - x, so between two clusters it peaks once.
        heights = [abs(y - cy) for _, cy, _ in centres]
        prefix = []
        for (cx, _, _), height in zip(centres, heights):
            prefix.append(min(prefix[-1] if prefix else math.inf, height - cx))
        suffix = [0.0] * len(centres)
        best = math.inf
        for index in range(len(centres) - 1, -1, -1):
            best = min(best, centres[index][0] + heights[index])
            suffix[index] = best
        peaks = []
        for gap in range(1, len(centres)):
            peak = min(max((suffix[gap] - prefix[gap - 1]) / 2, centres[gap - 1][0]), centres[gap][0])
            position = (peak - origin) / step - 0.5
            peaks.extend((math.floor(position), math.ceil(position)))

        # The farthest site of a span is at an end or at a peak between clusters
        for name, spans in spans_of:
            for low, high in spans:
                sites[name] += high - low + 1
                for index in {low, high} | {index for index in peaks if low <= index <= high}:
                    x = origin + (index + 0.5) * step
                    distance, nearest = min((abs(x - cx) + height, cluster)
                                            for (cx, _, cluster), height in zip(centres, heights))
                    if distance > worst[name][0]:
                        worst[name] = (distance, (x, y), nearest)
    return worst, sites, unbounded


def region_bounds(args):
    bounds = {name: reach for name, _, reach in args.region}
    if args.other_region:
        bounds[args.other_region[0]] = args.other_region[1]
    return bounds


def check_reach(report, design, plan, clusters, args):
    print("checking the reach of the whole clusters", flush=True)
    centres = centres_of(plan, clusters)
    worst, sites, unbounded = measure_reach(design, centres, args)
    for name, bound in region_bounds(args).items():
        distance, point, nearest = worst[name]
        if not sites[name]:
            report.result("reach %s" % name, False, "no row sites in the region")
        elif not centres:
            report.result("reach %s" % name, False, "no whole cluster for %d sites" % sites[name])
        else:
            report.result("reach %s" % name, distance <= bound + 1e-9,
                          "%.2f um from the row site at (%.2f, %.2f) to %s, bound %.0f um, %d sites"
                          % (distance, point[0], point[1], nearest, bound, sites[name]))
    if unbounded:
        print("NOTE reach: %d row sites lie in no region and have no bound" % unbounded, flush=True)


def report_use(design, plan, clusters, args):
    """Count the spares that the change used and measure the reach that the free ones leave.

    The reach of the free spares is that of the whole clusters still free of
    any use, and for each kind that of the whole clusters that still hold a
    free spare of it, flops by clock, over the regions where the plan puts
    that kind. Each region keeps its own bound to compare with, but a change
    may leave more than it, so the figures are notes and fail nothing."""
    print("counting the spares that the change used", flush=True)
    components = design.layout.components
    used = {name: pins for result in clusters.values() for name, pins in result["used"].items()}
    members = [(name, kind) for cluster in plan for name, _, kind in cluster["members"] if name in components]
    counts = Counter(kind for name, kind in members if name in used)
    print("NOTE spares used: %d of %d (%s), free %d" % (
        len(used), len(members), ", ".join("%s %d" % item for item in sorted(counts.items())) or "none",
        len(members) - len(used)), flush=True)
    for name in sorted(used):
        print("NOTE spare used: %s by %s" % (name, ",".join(used[name])), flush=True)

    # Sort the free kinds, flops by clock
    def label(cluster, name, kind):
        return "flop %s" % cluster["clock"] if kind == "flop" else kind

    order = [kind for _, kind in KINDS if kind not in ("flop", "tielo")]
    labels = sorted({label(cluster, name, kind) for cluster in plan for name, _, kind in cluster["members"]
                     if kind != "tielo"}, key=lambda text: (order.index(text) if text in order else len(order), text))
    subsets = [("clusters without a used spare", None, lambda cluster, result: not result["used"])]
    for text in labels:
        regions = {cluster["region"] for cluster in plan for name, _, kind in cluster["members"]
                   if label(cluster, name, kind) == text}
        subsets.append(("free %s" % text, regions, lambda cluster, result, text=text: any(
            label(cluster, name, kind) == text and name not in result["used"] and name in components
            for name, _, kind in cluster["members"])))

    # Measure each set once, and note each region's figures together
    measured = []
    for what, regions, wanted in subsets:
        centres = centres_of(plan, clusters, wanted)
        measured.append((what, regions, centres, measure_reach(design, centres, args)))
    rows = []
    for name, bound in region_bounds(args).items():
        for what, regions, centres, (worst, sites, _) in measured:
            if not sites[name] or (regions is not None and name not in regions):
                continue
            if not centres:
                print("NOTE free reach %s, %s: no cluster left" % (name, what), flush=True)
                rows.append((name, what, "-", "-", "-", "-", "%g" % bound, 0))
                continue
            distance, point, nearest = worst[name]
            print("NOTE free reach %s, %s: %.2f um from the row site at (%.2f, %.2f) to %s, bound %.0f um, %d clusters"
                  % (name, what, distance, point[0], point[1], nearest, bound, len(centres)), flush=True)
            rows.append((name, what, "%.2f" % distance, "%.2f" % point[0], "%.2f" % point[1], nearest,
                         "%g" % bound, len(centres)))
    if args.free_reach:
        with open(args.free_reach, "w") as handle:
            handle.write("region\tspares\treach_um\tx_um\ty_um\tnearest\tbound_um\tclusters\n")
            for row in rows:
                handle.write("\t".join(str(item) for item in row) + "\n")


def check_reference(report, design, spares, clusters, reference):
    print("checking the spares against the reference", flush=True)
    layout = design.layout
    clocks = {name: clock for result in clusters.values() for name, clock in result["clocks"].items()}

    def place(name):
        part = layout.components[name]
        return (part.master, layout.um(part.x), layout.um(part.y), part.orient)

    def differs(name):
        master, x, y, orient, clock = reference[name]
        now = place(name)
        faults = []
        if now[0] != master:
            faults.append("%s is %s, was %s" % (name, now[0], master))
        if abs(now[1] - x) > EPSILON or abs(now[2] - y) > EPSILON or now[3] != orient:
            faults.append("%s at (%.3f, %.3f) %s, was (%.3f, %.3f) %s" % (name, now[1], now[2], now[3], x, y, orient))
        if clock and kind_of(master) == "flop" and clocks.get(name, clock) != clock:
            faults.append("%s on %s, was %s" % (name, clocks[name], clock))
        return faults

    for label, wanted in (("flops", lambda kind: kind == "flop"), ("gates and ties", lambda kind: kind != "flop")):
        before = sorted(name for name, item in reference.items() if wanted(kind_of(item[0])))
        after = sorted(name for name in spares if wanted(kind_of(layout.components[name].master)))
        gone = [name for name in before if name not in spares]
        new = [name for name in after if name not in reference]
        changed = [fault for name in before if name in spares for fault in differs(name)]
        report.result("spare %s against the reference" % label, not gone and not new and not changed,
                      "%d in the reference, %d now; vanished %s, new %s, changed %s"
                      % (len(before), len(after), gone[:4], new[:4], changed[:4]))


def area_limit(text):
    try:
        return (float(text[:-1]), True) if text.endswith("%") else (float(text), False)
    except ValueError:
        raise argparse.ArgumentTypeError("%r is not an area in um2 or a percentage" % text)


def flop_count(text):
    clock, _, count = text.partition("=")
    if not clock or not count.isdigit():
        raise argparse.ArgumentTypeError("%r is not CLOCK=COUNT" % text)
    return clock, int(count)


def region(text):
    try:
        name, box, reach = text.split(":")
        x0, y0, x1, y1 = (float(value) for value in box.split(","))
        return name, (x0, y0, x1, y1), float(reach)
    except ValueError:
        raise argparse.ArgumentTypeError("%r is not NAME:X0,Y0,X1,Y1:REACH" % text)


def other_region(text):
    try:
        name, reach = text.split(":")
        return name, float(reach)
    except ValueError:
        raise argparse.ArgumentTypeError("%r is not NAME:REACH" % text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--plan", required=True, help="the level's spare plan table")
    parser.add_argument("--clusters", type=int, required=True, help="the number of clusters that the level plans")
    parser.add_argument("--flops", type=flop_count, action="append", default=[], metavar="CLOCK=COUNT",
                        help="spare flops that the level plans on a clock")
    parser.add_argument("--area-limit", type=area_limit, required=True,
                        help="bound on the spare area, in um2 or with %% of the core")
    parser.add_argument("--utilization-limit", type=float, help="bound on the utilization with the spares, in %%")
    parser.add_argument("--region", type=region, action="append", default=[], metavar="NAME:X0,Y0,X1,Y1:REACH",
                        help="a region's rectangle and its reach bound in um; a site counts in the first that holds it")
    parser.add_argument("--other-region", type=other_region, metavar="NAME:REACH",
                        help="the region of the row sites in no rectangle")
    parser.add_argument("--scan-enable", help="the port that every spare flop's SE must come from")
    parser.add_argument("--reference",
                        help="the spares stage's record, a hand-off spare table or a DEF whose spares must stand unchanged")
    parser.add_argument("--changed", action="store_true",
                        help="the layout is a change in metal: count the spares that it used, and fail none for its use")
    parser.add_argument("--free-reach", metavar="TSV", help="with --changed, a table of the reach of the free spares")
    args = parser.parse_args()
    if args.free_reach and not args.changed:
        parser.error("--free-reach needs --changed")

    # Read the layout, plan and reference
    report = Report()
    try:
        print("reading %s" % args.def_file, flush=True)
        macros, site_sizes = read_lef(args.lef)
        layout = Layout(args.def_file)
        unknown = sorted({part.master for part in layout.components.values() if part.master not in macros})
        if unknown:
            raise LayoutError("no LEF for %s" % unknown[:5])
        sites = {row.site for row in layout.rows}
        if not sites <= set(site_sizes):
            raise LayoutError("no LEF for the sites %s" % sorted(sites - set(site_sizes)))
        plan = read_plan(args.plan, macros)
        reference = read_reference(args.reference) if args.reference else None
    except (OSError, LayoutError, PlanError) as error:
        print("FAIL read: %s" % error)
        print("check_spares: the check could not run")
        return 1

    design = Design(layout, macros)
    design.row_height = max(site_sizes[site][1] for site in sites)
    print("checking the plan", flush=True)
    known = {name for name, _, _ in args.region} | ({args.other_region[0]} if args.other_region else set())
    unplanned = sorted({cluster["region"] for cluster in plan} - known)
    report.result("plan regions", not unplanned, "%d clusters in %s; regions without bounds %s"
                  % (len(plan), ", ".join("%s %d" % item for item in sorted(Counter(c["region"] for c in plan).items())),
                     unplanned))

    # Measure the clusters and judge them
    spares = {name for name, part in layout.components.items() if name.startswith("spare_")}
    clusters = measure_clusters(design, plan, args)
    present = {name: result for name, result in clusters.items() if result["placed"]}
    check_counts(report, design, plan, spares, present, args)
    check_clusters(report, design, plan, spares, clusters)
    check_area(report, design, spares, args)
    check_reach(report, design, plan, clusters, args)
    if reference is not None:
        check_reference(report, design, spares, clusters, reference)
    if args.changed:
        report_use(design, plan, clusters, args)

    if report.failures:
        print("check_spares: %d checks failed in %s" % (report.failures, args.def_file))
        return 1
    print("check_spares: all checks passed in %s" % args.def_file)
    return 0


if __name__ == "__main__":
    sys.exit(main())
