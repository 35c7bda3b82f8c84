#!/usr/bin/env python3
"""Account of a level's virus power from its sign-off run.

tile: the tile's power by kind of cell, by module and by cell size, from the
power check's table of instances and the run's netlist.
unit: the top's power by crossing group (from scripts/power_crossings.tcl)
and by kind of cell, and the largest load on each tile output group.
"""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

VDD = 0.7
CONTEXT_FF = 30.0

# Kinds of cell by name, as the layout flows name them
KINDS = [
    ("clock tree", r"^clkbuf"),
    ("repair buffers", r"^(rebuffer|split|wire|max_cap|max_length|remap)"),
    ("hold buffers", r"^hold[0-9]+$"),
    ("output port buffers", r"^output[0-9]+$"),
    ("input port buffers", r"^input[0-9]+$"),
    ("slew repair buffers", r"^load_slew"),
    ("spares", r"^spare_"),
    ("scan and test buffers", r"^(scan_out_buffer|test_mode_buffer)"),
]
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}

# Crossing groups, as the plan names them
GROUPS = [
    ("load A data", r"^load_a_data"),
    ("load B data", r"^load_b_data"),
    ("load valid", r"^load_[ab]_valid$"),
    ("load ready", r"^load_[ab]_ready$"),
    ("store data", r"^store_data"),
    ("store mask", r"^store_mask"),
    ("store valid", r"^store_valid$"),
    ("store_ready", r"^store_ready$"),
    ("segment inputs", r"^seg_"),
    ("lane status", r"^lane_"),
    ("scan", r"^scan_"),
    ("reset and test", r"^(rst_n|test_mode)$"),
]


class AccountError(Exception):
    pass


def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise AccountError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise AccountError(f"{path}:{number}: {len(fields)} fields")
            try:
                rows[fields[0]] = (fields[1],) + tuple(float(value) for value in fields[2:])
            except ValueError as error:
                raise AccountError(f"{path}:{number}: {error}") from error
    if not rows:
        raise AccountError(f"{path}: no instances")
    return rows


def kind_of(name, cell):
    for kind, pattern in KINDS:
        if re.search(pattern, name):
            return kind
    if cell.startswith(("SDFH", "DFF", "SDFL")):
        return "registers"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "taps and fill"
    return "logic"


def module_of(name):
    match = re.match(r"(u_[a-z_]+?)(\.|$)", name)
    return match.group(1) if match else None


def read_netlist(path):
    """Drivers and loads of each net of a flat netlist of the kit's cells."""
    text = Path(path).read_text()
    masters, drives, loads = {}, collections.defaultdict(list), collections.defaultdict(list)
    for match in re.finditer(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        masters[name] = cell
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            (drives if pin in OUTPUT_PINS else loads)[net.strip()].append(name)
    if not masters:
        raise AccountError(f"{path}: no cells of the kit")
    outputs = collections.defaultdict(list)
    for net, drivers in drives.items():
        for driver in drivers:
            outputs[driver].append(net)
    return masters, outputs, loads


def tile_account(args):
    instances = read_instances(args.instances)
    report = json.loads(Path(args.report).read_text())
    figures = report.get("figures", {})
    for figure in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw"):
        if figure not in figures:
            raise AccountError(f"{args.report}: no figure {figure}")
    total = sum(row[4] for row in instances.values()) * 1e3
    if abs(total - figures["power_mw"]) > 0.001:
        raise AccountError(f"instances add up to {total:.4f} mW, the report gives {figures['power_mw']:.4f}")
    masters, outputs, loads = read_netlist(args.netlist)
    registers = {name for name, cell in masters.items() if cell.startswith(("SDFH", "DFF", "ICG"))}

    # A gate belongs to the module whose registers most of its loads reach
    sys.setrecursionlimit(200000)
    owners = {}

    def owner(name):
        if name in owners:
            return owners[name]
        owners[name] = None
        votes = collections.Counter()
        for net in outputs.get(name, []):
            if not loads.get(net):
                votes["output ports"] += 1
            for load in loads.get(net, []):
                if load in registers or module_of(load):
                    votes[module_of(load) or "other registers"] += 1
                else:
                    found = owner(load)
                    if found:
                        votes[found] += 1
        owners[name] = votes.most_common(1)[0][0] if votes else "output ports"
        return owners[name]

    kinds = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    modules = collections.defaultdict(lambda: [0, 0.0])
    sizes = collections.defaultdict(lambda: [0, 0.0])
    for name, (cell, internal, switching, leakage, total_w) in instances.items():
        kind = kind_of(name, cell)
        entry = kinds[kind]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        if kind in ("registers",):
            place = (module_of(name) or "other") + " registers"
        elif kind == "logic" and name in masters:
            place = owner(name) + " gates"
        else:
            place = kind
        modules[place][0] += 1
        modules[place][1] += total_w
        match = re.match(r"([A-Za-z0-9]+?)x([0-9p]+f?)_ASAP7_75t_(R|L|SL)$", cell)
        if match:
            size = (match.group(1), "x" + match.group(2), match.group(3))
            sizes[size][0] += 1
            sizes[size][1] += total_w

    lines = [f"# Virus power of the tile by kind of cell, module and size, from {args.instances}",
             "# written by scripts/power_account.py tile", ""]
    lines.append(f"sign-off figures: power {figures['power_mw']:.4f} mW, clock {figures['clock_power_mw']:.4f}, "
                 f"sequential {figures['sequential_power_mw']:.4f}, combinational "
                 f"{figures['combinational_power_mw']:.4f} mW")
    lines.append("")
    lines.append("kind\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw")
    for kind, (count, internal, switching, leakage) in sorted(kinds.items(), key=lambda item: -sum(item[1][1:])):
        lines.append(f"{kind}\t{count}\t{internal * 1e3:.4f}\t{switching * 1e3:.4f}\t{leakage * 1e3:.4f}\t"
                     f"{(internal + switching + leakage) * 1e3:.4f}")
    lines.append("")
    lines.append("module\tcells\ttotal_mw")
    for place, (count, power) in sorted(modules.items(), key=lambda item: -item[1][1]):
        if power > 0:
            lines.append(f"{place}\t{count}\t{power * 1e3:.4f}")
    lines.append("")
    lines.append("function\tsize\tthreshold\tcells\ttotal_mw")
    for (function, size, threshold), (count, power) in sorted(sizes.items(), key=lambda item: -item[1][1])[:args.top]:
        lines.append(f"{function}\t{size}\t{threshold}\t{count}\t{power * 1e3:.4f}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[3:]))


def group_of(pin):
    for group, pattern in GROUPS:
        if re.search(pattern, pin):
            return group
    return "other"


def unit_account(args):
    instances = read_instances(args.instances)
    activity = {}
    with open(args.activity) as handle:
        for line in handle:
            match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
            if match:
                activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if not activity:
        raise AccountError(f"{args.activity}: no activities")
    crossing_cells = set()
    groups = collections.defaultdict(lambda: collections.defaultdict(float))
    with open(args.crossings) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["tile", "pin", "direction", "step", "cell", "master", "internal_w", "switching_w", "net",
                    "pin_ff", "wire_ff", "tile_pin_ff", "density"]
        if header != expected:
            raise AccountError(f"{args.crossings}: unexpected header {header}")
        rows = [line.rstrip("\n").split("\t") for line in handle]
    if not rows:
        raise AccountError(f"{args.crossings}: no crossings")
    for number, fields in enumerate(rows, 2):
        if len(fields) != len(expected):
            raise AccountError(f"{args.crossings}:{number}: {len(fields)} fields")
        tile, pin, direction, step, cell, master = fields[:6]
        pins, wire, tile_pins = (float(value) for value in fields[9:12])
        # Power and activity are those of the power check itself
        internal = switching = density = 0.0
        if cell not in ("-", tile):
            if cell not in instances:
                raise AccountError(f"{args.crossings}:{number}: {cell} is not in {args.instances}")
            internal, switching = instances[cell][1], instances[cell][2]
        if direction == "output" and master == "vix_tile":
            key = f"{tile}.{pin}"
            if key not in activity:
                raise AccountError(f"{args.activity}: no activity for {key}")
            density = activity[key]
        entry = groups[group_of(pin)]
        if step == "0" and cell != "-":
            entry["crossings"] += 1
        if cell != "-" and master != "vix_tile":
            if cell in crossing_cells:
                continue
            crossing_cells.add(cell)
        if direction == "input" and cell != "-" and master != "vix_tile":
            total = pins + wire
            share = (lambda part: switching * part / total) if total > 0 else (lambda part: 0.0)
            entry["wire_mw"] += share(wire) * 1e3
            entry["tile_pin_mw"] += share(tile_pins) * 1e3
            entry["wire_ff"] += wire
            if cell.startswith("input"):
                entry["driver_internal_mw"] += internal * 1e3
                entry["driver_other_pins_mw"] += share(pins - tile_pins) * 1e3
            else:
                entry["repair_buffers"] += 1
                entry["repair_internal_mw"] += internal * 1e3
                entry["repair_other_pins_mw"] += share(pins - tile_pins) * 1e3
        elif direction == "output" and master == "vix_tile":
            # Switching of a net that a tile drives is the tile's, at its 30 fF
            entry["wire_ff"] += wire
            entry["tile_driven_mw"] += 0.5 * (pins + wire) * 1e-15 * VDD * VDD * density * 1e3
            entry["tile_context_mw"] += 0.5 * CONTEXT_FF * 1e-15 * VDD * VDD * density * 1e3
        elif direction == "output":
            entry["load_cells"] += 1
            entry["load_internal_mw"] += internal * 1e3
            entry["load_switching_mw"] += switching * 1e3
    columns = ["crossings", "wire_ff", "wire_mw", "tile_pin_mw", "driver_internal_mw", "driver_other_pins_mw",
               "repair_buffers", "repair_internal_mw", "repair_other_pins_mw", "load_cells", "load_internal_mw",
               "load_switching_mw", "tile_driven_mw", "tile_context_mw"]
    lines = [f"# The top's virus power by crossing group, from {args.crossings} and {args.instances}",
             "# written by scripts/power_account.py unit; mW at TT, capacitance in fF", ""]
    lines.append("group\t" + "\t".join(columns) + "\ttop_mw")
    for group, _ in GROUPS + [("other", "")]:
        if group not in groups:
            continue
        entry = groups[group]
        top = sum(entry[name] for name in ("wire_mw", "tile_pin_mw", "driver_internal_mw", "driver_other_pins_mw",
                                            "repair_internal_mw", "repair_other_pins_mw", "load_internal_mw",
                                            "load_switching_mw"))
        lines.append(group + "\t" + "\t".join(f"{entry[name]:.4f}" if name.endswith(("mw", "ff")) else
                                               f"{entry[name]:.0f}" for name in columns) + f"\t{top:.4f}")
    kinds = collections.defaultdict(lambda: [0, 0.0])
    for name, (cell, internal, switching, leakage, total_w) in instances.items():
        kind = "crossing cells" if name in crossing_cells else kind_of(name, cell)
        kinds[kind][0] += 1
        kinds[kind][1] += total_w
    lines.append("")
    lines.append("kind\tcells\ttotal_mw")
    for kind, (count, power) in sorted(kinds.items(), key=lambda item: -item[1][1]):
        lines.append(f"{kind}\t{count}\t{power * 1e3:.4f}")
    lines.append(f"top's own\t{sum(count for count, _ in kinds.values())}\t"
                 f"{sum(power for _, power in kinds.values()) * 1e3:.4f}")
    if args.loads:
        worst = {}
        with open(args.loads) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != ["tile", "pin", "direction", "net", "total_ff"]:
                raise AccountError(f"{args.loads}: unexpected header {header}")
            for line in handle:
                tile, pin, direction, net, total = line.rstrip("\n").split("\t")
                group = re.sub(r"\[\d+\]$", "[*]", pin)
                if group not in worst or float(total) > worst[group][0]:
                    worst[group] = (float(total), f"{tile}/{pin}")
        if not worst:
            raise AccountError(f"{args.loads}: no tile outputs")
        lines.append("")
        lines.append(f"tile output group\tlargest load at SS (fF)\tpin\tover the context's {CONTEXT_FF:.0f} fF")
        for group, (total, pin) in sorted(worst.items()):
            lines.append(f"{group}\t{total:.1f}\t{pin}\t{'yes' if total > CONTEXT_FF else 'no'}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[3:]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    tile = commands.add_parser("tile")
    tile.add_argument("--instances", required=True)
    tile.add_argument("--netlist", required=True)
    tile.add_argument("--report", required=True)
    tile.add_argument("--top", type=int, default=25)
    tile.add_argument("--out", required=True)
    unit = commands.add_parser("unit")
    unit.add_argument("--instances", required=True)
    unit.add_argument("--crossings", required=True)
    unit.add_argument("--activity", required=True)
    unit.add_argument("--loads")
    unit.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        (tile_account if args.command == "tile" else unit_account)(args)
    except (AccountError, OSError, json.JSONDecodeError) as error:
        print(f"power account: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
