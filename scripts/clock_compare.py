#!/usr/bin/env python3
"""Compare a changed layout's clock figures with its release's."""
import argparse
import re
import sys
from pathlib import Path

CHECK_HEADER = ["clock", "mode", "corner", "registers", "clock_gates", "block_pins", "tree_pins", "insertion_min_ps",
                "insertion_mean_ps", "insertion_max_ps", "skew_ps", "skew_limit_ps", "worst_slew_ps", "slew_limit_ps",
                "worst_slew_pin"]
FLAT_CLOCKS = ["clk", "reg_clk"]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def number(text, path, name):
    try:
        return float(text)
    except ValueError:
        fail(f"{path} gives {name} as {text!r}")


def read_check(path, lines):
    """Skew and worst clock slew of each clock from the clock tree check."""
    figures = {}
    header = lines[0].split("\t")
    if header != CHECK_HEADER:
        fail(f"{path} has no clock check header")
    for line in lines[1:]:
        row = dict(zip(header, line.split("\t")))
        if len(row) != len(header):
            fail(f"{path} has a short row: {line}")
        figures[(row["clock"], "skew")] = number(row["skew_ps"], path, "skew_ps")
        figures[(row["clock"], "clock slew")] = number(row["worst_slew_ps"], path, "worst_slew_ps")
    return figures


def read_flat(path, lines):
    """Skew across the unit, worst skew within a tile and worst clock slew from flat timing."""
    values = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 2:
            fail(f"{path} has a row that is not a figure: {line}")
        values[fields[0]] = number(fields[1], path, fields[0])
    figures = {}
    for clock in FLAT_CLOCKS:
        for name, key in (("unit skew", f"{clock}_unit_skew"), ("clock slew", f"{clock}_worst_slew_ps")):
            if key not in values:
                fail(f"{path} has no {key}")
            figures[(clock, name)] = values[key]
        tiles = [value for key, value in values.items() if re.fullmatch(rf"{clock}_u_tile_\d+_skew", key)]
        if tiles:
            figures[(clock, "tile skew")] = max(tiles)
    if not any(name == "tile skew" for _, name in figures):
        fail(f"{path} gives no skew within a tile")
    return figures


def read_run(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    lines = [line.rstrip("\n") for line in path.read_text().splitlines() if line.strip()]
    if not lines:
        fail(f"{path} is empty")
    if lines[0] == "figure\tvalue":
        return "flat", read_flat(path, lines)
    return "check", read_check(path, lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair", nargs=2, action="append", required=True, metavar=("RELEASE", "CHANGED"),
                        help="a run's table from the release and from the changed layout")
    parser.add_argument("--limit-ps", type=float, required=True, help="the rise allowed in any figure")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Pair every figure of each run
    rows = []
    for release_path, changed_path in args.pair:
        run = Path(changed_path).stem
        if Path(release_path).stem != run:
            fail(f"{release_path} and {changed_path} are not the same run")
        kind, release = read_run(release_path)
        changed_kind, changed = read_run(changed_path)
        if changed_kind != kind or sorted(changed) != sorted(release):
            fail(f"{changed_path} does not give the figures of {release_path}")
        corner = run.rsplit("_", 1)[-1]
        for clock, name in sorted(release):
            before, after = release[(clock, name)], changed[(clock, name)]
            rows.append((kind, run, corner, clock, name, before, after, after - before))

    # Write the table
    with open(args.out, "w") as table:
        table.write("source\trun\tclock\tfigure\trelease_ps\tchanged_ps\tchange_ps\n")
        for kind, run, _, clock, name, before, after, change in rows:
            table.write(f"{kind}\t{run}\t{clock}\t{name}\t{before:.1f}\t{after:.1f}\t{change:+.1f}\n")

    # Give the worst of each figure at each corner
    worst = {}
    for kind, _, corner, clock, name, before, after, _ in rows:
        key = (kind, corner, name)
        old = worst.get(key, (float("-inf"), float("-inf")))
        worst[key] = (max(old[0], before), max(old[1], after))
    for (kind, corner, name), (before, after) in sorted(worst.items()):
        print(f"clock compare: {kind} at {corner}, worst {name} {before:.1f} ps in the release, {after:.1f} ps changed")

    # Fail on every figure that rose by more than the limit
    moved = [row for row in rows if abs(row[7]) >= 0.05]
    risen = [row for row in rows if row[7] > args.limit_ps + 1e-9]
    for kind, run, _, clock, name, before, after, change in moved:
        verdict = "FAIL" if change > args.limit_ps + 1e-9 else "moved"
        print(f"{verdict} {kind} {run} {clock} {name} from {before:.1f} to {after:.1f} ps ({change:+.1f} ps)")
    print(f"clock compare: {len(rows)} figures of {len(args.pair)} runs, {len(moved)} moved, "
          f"{len(risen)} rose by more than {args.limit_ps:g} ps")
    if risen:
        sys.exit(1)
    print("PASS clock compare")


if __name__ == "__main__":
    main()
