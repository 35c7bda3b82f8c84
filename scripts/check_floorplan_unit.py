#!/usr/bin/env python3
"""Floorplan and scan check of the top."""

import argparse
import re
import sys
from collections import defaultdict

from check_floorplan import Report, def_statements, is_flop, parse_lef, read_chains, repeater_reach, unescape

# Map a macro point into its placed box by orientation
TRANSFORMS = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "W": lambda x, y, w, h: (h - y, x),
    "E": lambda x, y, w, h: (y, w - x),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}
ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
EPSILON = 1e-3


def need(found, message):
    if not found:
        sys.exit("check_floorplan_unit: %s" % message)
    return found


def parse_macro_pins(paths, macro_name):
    """Return the signal pin rectangles of one macro as {pin: [(layer, box)]}."""
    pins = defaultdict(list)
    inside = False
    for path in paths:
        pin = layer = None
        use = "SIGNAL"
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    inside = words[1] == macro_name
                elif not inside:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == macro_name:
                    inside = False
                elif words[0] == "PIN":
                    pin, use = words[1], "SIGNAL"
                elif words[0] == "USE" and pin:
                    use = words[1]
                elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "LAYER" and pin:
                    layer = words[1]
                elif words[0] == "RECT" and pin and use not in ("POWER", "GROUND"):
                    pins[pin].append((layer, tuple(float(value) for value in words[1:5])))
    return pins


def parse_via_layers(paths, text):
    """Return the metal layers of every via of the tech LEF and the DEF."""
    vias = {}
    for path in paths:
        via = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "VIA" and len(words) > 1:
                    via = words[1]
                    vias[via] = set()
                elif via and words[0] == "LAYER":
                    vias[via].add(words[1])
                elif via and words[0] == "END" and len(words) > 1 and words[1] == via:
                    via = None
    for statement in def_statements(text, "VIAS"):
        name = statement.split()[0]
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
        vias[name] = set(layers.groups()) if layers else set(re.findall(r"\+\s*RECT\s+(\S+)", statement))
    return vias


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = int(need(re.search(r"UNITS DISTANCE MICRONS (\d+)", text), "%s has no UNITS" % path).group(1))
    die = need(re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text), "%s has no DIEAREA" % path)
    corners = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    design["die"] = (min(x for x, _ in corners), min(y for _, y in corners),
                     max(x for x, _ in corners), max(y for _, y in corners))
    design["die_corners"] = corners
    row_ys = sorted({int(y) / units for y in re.findall(r"^ROW\s+\S+\s+\S+\s+-?\d+\s+(-?\d+)", text, re.M)})
    need(len(row_ys) > 1, "%s has fewer than two row heights" % path)
    design["row_height"] = min(b - a for a, b in zip(row_ys, row_ys[1:]))

    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?", statement)
        status = place.group(1) if place else "UNPLACED"
        location = (int(place.group(2)) / units, int(place.group(3)) / units) if place and place.group(2) else None
        orient = place.group(4) if place and place.group(2) else None
        components[unescape(words[0])] = (words[1], status, location, orient)
    design["components"] = components

    pins = {}
    for statement in def_statements(text, "PINS"):
        name = unescape(statement.split()[0])
        use = re.search(r"\+\s*USE\s+(\S+)", statement)
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        boxes = []
        for layer, *values in re.findall(r"\+\s*LAYER\s+(\S+)\s*(?:\+\s*\S+\s+\S+\s*)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            if place:
                x0, y0 = (int(value) / units for value in place.groups()[:2])
                rotate = TRANSFORMS[place.group(3)]
                points = [rotate(int(values[i]) / units, int(values[j]) / units, 0, 0) for i, j in ((0, 1), (2, 3))]
                boxes.append((layer, (x0 + min(p[0] for p in points), y0 + min(p[1] for p in points),
                                      x0 + max(p[0] for p in points), y0 + max(p[1] for p in points))))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "placed": place is not None, "boxes": boxes}
    design["pins"] = pins

    straps = []
    for statement in def_statements(text, "SPECIALNETS"):
        net = unescape(statement.split()[0])
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s*(?:\+\s*SHAPE\s+\S+\s*)?(?:\+\s*MASK\s+\d+\s*)?"
                r"\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s*\(\s*(\S+)\s+(\S+)(?:\s+-?\d+)?\s*\)", statement):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            straps.append({"net": net, "layer": layer, "width": int(width) / units,
                           "x": (int(x1) / units, int(x2) / units),
                           "y": (min(int(y1), int(y2)) / units, max(int(y1), int(y2)) / units)})
    design["straps"] = straps

    nets = {}
    wires = {}
    for statement in def_statements(text, "NETS"):
        name = unescape(statement.split()[0])
        split = re.search(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b", statement)
        head = statement[:split.start()] if split else statement
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            nets[(unescape(instance), pin)] = name
        use = re.search(r"\+\s*USE\s+(\S+)", head)
        if split and not (use and use.group(1) in ("POWER", "GROUND")):
            routing = statement[split.start():]
            layers = re.findall(r"(?:ROUTED|FIXED|COVER|NOSHIELD|NEW)\s+(\S+)", routing)
            vias = [via for via in re.findall(r"\)\s*(?:MASK\s+\d+\s+)?([A-Za-z_][\w\-]*)", routing)
                    if via not in ("RECT", "NEW", "VIRTUAL", "MASK")]
            wires[name] = (layers, vias)
    design["nets"] = nets
    design["wires"] = wires
    return design, text


def tile_boxes(design, tiles, macro_size):
    """Return each tile's placed box and orientation, in lane order."""
    width, height = macro_size
    boxes = []
    for name in tiles:
        master, status, location, orient = design["components"][name]
        placed_width, placed_height = (height, width) if orient in ("W", "E", "FW", "FE") else (width, height)
        boxes.append((location[0], location[1], location[0] + placed_width, location[1] + placed_height))
    return boxes


def pin_sides(box, pin_box):
    sides = set()
    if abs(pin_box[1] - box[1]) < EPSILON:
        sides.add("bottom")
    if abs(pin_box[3] - box[3]) < EPSILON:
        sides.add("top")
    if abs(pin_box[0] - box[0]) < EPSILON:
        sides.add("left")
    if abs(pin_box[2] - box[2]) < EPSILON:
        sides.add("right")
    return sides


def place_rect(rect, orient, location, size):
    transform = TRANSFORMS[orient]
    points = [transform(x, y, *size) for x, y in ((rect[0], rect[1]), (rect[2], rect[3]))]
    return (location[0] + min(p[0] for p in points), location[1] + min(p[1] for p in points),
            location[0] + max(p[0] for p in points), location[1] + max(p[1] for p in points))


def check_tiles(report, design, macros, tile_pins, args):
    print("checking the tiles", flush=True)
    components = design["components"]
    count = args.tiles
    columns = count // 2
    tiles = ["u_tile_%d" % lane for lane in range(count)]
    missing = [name for name in tiles if name not in components or components[name][0] != args.tile_master
               or components[name][2] is None]
    others = sorted(name for name, (master, *_) in components.items() if master == args.tile_master and name not in tiles)
    unfixed = [name for name in tiles if name not in missing and components[name][1] != "FIXED"]
    report.result("tile instances", not missing and not others and not unfixed,
                  "%d of %d %s instances u_tile_0 to u_tile_%d, missing or unplaced %s, others %s, not fixed %s"
                  % (count - len(missing), count, args.tile_master, count - 1, missing, others[:4], unfixed))
    if missing:
        return None
    need(args.tile_master in macros, "no LEF macro %s" % args.tile_master)
    size = macros[args.tile_master][:2]
    boxes = tile_boxes(design, tiles, size)

    # Orientations
    orients = [ORIENT_NAMES.get(components[name][3], components[name][3]) for name in tiles]
    wrong = ["%s in %s" % (name, orient) for lane, (name, orient) in enumerate(zip(tiles, orients))
             if orient != ("R0" if lane < columns else "MX")]
    report.result("tile orientations", not wrong,
                  "tiles 0 to %d in R0, %d to %d in MX; wrong %s" % (columns - 1, columns, count - 1, wrong))

    # Columns and rows
    faults = []
    for column in range(columns):
        upper, lower = boxes[column], boxes[column + columns]
        if abs(upper[0] - lower[0]) > EPSILON:
            faults.append("u_tile_%d and u_tile_%d not in one column" % (column, column + columns))
        if upper[1] < lower[3] + EPSILON:
            faults.append("u_tile_%d not above u_tile_%d" % (column, column + columns))
        if column and boxes[column][0] <= boxes[column - 1][0]:
            faults.append("u_tile_%d not right of u_tile_%d" % (column, column - 1))
    report.result("tile rows", not faults,
                  "lane k over lane k + %d, columns in lane order; faults %s" % (columns, faults))

    # Pin edge against the spine
    abstract_sides = defaultdict(int)
    for rects in tile_pins.values():
        sides = set().union(*[pin_sides((0, 0) + tuple(size), rect) for _, rect in rects])
        for side in sides or {"no"}:
            abstract_sides[side] += 1
    faces = []
    away = []
    for lane, name in enumerate(tiles):
        _, _, location, orient = components[name]
        spine_side = "bottom" if lane < columns else "top"
        facing = 0
        for rects in tile_pins.values():
            placed = [place_rect(rect, orient, location, size) for _, rect in rects]
            if any(spine_side in pin_sides(boxes[lane], box) for box in placed):
                facing += 1
        faces.append(facing)
        if facing != len(tile_pins) or not tile_pins:
            away.append("%s (%d of %d pins on its %s side)" % (name, facing, len(tile_pins), spine_side))
    report.result("pin edges face the spine", not away,
                  "%d abstract pins, on the abstract's %s; %s facing away" % (
                      len(tile_pins), ", ".join("%s edge %d" % item for item in sorted(abstract_sides.items())), away))

    # Channels and spine
    channels = []
    wide = []
    for row in (range(columns), range(columns, count)):
        ordered = sorted(row, key=lambda lane: boxes[lane][0])
        for left, right in zip(ordered, ordered[1:]):
            gap = boxes[right][0] - boxes[left][2]
            channels.append(gap)
            if gap > args.channel_limit + EPSILON or gap <= 0:
                wide.append("%.3f um between u_tile_%d and u_tile_%d" % (gap, left, right))
    report.result("channels", channels and not wide, "%s um, limit %.1f um; faults %s"
                  % (" ".join("%.3f" % gap for gap in channels), args.channel_limit, wide))
    planned = design["row_height"] * round(args.spine_height / design["row_height"])
    spines = [boxes[column][1] - boxes[column + columns][3] for column in range(columns)]
    report.result("spine height", all(abs(spine - planned) < EPSILON for spine in spines),
                  "%s um by column, planned %.3f um" % (" ".join("%.3f" % spine for spine in spines), planned))
    return boxes


def lane_of(name, widths, lanes):
    match = re.match(r"^(\w+)\[(\d+)\]$", name)
    if not match or match.group(1) not in widths:
        return None
    bit = int(match.group(2))
    lane = bit // widths[match.group(1)]
    return lane if lane < lanes else None


def check_lane_ports(report, design, boxes, args):
    print("checking the lane ports", flush=True)
    widths = {}
    for item in args.lane_widths.split():
        port, width = item.split(":")
        widths[port] = int(width)
    pattern = re.compile(args.lane_ports)
    die = design["die"]
    columns = args.tiles // 2
    expected = args.tiles * sum(widths.values())

    per_lane = defaultdict(int)
    stray = []
    off_edge = []
    off_span = []
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        lane = lane_of(name, widths, args.tiles)
        if lane is None:
            if pattern.search(name):
                stray.append(name)
            continue
        per_lane[lane] += 1
        if not pin["boxes"]:
            off_edge.append("%s unplaced" % name)
            continue
        top = lane < columns
        for _, box in pin["boxes"]:
            on_edge = abs(box[3] - die[3]) < EPSILON if top else abs(box[1] - die[1]) < EPSILON
            if not on_edge:
                off_edge.append("%s off the %s edge" % (name, "top" if top else "bottom"))
            if boxes:
                overhang = max(boxes[lane][0] - box[0], box[2] - boxes[lane][2])
                if overhang > EPSILON:
                    off_span.append((lane, overhang, "%s at %.3f um" % (name, (box[0] + box[2]) / 2)))
    found = sum(per_lane.values())
    report.result("lane ports", found == expected and not stray,
                  "%d of %d lane pins, by lane %s; outside the lane groups %s"
                  % (found, expected, [per_lane[lane] for lane in range(args.tiles)], stray[:4]))
    report.result("lane port edges", found and not off_edge,
                  "lanes 0 to %d on the top edge, %d to %d on the bottom; %d faults %s"
                  % (columns - 1, columns, args.tiles - 1, len(off_edge), off_edge[:4]))
    by_lane = [sum(1 for item in off_span if item[0] == lane) for lane in range(args.tiles)]
    report.result("lane port spans", found and boxes and not off_span,
                  "%d pins outside their tile's span, up to %.3f um past its side, by lane %s %s"
                  % (len(off_span), max([item[1] for item in off_span] or [0]), by_lane,
                     [item[2] for item in off_span[:3]]))


def check_layers(report, design, layer_order, via_layers, args):
    print("checking the layers", flush=True)
    need(args.top_layer in layer_order, "no routing layer %s in the LEF" % args.top_layer)
    limit = layer_order.index(args.top_layer)

    def above(layer):
        return layer not in layer_order or layer_order.index(layer) > limit

    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    high = sorted("%s on %s" % (name, layer) for name, pin in signal.items() for layer, _ in pin["boxes"] if above(layer))
    unplaced = sorted(name for name, pin in signal.items() if not pin["boxes"])
    report.result("pin layers", signal and not high and not unplaced,
                  "%d signal pins, on %s; %d above %s %s, %d unplaced %s"
                  % (len(signal), sorted({layer for pin in signal.values() for layer, _ in pin["boxes"]}),
                     len(high), args.top_layer, high[:4], len(unplaced), unplaced[:4]))
    if not args.routed:
        return
    segments = 0
    used = set()
    faults = []
    for name, (layers, vias) in sorted(design["wires"].items()):
        segments += len(layers)
        bad = set()
        for layer in layers:
            used.add(layer)
            if above(layer):
                bad.add(layer)
        for via in vias:
            layers_of_via = via_layers.get(via)
            if layers_of_via is None:
                bad.add("unknown via %s" % via)
                continue
            metals = {layer for layer in layers_of_via if layer in layer_order}
            used.update(metals)
            bad.update(layer for layer in metals if above(layer))
        if bad:
            faults.append("%s on %s" % (name, " ".join(sorted(bad))))
    report.result("wire layers", segments > 0 and not faults,
                  "%d signal nets routed in %d segments on %s; %d nets above %s %s"
                  % (len(design["wires"]), segments, sorted(used), len(faults), args.top_layer, faults[:4]))


def check_straps(report, design, boxes, args):
    print("checking the M7 straps", flush=True)
    columns = args.tiles // 2
    pitch, first, width = args.strap_pitch, args.strap_first, args.strap_width
    straps = [strap for strap in design["straps"] if strap["layer"] == args.strap_layer and strap["net"] in ("VDD", "VSS")]
    lefts = sorted((boxes[column][0], column) for column in range(columns))

    # Each strap on the pitch of the column that it starts from
    off_pitch = []
    beyond = []
    for strap in straps:
        x = strap["x"][0]
        if abs(strap["x"][1] - x) > EPSILON:
            off_pitch.append("%s not vertical at %.3f" % (strap["net"], x))
            continue
        home = [column for left, column in lefts if left <= x]
        if not home:
            off_pitch.append("%s at %.3f left of every tile" % (strap["net"], x))
            continue
        column = home[-1]
        shift = first + (pitch / 2 if strap["net"] == "VSS" else 0)
        steps = (x - boxes[column][0] - shift) / pitch
        if abs(steps - round(steps)) * pitch > EPSILON or round(steps) < 0 or abs(strap["width"] - width) > EPSILON:
            off_pitch.append("%s at %.3f, %.3f um wide, over column %d" % (strap["net"], x, strap["width"], column))
        elif x + width >= boxes[column][2]:
            beyond.append("%s %.3f" % (strap["net"], x))
    report.result("M7 strap pitch", straps and not off_pitch,
                  "%d straps of %.3f um on %s; VDD at %.3f um plus %.3f um steps from each tile's origin, VSS half a pitch on; "
                  "%d continue a column's pitch past its tiles (%s); off pitch %s"
                  % (len(straps), width, args.strap_layer, first, pitch, len(beyond), ", ".join(beyond), off_pitch[:4]))

    # Every planned strap over both tiles of its column
    planned = 0
    missing = []
    short = []
    for column in range(columns):
        left, right = boxes[column][0], boxes[column][2]
        bottom = min(boxes[column][1], boxes[column + columns][1])
        top = max(boxes[column][3], boxes[column + columns][3])
        for net, shift in (("VDD", 0.0), ("VSS", pitch / 2)):
            step = 0
            while True:
                x = left + first + shift + step * pitch
                step += 1
                if x + width >= right:
                    break
                if x - width <= left:
                    continue
                planned += 1
                found = [strap for strap in straps if strap["net"] == net and abs(strap["x"][0] - x) < EPSILON]
                if not found:
                    missing.append("%s %.3f" % (net, x))
                elif not any(strap["y"][0] <= bottom + EPSILON and strap["y"][1] >= top - EPSILON for strap in found):
                    short.append("%s %.3f" % (net, x))
    report.result("M7 straps over the tiles", planned and not missing and not short,
                  "%d planned over %d columns; %d missing %s, %d short of their column's tiles %s"
                  % (planned, columns, len(missing), missing[:4], len(short), short[:4]))


def check_scan(report, design, chains, tile_chains, args):
    print("checking the scan chains", flush=True)
    components = design["components"]
    nets = design["nets"]
    columns = args.tiles // 2
    flops = {name for name, (master, *_) in components.items() if is_flop(master)}
    plain = sorted(name for name in flops if not components[name][0].startswith("SDF"))
    report.result("scan flops", not plain, "%d flops in the top, %d without scan %s" % (len(flops), len(plain), plain[:5]))

    # Count and lengths
    # Unit chain c + k * tile chains runs through chain c of tile k and then
    # of tile k + columns. The top's own chains follow.
    through = len(tile_chains) * columns
    own = [chains[c] for c in sorted(chains)]
    lengths = [2 * len(tile_chains[c]) for _ in range(columns) for c in sorted(tile_chains)] + [len(chain) for chain in own]
    scan_ins = [name for name in design["pins"] if re.match(r"%s\[\d+\]$" % re.escape(args.scan_in), name)]
    scan_outs = [name for name in design["pins"] if re.match(r"%s\[\d+\]$" % re.escape(args.scan_out), name)]
    report.result("chain count", len(lengths) == args.chains and len(scan_ins) == len(scan_outs) == args.chains,
                  "%d chains through the tiles and %d of the top's own, %d planned; %d %s and %d %s pins"
                  % (through, len(own), args.chains, len(scan_ins), args.scan_in, len(scan_outs), args.scan_out))
    long_chains = [chain for chain, length in enumerate(lengths) if length > args.max_length]
    report.result("chain length", lengths and not long_chains,
                  "through the tiles %d to %d flops, the top's own %s, limit %d; over it %s"
                  % (min(lengths[:through] or [0]), max(lengths[:through] or [0]), [len(chain) for chain in own],
                     args.max_length, long_chains[:8]))

    listed = [name for chain in own for name in chain]
    missing = sorted(flops - set(listed))
    twice = sorted({name for name in listed if listed.count(name) > 1}) if len(listed) != len(set(listed)) else []
    report.result("every flop stitched", not missing and not twice,
                  "%d flops in no chain %s, %d in two %s" % (len(missing), missing[:5], len(twice), twice[:5]))

    avoid = re.compile(args.end_avoid)
    first_stages = sorted(name for name in flops if avoid.search(name))
    report.result("synchronizer first stages found", bool(first_stages),
                  "%d flops match %s %s" % (len(first_stages), args.end_avoid, first_stages[:4]))
    bad_ends = ["%s[%d] %s" % (args.scan_out, through + index, chain[-1])
                for index, chain in enumerate(own) if chain and avoid.search(chain[-1])]
    report.result("chain ends", not bad_ends, "the top's chains ending on a synchronizer first stage %s" % bad_ends)

    # Wiring through the tiles and through the top's own flops
    reached = repeater_reach(components, nets)

    def joined(source, target):
        return source is not None and target is not None and target in reached(source)

    broken = []
    for column in range(columns):
        upper, lower = "u_tile_%d" % column, "u_tile_%d" % (column + columns)
        for index, tile_chain in enumerate(sorted(tile_chains)):
            chain = column * len(tile_chains) + index
            hops = [(("PIN", "%s[%d]" % (args.scan_in, chain)), (upper, "%s[%d]" % (args.scan_in, tile_chain))),
                    ((upper, "%s[%d]" % (args.scan_out, tile_chain)), (lower, "%s[%d]" % (args.scan_in, tile_chain))),
                    ((lower, "%s[%d]" % (args.scan_out, tile_chain)), ("PIN", "%s[%d]" % (args.scan_out, chain)))]
            for source, target in hops:
                if not joined(nets.get(source), nets.get(target)):
                    broken.append("chain %d from %s %s to %s %s" % (chain, *source, *target))
                    break
    for index, members in enumerate(own):
        chain = through + index
        expected = nets.get(("PIN", "%s[%d]" % (args.scan_in, chain)))
        for name in members:
            if name not in components:
                broken.append("chain %d: %s not in the layout" % (chain, name))
                break
            if not joined(expected, nets.get((name, "SI"))):
                broken.append("chain %d at %s" % (chain, name))
                break
            expected = nets.get((name, "QN"))
        else:
            if not joined(expected, nets.get(("PIN", "%s[%d]" % (args.scan_out, chain)))):
                broken.append("chain %d does not reach %s[%d]" % (chain, args.scan_out, chain))
    report.result("chain wiring", lengths and not broken, "%d of %d chains wired from %s to %s; faults %s"
                  % (len(lengths) - len(broken), len(lengths), args.scan_in, args.scan_out, broken[:4]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF")
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--tile-master", required=True)
    parser.add_argument("--tiles", type=int, required=True)
    parser.add_argument("--channel-limit", type=float, required=True)
    parser.add_argument("--spine-height", type=float, required=True)
    parser.add_argument("--lane-widths", required=True, help="port:bits per lane, space separated")
    parser.add_argument("--lane-ports", required=True, help="pattern of every lane port name")
    parser.add_argument("--top-layer", required=True)
    parser.add_argument("--strap-layer", required=True)
    parser.add_argument("--strap-pitch", type=float, required=True)
    parser.add_argument("--strap-first", type=float, required=True)
    parser.add_argument("--strap-width", type=float, required=True)
    parser.add_argument("--chain-file", required=True, help="the top's own chains")
    parser.add_argument("--tile-chain-file", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--max-length", type=int, required=True)
    parser.add_argument("--end-avoid", required=True)
    parser.add_argument("--scan-in", required=True)
    parser.add_argument("--scan-out", required=True)
    parser.add_argument("--routed", action="store_true", help="check the signal wires as well")
    args = parser.parse_args()

    print("reading %s" % args.def_file, flush=True)
    macros, layer_order = parse_lef(args.lef + [args.tile_lef])
    design, text = read_def(args.def_file)
    via_layers = parse_via_layers(args.lef, text)
    tile_pins = parse_macro_pins([args.tile_lef], args.tile_master)
    need(tile_pins, "%s has no signal pins of %s" % (args.tile_lef, args.tile_master))
    chains = read_chains(args.chain_file)
    tile_chains = read_chains(args.tile_chain_file)

    report = Report()
    boxes = check_tiles(report, design, macros, tile_pins, args)
    check_lane_ports(report, design, boxes, args)
    check_layers(report, design, layer_order, via_layers, args)
    if boxes:
        check_straps(report, design, boxes, args)
    else:
        report.result("M7 straps", False, "no tiles to align the straps to")
    check_scan(report, design, chains, tile_chains, args)
    if report.failures:
        print("check_floorplan_unit: %d checks failed: %s" % (report.failures, ", ".join(report.failed)))
        return 1
    print("check_floorplan_unit: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
