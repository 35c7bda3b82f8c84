#!/usr/bin/env python3
"""Untouched nets that an ECO's route moved"""

import argparse
import collections
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
STATEMENT = re.compile(r"^(\S+)\s+(?:(?:TAPER|TAPERRULE \S+|STYLE \d+|MASK \d+)\s+)*(\(.*)$")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_nets(path):
    """Nets of a DEF: name -> (routing statements, instances, use)."""
    nets = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"could not read {path}: {error.strerror}")
    with handle:
        in_nets = False
        name = None
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not in_nets:
                in_nets = text.startswith("NETS ")
                continue
            if text.startswith("END NETS"):
                break
            if name is None:
                if not text:
                    continue
                if not text.startswith("- "):
                    fail(f"{path}:{number}: unparsed line in NETS: {text[:80]}")
                name = text.split()[1].replace("\\", "")
                header = []
                statements = []
                routing = False
            if text.startswith("- ") and not header:
                header.append(text)
            elif re.match(r"^(\+ (ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s", text):
                routing = True
                body = re.sub(r"^(\+ (ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s+", "", text).rstrip(";").strip()
                if not STATEMENT.match(body):
                    fail(f"{path}:{number}: unparsed wiring of {name}: {text[:80]}")
                statements.append(body)
            elif not routing:
                header.append(text)
            elif text != ";":
                fail(f"{path}:{number}: unparsed wiring of {name}: {text[:80]}")
            if text.endswith(";"):
                joined = " ".join(header)
                instances = {inst for inst, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", joined.split(" + ")[0])}
                instances.discard("PIN")
                use = re.search(r"\+ USE (\w+)", joined)
                nets[name] = (statements, instances, use.group(1) if use else "SIGNAL")
                name = None
        if not in_nets:
            fail(f"{path} has no NETS section")
        if name is not None:
            fail(f"{path}: net {name} does not end")
    return nets


def special_nets(path):
    """The lines of a DEF's SPECIALNETS section."""
    lines = []
    with open(path) as handle:
        inside = False
        for line in handle:
            inside = inside or line.startswith("SPECIALNETS ")
            if inside:
                lines.append(line)
                if line.startswith("END SPECIALNETS"):
                    break
    if not lines:
        fail(f"{path} has no SPECIALNETS section")
    return lines


def segments(statements):
    """Layer and end points of each statement, with * resolved."""
    result = []
    for body in statements:
        layer, rest = STATEMENT.match(body).groups()
        points = []
        for x, y in POINT.findall(rest.split(" RECT ")[0]):
            previous = points[-1] if points else (0, 0)
            points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
        result.append((layer, points))
    return result


def length(statements):
    total = 0
    for _, points in segments(statements):
        if len(points) == 2:
            total += abs(points[1][0] - points[0][0]) + abs(points[1][1] - points[0][1])
    return total


def cells_of(statements, pitch):
    """Grid cells of the given pitch that the wiring runs through."""
    cells = set()
    for _, points in segments(statements):
        if not points:
            continue
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        for column in range(min(xs) // pitch, max(xs) // pitch + 1):
            for row in range(min(ys) // pitch, max(ys) // pitch + 1):
                cells.add((column, row))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the routed start")
    parser.add_argument("result", help="DEF of the ECO's last route")
    parser.add_argument("--changed", required=True, help="nets that the ECO changed, one a line")
    parser.add_argument("--max-moved", type=int, required=True, help="untouched nets allowed to move")
    parser.add_argument("--near-um", type=float, default=2.0, help="distance that makes a neighbour")
    parser.add_argument("--long-um", type=float, default=100.0, help="routed length that makes a long net")
    parser.add_argument("--out", help="table of the untouched nets that moved")
    parser.add_argument("--exact", action="store_true",
                        help="also fail unless every changed net and no other is routed anew, no net is gone "
                             "and the special nets are unchanged, as a change in metal requires")
    args = parser.parse_args()

    start = read_nets(args.start)
    result = read_nets(args.result)
    try:
        changed = {line.strip().replace("\\", "") for line in open(args.changed) if line.strip()}
    except OSError as error:
        fail(f"could not read {args.changed}: {error.strerror}")
    missing = sorted(changed - set(result))
    if missing:
        fail(f"{len(missing)} changed nets are not in {args.result}, such as {missing[:3]}")
    print(f"eco moved nets: {len(start)} nets in {args.start}, {len(result)} in {args.result}, "
          f"{len(changed)} changed")

    # Compare the wiring of every start net
    new = [name for name in result if name not in start]
    moved = [name for name in result if name in start
             and collections.Counter(result[name][0]) != collections.Counter(start[name][0])]
    untouched = sorted(set(moved) - changed)
    print(f"eco moved nets: {len(new) + len(moved)} nets routed anew ({len(new)} new, {len(moved)} start nets), "
          f"{len(untouched)} of them untouched")

    # Sort the untouched ones by kind
    pitch = 1000
    near_cells = int(args.near_um * 1000 / pitch + 0.999)
    changed_cells = set()
    changed_instances = set()
    for name in changed:
        changed_cells |= cells_of(result[name][0], pitch)
        if name in start:
            changed_cells |= cells_of(start[name][0], pitch)
        changed_instances |= result[name][1]
    kinds = collections.Counter()
    layers = collections.Counter()
    rows = []
    for name in untouched:
        before, instances, use = start[name]
        after = result[name][0]
        difference = list((collections.Counter(before) - collections.Counter(after)).elements()) \
            + list((collections.Counter(after) - collections.Counter(before)).elements())
        moved_cells = cells_of(difference, pitch)
        reach = {(column + dx, row + dy) for column, row in moved_cells
                 for dx in range(-near_cells, near_cells + 1) for dy in range(-near_cells, near_cells + 1)}
        net_layers = sorted({layer for layer, _ in segments(difference)})
        row = {
            "net": name,
            "use": use,
            "shares_cell": bool(instances & changed_instances),
            "near": bool(reach & changed_cells),
            "start_um": length(before) / 1000,
            "result_um": length(after) / 1000,
            "layers": ",".join(net_layers),
        }
        rows.append(row)
        kinds["clock" if use == "CLOCK" else "signal"] += 1
        kinds["shares a cell with a changed net"] += row["shares_cell"]
        kinds[f"within {args.near_um:g} um of a changed net"] += row["near"]
        kinds[f"at least {args.long_um:g} um long"] += row["start_um"] >= args.long_um
        layers.update(net_layers)
    for kind, count in kinds.items():
        print(f"eco moved nets:   {kind}: {count}")
    if layers:
        print("eco moved nets:   layers: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))

    if args.out:
        with open(args.out, "w") as out:
            out.write("net\tuse\tshares_cell\tnear\tstart_um\tresult_um\tlayers\n")
            for row in rows:
                out.write(f"{row['net']}\t{row['use']}\t{int(row['shares_cell'])}\t{int(row['near'])}\t"
                          f"{row['start_um']:.3f}\t{row['result_um']:.3f}\t{row['layers']}\n")

    clock_moved = [name for name in untouched if start[name][2] == "CLOCK"]
    print(f"eco moved nets: {len(clock_moved)} clock nets moved")
    if args.exact:
        gone = sorted(set(start) - set(result))
        same = sorted(name for name in changed if name in start and name not in moved)
        specials_equal = special_nets(args.start) == special_nets(args.result)
        print(f"eco moved nets: {len(changed) - len(same)} of {len(changed)} changed nets routed anew, "
              f"{len(gone)} nets gone, special nets {'unchanged' if specials_equal else 'changed'}")
        if gone:
            fail(f"{len(gone)} start nets are gone, such as {gone[:3]}")
        unnamed = sorted(set(new) - changed)
        if unnamed:
            fail(f"{len(unnamed)} new nets are not among the changed ones, such as {unnamed[:3]}")
        if same:
            fail(f"{len(same)} changed nets kept their start wiring, such as {same[:3]}")
        if not specials_equal:
            fail(f"the special nets of {args.result} differ from those of {args.start}")

    if len(untouched) > args.max_moved:
        fail(f"{len(untouched)} untouched nets moved, over the limit of {args.max_moved}, such as {untouched[:3]}")
    print(f"PASS {len(untouched)} untouched nets moved, within the limit of {args.max_moved}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
