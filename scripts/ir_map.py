#!/usr/bin/env python3
"""Static IR maps from sign-off's voltage files"""

import argparse
import csv
import struct
import sys
import zlib

SUPPLY_V = 0.7
SCALE = 1.25
LIMIT_PCT = 3.0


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


def write_png(path, width, height, pixels):
    """Write an RGB picture with no library."""
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def colour(fraction):
    """Blue at no drop, through green and yellow, to red at the scale's top."""
    fraction = max(0.0, min(1.0, fraction))
    stops = [(0.0, (20, 30, 140)), (0.35, (20, 170, 90)), (0.7, (240, 210, 30)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def draw(points, path, full_scale_v, cell_um):
    """Draw the worst drop in each square of cell_um, four pixels a side."""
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
    zoom = 4
    pixels = []
    for row in worst:
        line = []
        for value in row:
            line.extend(((0, 0, 0) if value is None else colour(value / full_scale_v)) * zoom)
        pixels.extend([line] * zoom)
    write_png(path, columns * zoom, rows * zoom, pixels)


def main():
    parser = argparse.ArgumentParser(description="IR maps at 1.25 times power-virus power")
    parser.add_argument("--level", action="append", nargs=3, metavar=("NAME", "IR_FOLDER", "LIMIT_PCT"), required=True,
                        help="a level's sign-off ir folder and its share of the drop at virus power")
    parser.add_argument("--out", required=True, help="folder for the maps and the summary")
    parser.add_argument("--cell-um", type=float, default=1.0)
    args = parser.parse_args()

    # Map each level and rail
    total_pct = {"VDD": 0.0, "VSS": 0.0}
    failed = False
    lines = []
    for name, folder, limit in args.level:
        for rail in ("VDD", "VSS"):
            points = read_rail(f"{folder}/{rail}.voltage.csv", rail)
            worst = max(points, key=lambda p: p[3])
            at_virus_pct = 100.0 * worst[3] / SUPPLY_V
            scaled_pct = SCALE * at_virus_pct
            total_pct[rail] += scaled_pct
            draw([(i, x, y, SCALE * d) for i, x, y, d in points], f"{args.out}/{name}_{rail}.png",
                 SCALE * float(limit) / 100.0 * SUPPLY_V, args.cell_um)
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
