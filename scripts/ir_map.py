#!/usr/bin/env python3
"""Static IR maps from sign-off's voltage files"""

import argparse
import csv
import sys

from ir_picture import colour, framed

SUPPLY_V = 0.7
SCALE = 1.25
LIMIT_PCT = 3.0
MAP_WIDTH_PX = 800


def read_rail(path, rail):
    """Return (x, y, drop in V) for each pin in a voltage file."""
    points = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        needed = ("Instance", "X location", "Y location", "Voltage")
        if any(name not in (reader.fieldnames or []) for name in needed):
            sys.exit(f"ir_map: {path} lacks one of the columns {needed}")
        for row in reader:
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (TypeError, ValueError):
                sys.exit(f"ir_map: unreadable line in {path}: {row}")
            drop = SUPPLY_V - volts if rail == "VDD" else volts
            points.append((row["Instance"], x, y, drop))
    if not points:
        sys.exit(f"ir_map: {path} holds no pins")
    return points


def draw(points, path, full_scale_v, cell_um, title, notes):
    """Draw the worst drop in each square of cell_um, scaled to about MAP_WIDTH_PX across."""
    xs = [p[1] for p in points]
    ys = [p[2] for p in points]
    x0, y0 = min(xs), min(ys)
    columns = int((max(xs) - x0) / cell_um) + 1
    rows = int((max(ys) - y0) / cell_um) + 1
    worst = [[None] * columns for _ in range(rows)]
    for _, x, y, drop in points:
        column = int((x - x0) / cell_um)
        row = rows - 1 - int((y - y0) / cell_um)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop
    zoom = max(1, round(MAP_WIDTH_PX / columns))
    pixels = []
    for row in worst:
        line = []
        for value in row:
            line.extend(((0, 0, 0) if value is None else colour(value / full_scale_v)) * zoom)
        pixels.extend([line] * zoom)
    if any(value is None for row in worst for value in row):
        notes = list(notes) + ["Black squares hold no pins."]
    framed(path, pixels, columns * zoom, rows * zoom, full_scale_v, SUPPLY_V, title, notes)


def main():
    parser = argparse.ArgumentParser(description="IR maps at 1.25 times power-virus power")
    parser.add_argument("--level", action="append", nargs=4, metavar=("NAME", "IR_FOLDER", "LIMIT_PCT", "RUN_NAME"),
                        required=True, help="a level's sign-off ir folder, its share of the drop at virus power "
                        "and the name of the run for the maps' titles")
    parser.add_argument("--out", required=True, help="folder for the maps and the summary")
    parser.add_argument("--cell-um", type=float, default=1.0)
    args = parser.parse_args()

    # Map each level and rail
    total_pct = {"VDD": 0.0, "VSS": 0.0}
    failed = False
    lines = []
    for name, folder, limit, run_name in args.level:
        for rail in ("VDD", "VSS"):
            points = read_rail(f"{folder}/{rail}.voltage.csv", rail)
            worst = max(points, key=lambda p: p[3])
            at_virus_pct = 100.0 * worst[3] / SUPPLY_V
            scaled_pct = SCALE * at_virus_pct
            total_pct[rail] += scaled_pct
            title = [f"{name} {rail} static IR drop at {SCALE:g} times power-virus power",
                     f"Worst {1000 * SCALE * worst[3]:.2f} mV ({scaled_pct:.3f}% of {SUPPLY_V:g} V) at "
                     f"({worst[1]:.2f}, {worst[2]:.2f}) um, {at_virus_pct:.3f}% at virus power",
                     f"Run {run_name}"]
            notes = [f"Red is the level's share of the limit, {SCALE * float(limit):.2f}% at {SCALE:g} times "
                     f"virus power, and above."]
            draw([(i, x, y, SCALE * d) for i, x, y, d in points], f"{args.out}/{name}_{rail}.png",
                 SCALE * float(limit) / 100.0 * SUPPLY_V, args.cell_um, title, notes)
            state = "PASS" if at_virus_pct <= float(limit) else "FAIL"
            failed |= state == "FAIL"
            lines.append(f"{state} {name} {rail}: worst {1000 * worst[3]:.2f} mV ({at_virus_pct:.3f}%) at virus power, "
                         f"{scaled_pct:.3f}% at {SCALE} times, at {worst[0]} ({worst[1]:.2f}, {worst[2]:.2f}) um, "
                         f"limit {float(limit):.2f}% at virus power")

    # Add the levels' worst drops
    for rail in ("VDD", "VSS"):
        state = "PASS" if total_pct[rail] <= LIMIT_PCT else "FAIL"
        failed |= state == "FAIL"
        lines.append(f"{state} sum {rail}: {total_pct[rail]:.3f}% at {SCALE} times virus power, limit {LIMIT_PCT}%")
    with open(f"{args.out}/ir_summary.txt", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
