#!/usr/bin/env python3
"""Spare clusters written into a copy of a placed DEF."""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

from check_spares import read_plan  # noqa: E402
from layout_files import Layout, read_lef  # noqa: E402

ORIENT_NAMES = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}


def find_span(layout, taken, row_height, centre, width_sites):
    """Return the row and first site of the free span nearest to a point."""
    best = None
    x_um, y_um = centre
    rows = sorted(layout.rows, key=lambda row: abs(layout.um(row.y) + row_height / 2 - y_um))[:12]
    for row in rows:
        step = layout.um(row.step)
        blocked = taken.get(row.name, [])
        first = round((x_um - layout.um(row.x)) / step - width_sites / 2)
        for shift in range(row.count):
            for start in {first - shift, first + shift}:
                if start < 0 or start + width_sites > row.count:
                    continue
                if any(start < high and low < start + width_sites for low, high in blocked):
                    continue
                span_x = layout.um(row.x) + (start + width_sites / 2) * step
                distance = abs(span_x - x_um) + abs(layout.um(row.y) + row_height / 2 - y_um)
                if best is None or distance < best[0]:
                    best = (distance, row, start)
                break
            else:
                continue
            break
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--scan-enable", required=True)
    parser.add_argument("--out", required=True, help="the DEF to write")
    parser.add_argument("--record", required=True, help="the spares record to write")
    args = parser.parse_args()

    macros, site_sizes = read_lef(args.lef)
    layout = Layout(args.def_file)
    plan = read_plan(args.plan, macros)
    row_height = max(site_sizes[row.site][1] for row in layout.rows)
    print("fake_spares: %d clusters into %s" % (len(plan), args.def_file), flush=True)

    # Sites that fixed cells hold, by row
    rows_at = {row.y: row for row in layout.rows}
    taken = {}
    for part in layout.components.values():
        row = rows_at.get(part.y)
        if row is None or part.status != "FIXED" or part.x is None:
            continue
        start = (part.x - row.x) // row.step
        sites = math.ceil(round(macros[part.master].width * layout.units) / row.step)
        taken.setdefault(row.name, []).append((start, start + sites))

    # Place each cluster on the nearest free span
    components = []
    records = []
    tie_nets = []
    clock_pins = {}
    enable_pins = []
    for cluster in plan:
        widths = [math.ceil(round(macros[master].width * layout.units) / layout.rows[0].step)
                  for _, master, _ in cluster["members"]]
        found = find_span(layout, taken, row_height, cluster["centre"], sum(widths))
        if found is None:
            sys.exit("fake_spares: no free span for %s" % cluster["name"])
        _, row, start = found
        taken.setdefault(row.name, []).append((start, start + sum(widths)))
        tie = "spare_%s_tie" % cluster["name"]
        members = []
        site = start
        for (name, master, kind), width in zip(cluster["members"], widths):
            x = row.x + site * row.step
            site += width
            components.append("    - %s %s + FIXED ( %d %d ) %s ;" % (name, master, x, row.y, row.orient))
            records.append("%s\t%s\t%.3f\t%.3f\t%s\t%s" % (name, master, layout.um(x), layout.um(row.y),
                                                           ORIENT_NAMES.get(row.orient, row.orient),
                                                           cluster["clock"] if kind == "flop" else "-"))
            pins = macros[master].pins
            if kind == "tielo":
                members.append("( %s L )" % name)
            elif kind == "flop":
                members.append("( %s D )" % name)
                clock_pins.setdefault(cluster["clock"], []).append("( %s CLK )" % name)
                enable_pins.append("( %s SE )" % name)
            else:
                members.extend("( %s %s )" % (name, pin) for pin, (way, use) in sorted(pins.items())
                               if way == "INPUT" and use not in ("POWER", "GROUND"))
        tie_nets.append("    - %s %s + USE SIGNAL ;" % (tie, " ".join(members)))

    # Nets driven by the ports
    port_net = {}
    for net, members in layout.members.items():
        for instance, pin in members:
            if instance == "PIN":
                port_net[pin] = net
    joins = {port_net[clock]: pins for clock, pins in clock_pins.items()}
    joins.setdefault(port_net[args.scan_enable], []).extend(enable_pins)

    with open(args.def_file) as handle:
        text = handle.read()
    count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
    text = re.sub(r"^COMPONENTS \d+ ;", "COMPONENTS %d ;" % (count + len(components)), text, count=1, flags=re.M)
    text = text.replace("\nEND COMPONENTS", "\n" + "\n".join(components) + "\nEND COMPONENTS", 1)
    count = int(re.search(r"^NETS (\d+) ;", text, re.M).group(1))
    text = re.sub(r"^NETS \d+ ;", "NETS %d ;" % (count + len(tie_nets)), text, count=1, flags=re.M)
    nets_at = text.index("\nNETS ")
    for net, pins in joins.items():
        head = re.compile(r"^(\s*- %s)(\s)" % re.escape(net), re.M)
        match = head.search(text, nets_at)
        text = text[:match.end(1)] + " " + " ".join(pins) + text[match.end(1):]
    text = text.replace("\nEND NETS", "\n" + "\n".join(tie_nets) + "\nEND NETS", 1)
    with open(args.out, "w") as handle:
        handle.write(text)
    with open(args.record, "w") as handle:
        handle.write("name\tmaster\tx_um\ty_um\torient\tclock\n")
        handle.write("\n".join(records) + "\n")
    print("fake_spares: wrote %d spare cells to %s and %s" % (len(components), args.out, args.record))


if __name__ == "__main__":
    main()
