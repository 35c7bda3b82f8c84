#!/usr/bin/env python3
# Workload power tables

import argparse
import json
import re
import sys
from pathlib import Path

MIN_ANNOTATED_PCT = 95.0
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]


def fail(message):
    print(f"workload power: FAIL {message}")
    sys.exit(1)


def write_config(args):
    # Swap the locked limits for the measurement ones
    source = Path(args.config or f"signoff/{args.level}.toml")
    locked = f'"signoff/{args.level}.limits.toml"'
    text = source.read_text()
    if text.count(locked) != 1:
        fail(f"{source} does not include {locked} exactly once")
    text = text.replace(locked, f'"signoff/{args.level}.workload.toml"')

    # Add the workload, its window and each tile's power under it
    lines = ["", "# measured workload", "[power]", f'workload = "{args.run}"',
             f'from_ns = "{args.window}_start_ns"', f'to_ns = "{args.window}_end_ns"']
    if args.tile_report:
        tile = read_run(Path(args.tile_report).parent)
        lines.append(f"macro_mw.vix_tile = {tile['power_mw']:.6f}")
        print(f"workload power: each vix_tile counts with {tile['power_mw']:.3f} mW from {args.tile_report}")
    Path(args.out).write_text(text + "\n".join(lines) + "\n")
    print(f"workload power: wrote {args.out} for the run {args.run}")


def read_run(folder):
    # Read the power check of one run
    report_path = folder / "report.json"
    if not report_path.is_file():
        fail(f"{report_path} is missing")
    report = json.loads(report_path.read_text())
    power = report.get("checks", {}).get("power")
    if not power:
        fail(f"{report_path} has no power check")
    if power.get("status") != "pass":
        fail(f"{report_path}: the power check did not pass ({power.get('status')})")
    row = {"level": report.get("top", "?")}
    for name in FIGURES:
        figure = power.get("figures", {}).get(name)
        if figure is None or figure.get("value") is None:
            fail(f"{report_path} has no figure {name}")
        row[name] = float(figure["value"])

    # Name the run and window from the check's own lines
    items = {item["name"]: item["text"] for item in power.get("items", [])}
    total = re.match(r"\S+ mW on the run (.+), mode", items.get("total", ""))
    if not total:
        fail(f"{report_path}: no run named in the total item")
    row["run"] = total.group(1)
    window = None
    for note in power.get("notes", []):
        window = re.match(r"activity is counted from ([0-9.]+) to ([0-9.]+) ns", note) or window
    if not window:
        fail(f"{report_path}: no activity window in the notes")
    row["from_ns"] = float(window.group(1))
    row["to_ns"] = float(window.group(2))

    # Take the annotated share from the pins left over
    pins = re.search(r"of ([0-9]+) pins", items.get("annotated", ""))
    left_path = folder / "power" / "unannotated.txt"
    if not pins or not left_path.is_file():
        fail(f"{report_path}: no annotated pin count or no {left_path}")
    total_pins = int(pins.group(1))
    left = sum(1 for line in left_path.read_text().splitlines() if line.strip())
    if total_pins == 0:
        fail(f"{report_path}: no pins")
    row["pins"] = total_pins
    row["annotated_pct"] = 100.0 * (total_pins - left) / total_pins
    return row


def summary(args):
    columns = ["level", "workload", "run", "from_ns", "to_ns", "window_ns", "power_mw", "clock_power_mw",
               "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "leakage_power_mw",
               "internal_power_mw", "switching_power_mw", "annotated_pct", "pins"]
    rows = []
    for entry in args.runs:
        workload, folder = entry.split("=", 1)
        row = read_run(Path(folder))
        row["workload"] = workload
        row["window_ns"] = row["to_ns"] - row["from_ns"]
        if abs(row["window_ns"] - row["workload_ns"]) > 1.0:
            fail(f"{folder}: window {row['window_ns']:.1f} ns against workload_ns {row['workload_ns']:.1f}")
        rows.append(row)
        print(f"workload power: {row['level']} {workload}: {row['power_mw']:.3f} mW over {row['window_ns']:.1f} ns, "
              f"{row['annotated_pct']:.2f}% of {row['pins']} pins annotated")

    # Write the table before judging it, so that a miss can be read
    with open(args.out, "w") as table:
        table.write("\t".join(columns) + "\n")
        for row in rows:
            cells = []
            for name in columns:
                value = row[name]
                cells.append(f"{value:.3f}" if isinstance(value, float) else str(value))
            table.write("\t".join(cells) + "\n")
    print(f"workload power: wrote {args.out}")

    low = [row for row in rows if row["annotated_pct"] < MIN_ANNOTATED_PCT]
    for row in low:
        print(f"workload power: {row['level']} {row['workload']} annotates {row['annotated_pct']:.2f}% of its pins, "
              f"below {MIN_ANNOTATED_PCT:.0f}%")
    if low:
        fail("annotated share below the limit")
    print("workload power: PASS")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    config = commands.add_parser("config")
    config.add_argument("--level", required=True)
    config.add_argument("--config", help="configuration to measure, default signoff/LEVEL.toml")
    config.add_argument("--run", required=True)
    config.add_argument("--window", required=True)
    config.add_argument("--tile-report")
    config.add_argument("--out", required=True)
    table = commands.add_parser("summary")
    table.add_argument("--out", required=True)
    table.add_argument("runs", nargs="+")
    args = parser.parse_args()
    if args.command == "config":
        write_config(args)
    else:
        summary(args)


if __name__ == "__main__":
    main()
