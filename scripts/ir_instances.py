#!/usr/bin/env python3
"""Static IR drop of each tile instance"""

import argparse
import bisect
import csv
import math
import os
import re
import sys
import tomllib

from ir_map import SCALE, SUPPLY_V, LIMIT_PCT
from ir_picture import colour, framed

RAILS = ("VDD", "VSS")
TOLERANCE_UM = 0.005
NEAR_UM = 3.0
PHYSICAL_CELLS = ("FILLER", "TAPCELL", "DECAP")
GROUP_NAMES = {
    "clkbuf": "clock buffers",
    "hold": "hold buffers",
    "input": "input buffers",
    "output": "output buffers",
    "rebuffer": "repair buffers",
    "load_slew": "slew buffers",
    "scan_out_buffer": "scan buffers",
}


def fail(message):
    sys.exit(f"ir_instances: {message}")


def need(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


def rail_drop(rail, volts):
    return SUPPLY_V - volts if rail == "VDD" else volts


def number(text, path):
    try:
        return float(text)
    except (TypeError, ValueError):
        fail(f"unreadable number {text!r} in {path}")


# DEF reading

def def_statements(path, section):
    """Yield the statements of one DEF section, each joined onto one line."""
    inside = False
    statement = []
    with open(need(path)) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith(section + " ")
                continue
            if line.startswith("END " + section):
                return
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                yield " ".join(statement)
                statement = []
    fail(f"{path} has no {section} section")


def def_design(path):
    with open(need(path)) as handle:
        for line in handle:
            if line.startswith("DESIGN "):
                return line.split()[1]
            if line.startswith("COMPONENTS"):
                break
    fail(f"{path} has no DESIGN line")


def def_header(path):
    units = die = None
    with open(need(path)) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [float(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("ROW") or line.startswith("COMPONENTS"):
                break
    if units is None or die is None or len(die) != 4:
        fail(f"{path} has no UNITS or DIEAREA")
    return units, [value / units for value in die]


def def_rows(path, units):
    """Return the core's extent (x0, y0, x1, y1) in um from the ROW lines."""
    x0 = y0 = math.inf
    x1 = y1 = -math.inf
    pattern = re.compile(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)")
    with open(need(path)) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                break
            match = pattern.match(line)
            if match:
                x, y, count, step = (int(match.group(index)) for index in (2, 3, 4, 6))
                x0, y0 = min(x0, x), min(y0, y)
                x1, y1 = max(x1, x + count * step), max(y1, y)
    if x0 == math.inf:
        fail(f"{path} has no ROW lines")
    return x0 / units, y0 / units, x1 / units, y1 / units


def def_stripes(path, units):
    """Return {net: [(layer, width, x0, y0, x1, y1)]} of the special nets' wires, in um."""
    stripes = {}
    wire = re.compile(r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+"
                      r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
    for statement in def_statements(path, "SPECIALNETS"):
        net = statement.split()[1]
        for layer, width, x0, y0, x1, y1 in wire.findall(statement):
            if int(width) == 0:
                continue
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            stripes.setdefault(net, []).append(
                (layer, int(width) / units, *(int(value) / units for value in (x0, y0, x1, y1))))
    return stripes


def def_via_cuts(path, lower, upper):
    """Return the cut count of the one via between two layers in the VIAS section."""
    found = []
    for statement in def_statements(path, "VIAS"):
        if re.search(rf"LAYERS\s+{lower}\s+\S+\s+{upper}\b", statement):
            match = re.search(r"ROWCOL\s+(\d+)\s+(\d+)", statement)
            if not match:
                fail(f"{path}: via {statement.split()[1]} has no ROWCOL")
            found.append(int(match.group(1)) * int(match.group(2)))
    if len(set(found)) != 1:
        fail(f"{path}: expected one {lower} to {upper} via, found cut counts {found}")
    return found[0]


def instances_of(path, units, cell):
    """Return {name: (x, y, orientation)} of every instance of one cell, in um."""
    placed = {}
    pattern = re.compile(rf"^-\s+(\S+)\s+{re.escape(cell)}\s.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for statement in def_statements(path, "COMPONENTS"):
        match = pattern.match(statement)
        if match:
            placed[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units, match.group(4))
    if not placed:
        fail(f"{path} places no {cell}")
    return placed


def to_unit(x, y, origin, size):
    """Place a point of the tile at an instance, for N and FS (MX) only."""
    ox, oy, orientation = origin
    width, height = size
    if orientation == "N":
        return ox + x, oy + y
    if orientation == "FS":
        return ox + x, oy + height - y
    fail(f"orientation {orientation} is not handled")


# Sign-off's files

def read_pins(path, rail):
    """Return [(instance, x, y, drop in V)] from a voltage file."""
    pins = []
    with open(need(path), newline="") as handle:
        reader = csv.DictReader(handle)
        needed = ("Instance", "X location", "Y location", "Voltage")
        if any(name not in (reader.fieldnames or []) for name in needed):
            fail(f"{path} lacks one of the columns {needed}")
        for row in reader:
            pins.append((row["Instance"].replace("\\", ""), number(row["X location"], path), number(row["Y location"], path),
                         rail_drop(rail, number(row["Voltage"], path))))
    if not pins:
        fail(f"{path} holds no pins")
    return pins


def read_segments(path, layers):
    """Return the wires and vias on the given layers as (layer0, x0, y0, layer1, x1, y1, amps)."""
    segments = []
    with open(need(path), newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or len(header) != 7 or header[-1] != "Current":
            fail(f"{path} does not start with the seven columns of a current file")
        for row in reader:
            if len(row) != 7:
                fail(f"unreadable line in {path}: {row}")
            if row[0] in layers and row[3] in layers:
                segments.append((row[0], number(row[1], path), number(row[2], path),
                                 row[3], number(row[4], path), number(row[5], path), number(row[6], path)))
    if not segments:
        fail(f"{path} has no segments on {layers}")
    return segments


def read_ohms(path):
    """Return the sheet and cut resistances that the sign-off run used."""
    with open(need(path)) as handle:
        match = re.search(r"set ::so::ohms \[list ([^\]]*)\]", handle.read())
    if not match:
        fail(f"{path} does not give the layer resistances")
    words = [word.strip('"') for word in match.group(1).split()]
    return {layer: number(value, path) for layer, value in zip(words[0::2], words[1::2])}


def read_sources(path, layer):
    with open(need(path), "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    feeds = {}
    for rail in RAILS:
        points = sources.get(rail)
        if not points:
            fail(f"{path} has no power.sources.{rail}")
        if any(point[0] != layer for point in points):
            fail(f"{path}: the {rail} sources are not all on {layer}")
        feeds[rail] = [(float(point[1]), float(point[2])) for point in points]
    return feeds


def read_power(path):
    """Return {instance: (cell, watts)} from sign-off's instance power table."""
    power = {}
    with open(need(path), newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if "total_w" not in (reader.fieldnames or []):
            fail(f"{path} has no total_w column")
        for row in reader:
            power[row["instance"].replace("\\", "")] = (row["cell"], number(row["total_w"], path))
    return power


# Top's drop at the feed points

def feed_drops(segments, pin_drop, feeds_unit, sheet_ohms, width_um):
    """Return {feed: (drop, via current)} of one instance and rail at its feed points.

    The top's solver sees the tile as its M6 pin straps, joined to the top's M7
    straps by a via at each feed point, and draws the tile's whole current at
    one node on each strap. That node holds the voltage that the top's voltage
    file gives for the instance. A feed's drop is the node's drop less the
    strap's resistance times its current up to the feed. The current file
    gives no direction, so each is taken from the current balance at its node.
    """
    ohms_per_um = sheet_ohms / width_um
    drops = {}
    guesses = []
    for strap_y in sorted({y for _, y in feeds_unit}):
        feed_xs = sorted(x for x, y in feeds_unit if abs(y - strap_y) < TOLERANCE_UM)
        low, high = feed_xs[0] - 1.0, feed_xs[-1] + 1.0
        wires = [s for s in segments if s[0] == s[3] == "M6" and abs(s[2] - strap_y) < TOLERANCE_UM
                 and abs(s[5] - strap_y) < TOLERANCE_UM and low < s[1] < high and low < s[4] < high]
        vias = {}
        for s in segments:
            if s[0] == "M6" and s[3] == "M7" and abs(s[2] - strap_y) < TOLERANCE_UM and low < s[1] < high:
                vias[round(s[1], 3)] = s[6]
        nodes = sorted({round(x, 3) for s in wires for x in (s[1], s[4])} | set(vias))
        missing = [x for x in feed_xs if not any(abs(x - node) < TOLERANCE_UM for node in vias)]
        if missing:
            fail(f"no via from the top's M7 at the feed points x = {missing} on the M6 strap at y = {strap_y:.3f}")
        loads = [node for node in nodes if node not in vias]
        if len(loads) != 1:
            fail(f"the M6 strap at y = {strap_y:.3f} has {len(loads)} nodes without a feed, not one")
        current = {tuple(sorted((round(s[1], 3), round(s[4], 3)))): s[6] for s in wires}

        # Walk out from the load node to both ends
        # A positive current flows toward the load node, as the tile's supply
        # current does on VDD and its return current does, reversed, on VSS.
        load = loads[0]
        drop_at = {load: pin_drop}
        via_amps = {}
        index = nodes.index(load)
        for step in (1, -1):
            position = index
            inward = None
            while 0 <= position + step < len(nodes):
                near, far = nodes[position], nodes[position + step]
                amps = current.get(tuple(sorted((near, far))))
                if amps is None:
                    fail(f"no M6 wire between x = {near} and {far} on the strap at y = {strap_y:.3f}")
                inward = amps if inward is None else inward
                drop_at[far] = drop_at[near] - inward * ohms_per_um * abs(far - near)
                outer = nodes[position + 2 * step] if 0 <= position + 2 * step < len(nodes) else None
                beyond = current.get(tuple(sorted((far, outer))), 0.0) if outer is not None else 0.0
                via = vias[far]
                fits = sorted((abs(inward - via_sign * via - beyond_sign * beyond), via_sign, beyond_sign)
                              for via_sign in (1, -1) for beyond_sign in (1, -1))
                allowed = 0.01 * max(abs(inward), via, beyond) + 1e-9
                if fits[0][0] > allowed:
                    fail(f"current does not balance at the feed x = {far}, y = {strap_y:.3f}")
                choice = fits[0]

                # Take the worse direction where the balance allows both
                # This happens where the strap carries the top's own current
                # from one feed to the next and almost none toward the load.
                if beyond > allowed and any(fit[0] <= allowed and fit[2] != choice[2] for fit in fits[1:]):
                    choice = next(fit for fit in fits if fit[0] <= allowed and fit[2] == -1)
                    guesses.append((far, strap_y))
                via_amps[far] = choice[1] * via
                inward = choice[2] * beyond
                position += step
        for x in feed_xs:
            node = min(vias, key=lambda candidate: abs(candidate - x))
            drops[(x, strap_y)] = (drop_at[node], via_amps[node])
    return drops, guesses


def loop_errors(segments, drops, cut_ohms, m7_ohms_per_um):
    """Compare each pair of feeds that one M7 wire joins with that wire's drop.

    This holds the derived feed voltages to the top's own currents, so a change
    in how the solver models the tile shows here rather than in the table.
    """
    via_top = {}
    for s in segments:
        if s[0] == "M6" and s[3] == "M7":
            via_top[(round(s[1], 3), round(s[2], 3))] = ((round(s[4], 3), round(s[5], 3)), s[6])
    m7 = {}
    for s in segments:
        if s[0] == s[3] == "M7":
            m7[tuple(sorted(((round(s[1], 3), round(s[2], 3)), (round(s[4], 3), round(s[5], 3)))))] = s[6]
    errors = []
    points = sorted(drops)
    for (x, y) in points:
        for (x2, y2) in points:
            if abs(x2 - x) > TOLERANCE_UM or y2 <= y:
                continue
            low = via_top.get((round(x, 3), round(y, 3)))
            high = via_top.get((round(x2, 3), round(y2, 3)))
            if low is None or high is None:
                continue
            amps = m7.get(tuple(sorted((low[0], high[0]))))
            if amps is None:
                continue
            top_low = drops[(x, y)][0] - drops[(x, y)][1] * cut_ohms
            top_high = drops[(x2, y2)][0] - drops[(x2, y2)][1] * cut_ohms
            expected = amps * m7_ohms_per_um * abs(high[0][1] - low[0][1])
            errors.append((abs(abs(top_low - top_high) - expected), expected))
    return errors


# Maps

def lattice(points):
    xs = sorted({round(x, 4) for x, _ in points})
    ys = sorted({round(y, 4) for _, y in points})
    if len(xs) * len(ys) != len(points):
        fail("the feed points do not form a lattice")
    return xs, ys


def blend(xs, ys, values, x, y):
    """Bilinear estimate between the four feeds around a point, held at the edges."""
    def bracket(axis, value):
        value = min(max(value, axis[0]), axis[-1])
        upper = min(max(bisect.bisect_right(axis, value), 1), len(axis) - 1)
        span = axis[upper] - axis[upper - 1]
        return upper - 1, upper, (value - axis[upper - 1]) / span if span else 0.0

    i0, i1, tx = bracket(xs, x)
    j0, j1, ty = bracket(ys, y)
    return ((1 - tx) * (1 - ty) * values[(xs[i0], ys[j0])] + tx * (1 - ty) * values[(xs[i1], ys[j0])]
            + (1 - tx) * ty * values[(xs[i0], ys[j1])] + tx * ty * values[(xs[i1], ys[j1])])


def draw(path, box, points, full_scale_v, cell_um, zoom, title, notes, marks=()):
    """Draw the worst drop in each square of cell_um, with marks as (x, y, rgb, size)."""
    x0, y0, x1, y1 = box
    columns = int(math.ceil((x1 - x0) / cell_um))
    rows = int(math.ceil((y1 - y0) / cell_um))
    worst = [[None] * columns for _ in range(rows)]
    for x, y, drop in points:
        column = min(columns - 1, max(0, int((x - x0) / cell_um)))
        row = rows - 1 - min(rows - 1, max(0, int((y - y0) / cell_um)))
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop

    # Fill single empty squares between rails from their neighbours
    filled = [list(row) for row in worst]
    for row in range(rows):
        for column in range(columns):
            if worst[row][column] is None:
                around = [worst[r][c] for r in range(max(0, row - 1), min(rows, row + 2))
                          for c in range(max(0, column - 1), min(columns, column + 2)) if worst[r][c] is not None]
                filled[row][column] = max(around) if around else None

    pixels = []
    for row in filled:
        line = []
        for value in row:
            line.extend(((0, 0, 0) if value is None else colour(value / full_scale_v)) * zoom)
        pixels.extend([list(line) for _ in range(zoom)])
    width, height = columns * zoom, rows * zoom
    for x, y, rgb, size in marks:
        px = int((x - x0) / cell_um * zoom)
        py = height - 1 - int((y - y0) / cell_um * zoom)
        for dx in range(-size, size + 1):
            for dy in ((0,) if size > 1 else range(-size, size + 1)):
                for ex, ey in ((dx, dy), (dy, dx)):
                    if 0 <= px + ex < width and 0 <= py + ey < height:
                        pixels[py + ey][3 * (px + ex):3 * (px + ex) + 3] = rgb
    if any(value is None for row in filled for value in row):
        notes = list(notes) + ["Black squares hold no pins."]
    framed(path, pixels, width, height, full_scale_v, SUPPLY_V, title, notes)


# Hot spots

def group_of(name):
    if "." in name:
        return name.split(".")[0]
    if name.startswith("clkbuf"):
        return "clkbuf"
    for prefix in GROUP_NAMES:
        if name.startswith(prefix):
            return prefix
    return "logic" if re.match(r"^_\d+_", name) else re.sub(r"[\d_]+$", "", name) or name


def describe(spot, rail, cells, power, core, stripes, feeds, bumps, tile_drop, top_drop):
    """Name the cells and structure around a hot spot and give its likely causes."""
    x, y, ux, uy = spot
    real = [(name, cx, cy) for name, cx, cy in cells
            if not power.get(name, ("", 0.0))[0].startswith(PHYSICAL_CELLS)]
    near = [(name, math.hypot(cx - x, cy - y)) for name, cx, cy in real if math.hypot(cx - x, cy - y) <= NEAR_UM]
    near.sort(key=lambda item: item[1])
    watts_near = sum(power.get(name, ("", 0.0))[1] for name, _ in near)
    watts_all = sum(watts for _, watts in power.values())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    density_ratio = (watts_near / (math.pi * NEAR_UM ** 2)) / (watts_all / core_area) if watts_all else 0.0

    # Name the nearest cell and the main groups around it
    by_group = {}
    for name, _ in near:
        group = group_of(name)
        by_group[group] = by_group.get(group, 0.0) + power.get(name, ("", 0.0))[1]
    named = " and ".join(GROUP_NAMES.get(group, group) for group in sorted(by_group, key=by_group.get, reverse=True)[:2])
    clock_buffers = sum(1 for name, _ in near if group_of(name) == "clkbuf")
    if near:
        first = near[0][0]
        place = f"{first} ({power.get(first, ('?', 0))[0]}) among {len(near)} cells within {NEAR_UM:g} um, mostly {named}"
    else:
        place = f"no cell within {NEAR_UM:g} um"
    if clock_buffers == 1:
        place += ", one of them a clock buffer"
    elif clock_buffers:
        place += f", {clock_buffers} of them clock buffers"

    # Name the grid around it
    m5 = sorted(x0 for layer, _, x0, _, _, _ in stripes.get(rail, []) if layer == "M5")
    m6 = sorted(y0 for layer, _, _, y0, _, _ in stripes.get(rail, []) if layer == "M6")
    if not m5 or not m6:
        fail(f"the tile's DEF has no {rail} M5 or M6 straps")
    feed_um = min(math.hypot(fx - x, fy - y) for fx, fy in feeds)
    bump_um = min(math.hypot(bx - ux, by - uy) for bx, by in bumps)
    m5_um = min(abs(sx - x) for sx in m5)
    edge_um = min(x - core[0], core[2] - x)
    if y < m6[0]:
        strap = f"{m6[0] - y:.1f} um below the lowest {rail} M6 strap"
    elif y > m6[-1]:
        strap = f"{y - m6[-1]:.1f} um above the highest {rail} M6 strap"
    else:
        strap = ""
    place += f", {feed_um:.1f} um from the nearest {rail} feed"
    if edge_um < 2.0:
        place += f", {edge_um:.1f} um from the row end"

    # Give the likely causes, the larger share first
    total_mv = 1000 * SCALE * (tile_drop + top_drop)
    top_share = (f"the top's drop at the nearby feeds, {1000 * SCALE * top_drop:.2f} of {total_mv:.2f} mV, "
                 f"{bump_um:.0f} um from the nearest {rail} bump")
    causes = [top_share] if top_drop > tile_drop else []
    if density_ratio >= 1.5:
        causes.append(f"{density_ratio:.1f} times the tile's mean power density within {NEAR_UM:g} um ({named})")
    if clock_buffers >= 2:
        causes.append(f"a cluster of {clock_buffers} clock buffers")
    elif near and group_of(near[0][0]) == "clkbuf":
        causes.append(f"the clock buffer {near[0][0]} ({power.get(near[0][0], ('?', 0))[0]}) at the spot")
    if x < m5[0] or x > m5[-1]:
        causes.append(f"a row end {m5_um:.1f} um outside the last {rail} M5 strap, fed along the M1 and M2 rails")
    if strap:
        causes.append(f"{strap}, so its current runs up M5 to that strap")
    if len(causes) == (1 if top_drop > tile_drop else 0):
        causes.append(f"distance from the feeds at {density_ratio:.1f} times the mean power density")
    if top_drop <= tile_drop:
        causes.append(top_share)
    return place, "; ".join(causes)


def main():
    parser = argparse.ArgumentParser(description="per-instance IR maps at 1.25 times power-virus power")
    parser.add_argument("--tile-run", required=True, help="the tile's whole sign-off run folder")
    parser.add_argument("--unit-run", required=True, help="the top's whole sign-off run folder")
    parser.add_argument("--sources", required=True, help="the tile's power sources (TOML)")
    parser.add_argument("--bumps", required=True, help="the top's power sources (TOML)")
    parser.add_argument("--tile-run-name", help="the tile's run in the maps' titles, by default its folder's name")
    parser.add_argument("--unit-run-name", help="the top's run in the maps' titles, by default its folder's name")
    parser.add_argument("--cell", default="vix_tile")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    tile_run_name = args.tile_run_name or os.path.basename(os.path.abspath(args.tile_run))
    unit_run_name = args.unit_run_name or os.path.basename(os.path.abspath(args.unit_run))
    run_line = (f"Run {tile_run_name}" if tile_run_name == unit_run_name
                else f"Tile run {tile_run_name}, top run {unit_run_name}")

    # Read the tile's layout, the top's placement and the feed points
    tile_def = f"{args.tile_run}/layout/final.def"
    unit_def = f"{args.unit_run}/layout/final.def"
    tile_units, tile_die = def_header(tile_def)
    size = (tile_die[2] - tile_die[0], tile_die[3] - tile_die[1])
    core = def_rows(tile_def, tile_units)
    tile_stripes = def_stripes(tile_def, tile_units)
    unit_units, unit_die = def_header(unit_def)
    unit_design = def_design(unit_def)
    placed = instances_of(unit_def, unit_units, args.cell)
    print(f"ir_instances: {len(placed)} instances of {args.cell} in {unit_def}")
    feeds = read_sources(args.sources, "M6")
    bumps = read_sources(args.bumps, "M9")
    ohms = read_ohms(f"{args.unit_run}/ir/VDD.tcl")
    strap_widths = {width for layer, width, *_ in tile_stripes.get("VDD", []) + tile_stripes.get("VSS", [])
                    if layer == "M6"}
    m7_widths = {width for net in RAILS for layer, width, *_ in def_stripes(unit_def, unit_units).get(net, [])
                 if layer == "M7"}
    if len(strap_widths) != 1 or len(m7_widths) != 1:
        fail(f"expected one M6 strap width in the tile and one M7 width in the top, found {strap_widths} and {m7_widths}")
    strap_width = strap_widths.pop()
    m7_width = m7_widths.pop()
    cut_ohms = ohms["V6"] / def_via_cuts(unit_def, "M6", "M7")
    power = read_power(f"{args.tile_run}/power/instances.tsv")

    rows = []
    lines = []
    unit_points = {rail: [] for rail in RAILS}
    failed = False
    checked_links = 0
    worst_link_uv = 0.0
    for rail in RAILS:
        print(f"ir_instances: reading the {rail} files")
        tile_pins = read_pins(f"{args.tile_run}/ir/{rail}.voltage.csv", rail)
        top_pins = read_pins(f"{args.unit_run}/ir/{rail}.voltage.csv", rail)
        segments = read_segments(f"{args.unit_run}/ir/{rail}.current.csv", ("M6", "M7"))
        at_instance = {name: drop for name, _, _, drop in top_pins if name in placed}
        if set(at_instance) != set(placed):
            fail(f"the top's {rail} voltage file lacks {sorted(set(placed) - set(at_instance))}")
        unit_points[rail].extend((x, y, SCALE * drop) for name, x, y, drop in top_pins if name not in placed)
        xs, ys = lattice(feeds[rail])
        tile_worst = max(tile_pins, key=lambda pin: pin[3])
        cells = [(name, x, y) for name, x, y, _ in tile_pins]

        for instance in sorted(placed):
            origin = placed[instance]
            feeds_unit = {to_unit(x, y, origin, size): (round(x, 4), round(y, 4)) for x, y in feeds[rail]}
            drops_unit, guesses = feed_drops(segments, at_instance[instance], list(feeds_unit), ohms["M6"], strap_width)
            if guesses:
                print(f"ir_instances: {instance} {rail}: current direction taken as the worse of two beyond "
                      + ", ".join(f"({x:.2f}, {y:.2f})" for x, y in guesses))
            errors = loop_errors(segments, drops_unit, cut_ohms, ohms["M7"] / m7_width)
            for error, expected in errors:
                checked_links += 1
                worst_link_uv = max(worst_link_uv, 1e6 * error)
                if error > 2e-5 + 0.05 * expected:
                    fail(f"{instance} {rail}: the feed voltages disagree with the top's M7 currents by {1e6 * error:.1f} uV")
            feed_drop = {feeds_unit[point]: drop for point, (drop, _) in drops_unit.items()}

            # Add the blended feed drop to each of the tile's pins
            points = []
            worst = None
            for name, x, y, drop in tile_pins:
                top = blend(xs, ys, feed_drop, x, y)
                total = SCALE * (drop + top)
                ux, uy = to_unit(x, y, origin, size)
                points.append((ux, uy, total))
                if worst is None or total > worst[0]:
                    worst = (total, name, x, y, ux, uy, drop, top)
            unit_points[rail].extend(points)
            bound_v = SCALE * (tile_worst[3] + max(feed_drop.values()))
            estimate_pct = 100.0 * worst[0] / SUPPLY_V
            bound_pct = 100.0 * bound_v / SUPPLY_V

            # Judge the bound, the tile's worst plus the instance's worst feed
            # The drop that the feeds add at a pin is a weighted mean of their
            # drops, so this bound holds wherever the tile's current flows,
            # while the map's blend between feeds is only an estimate. The
            # bound is pessimistic because the feeds beside the middle of the
            # straps carry most of the tile's current in the top's run.
            state = "PASS" if bound_pct <= LIMIT_PCT else "FAIL"
            failed |= state == "FAIL"
            total, name, x, y, ux, uy, tile_drop, top_drop = worst
            place, cause = describe((x, y, ux, uy), rail, cells, power, core, tile_stripes, feeds[rail], bumps[rail],
                                    tile_drop, top_drop)
            box = (origin[0], origin[1], origin[0] + size[0], origin[1] + size[1])
            marks = [(*to_unit(fx, fy, origin, size), (0, 0, 0), 1) for fx, fy in feeds[rail]]
            marks.append((ux, uy, (255, 255, 255), 7))
            title = [f"{instance} {rail} static IR drop at {SCALE:g} times power-virus power, tile and top",
                     f"Bound {bound_pct:.3f}% ({1000 * bound_v:.2f} mV of {SUPPLY_V:g} V), map's worst "
                     f"{estimate_pct:.3f}% ({1000 * total:.2f} mV) at ({ux:.2f}, {uy:.2f}) um", run_line]
            notes = [f"Red is the {LIMIT_PCT:g}% limit and above. The bound is the tile's worst plus the worst feed.",
                     "Black dots are the feed points, and the white cross is the map's worst point."]
            draw(f"{args.out}/{instance}_{rail}.png", box, points, LIMIT_PCT / 100.0 * SUPPLY_V, 0.54, 5,
                 title, notes, marks)
            rows.append({
                "instance": instance, "rail": rail, "orientation": origin[2],
                "worst_pct": f"{estimate_pct:.3f}", "bound_pct": f"{bound_pct:.3f}", "limit_pct": f"{LIMIT_PCT:.1f}",
                "state": state, "tile_mv": f"{1000 * SCALE * tile_drop:.2f}", "top_mv": f"{1000 * SCALE * top_drop:.2f}",
                "top_feed_max_mv": f"{1000 * SCALE * max(feed_drop.values()):.2f}",
                "tile_x_um": f"{x:.3f}", "tile_y_um": f"{y:.3f}", "unit_x_um": f"{ux:.3f}", "unit_y_um": f"{uy:.3f}",
                "cell": name, "place": place, "cause": cause,
            })
            lines.append(f"{state} {instance} {rail}: {bound_pct:.3f}% at {SCALE} times virus power "
                         f"(tile's worst plus the top's worst feed), map's worst {estimate_pct:.3f}% at {name} "
                         f"({x:.2f}, {y:.2f}) um in the tile, ({ux:.2f}, {uy:.2f}) um in the unit, limit {LIMIT_PCT}%")

    if checked_links == 0:
        fail("no pair of feeds joined by one M7 wire was found to check the feed voltages against")

    # Write the table and the unit's map
    with open(f"{args.out}/ir_instances.tsv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]), delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    for rail in RAILS:
        worst = max(unit_points[rail], key=lambda point: point[2])
        title = [f"{unit_design} {rail} static IR drop at {SCALE:g} times power-virus power, tiles included",
                 f"Worst {1000 * worst[2]:.2f} mV ({100 * worst[2] / SUPPLY_V:.3f}% of {SUPPLY_V:g} V) at "
                 f"({worst[0]:.2f}, {worst[1]:.2f}) um", run_line]
        draw(f"{args.out}/unit_{rail}.png", unit_die, unit_points[rail], LIMIT_PCT / 100.0 * SUPPLY_V, 1.08, 2,
             title, [f"Red is the {LIMIT_PCT:g}% limit and above."])

    print(f"ir_instances: {checked_links} M7 links check the feed voltages, worst mismatch {worst_link_uv:.1f} uV")
    print(f"{'instance':10} {'rail':4} {'orient':6} {'map %':>7} {'bound %':>8} {'limit %':>7} "
          f"{'tile mV':>8} {'top mV':>7}  {'tile x, y (um)':>16}  {'unit x, y (um)':>17}  state")
    for row in rows:
        print(f"{row['instance']:10} {row['rail']:4} {row['orientation']:6} {row['worst_pct']:>7} {row['bound_pct']:>8} "
              f"{row['limit_pct']:>7} {row['tile_mv']:>8} {row['top_mv']:>7}  "
              f"{row['tile_x_um'] + ', ' + row['tile_y_um']:>16}  {row['unit_x_um'] + ', ' + row['unit_y_um']:>17}  {row['state']}")
    print("hot spots:")
    for row in rows:
        print(f"  {row['instance']} {row['rail']}: {row['place']}. Cause: {row['cause']}.")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
