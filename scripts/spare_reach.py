#!/usr/bin/env python3
"""Spare reach from class slacks and gate trials."""

import argparse
import csv
import statistics
import sys
from pathlib import Path

SLACK_COLUMNS = ["class", "endpoint", "start", "launch", "capture", "slack_ps", "x_um", "y_um"]
CELL_COLUMNS = ["class", "endpoint", "cell", "x_um", "y_um"]
TRIAL_COLUMNS = ["trial", "level", "mode", "class", "subject", "master", "axis", "distance_um", "placed_um",
                 "wire_before_um", "wire_um", "violations", "before_ps", "after_ps", "cost_ps", "gate_ps"]
BINS = [25, 50, 75, 100, 150, 200, 300]
SERVED = [10, 20]


class ReachError(Exception):
    pass


def read_table(path, columns):
    if not path.is_file():
        raise ReachError(f"{path} is missing")
    with path.open() as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != columns:
            raise ReachError(f"{path}: header {header} is not {columns}")
        rows = []
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(columns):
                raise ReachError(f"{path} line {number}: {len(fields)} fields, {len(columns)} expected")
            rows.append(dict(zip(columns, fields)))
    if not rows:
        raise ReachError(f"{path} holds no rows")
    return rows


def number(row, key, path):
    try:
        return float(row[key])
    except ValueError:
        raise ReachError(f"{path}: cannot read {key} '{row[key]}'") from None


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[round(fraction * (len(ordered) - 1))]


def histogram(slacks):
    counts = [0] * (len(BINS) + 1)
    for slack in slacks:
        counts[sum(slack >= edge for edge in BINS)] += 1
    return counts


def fit(points):
    distances = {round(distance) for distance, _ in points}
    if len(distances) < 3:
        raise ReachError(f"a fit needs three distances, got {sorted(distances)}")
    count = len(points)
    sum_x = sum(x for x, _ in points)
    sum_y = sum(y for _, y in points)
    sum_xx = sum(x * x for x, _ in points)
    sum_xy = sum(x * y for x, y in points)
    slope = (count * sum_xy - sum_x * sum_y) / (count * sum_xx - sum_x ** 2)
    intercept = (sum_y - slope * sum_x) / count
    worst = max(y - (intercept + slope * x) for x, y in points)
    return intercept, slope, worst


def reach(slack, floor, intercept, slope):
    budget = slack - floor - intercept
    return None if budget < 0 else budget / slope


def show(value):
    return "none" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slacks", nargs="+", required=True, help="LEVEL=TSV of class slacks")
    parser.add_argument("--floors", nargs="+", required=True, help="LEVEL=PS that a change must keep")
    parser.add_argument("--spare-vt", nargs="+", required=True, help="LEVEL:CLASS=VT of the class's spares")
    parser.add_argument("--trials", nargs="+", required=True, help="trial result files")
    parser.add_argument("--out", required=True, help="prefix of the tables written")
    args = parser.parse_args()

    floors = {level: float(value) for level, value in (item.split("=") for item in args.floors)}
    spare_vt = dict(item.split("=") for item in args.spare_vt)

    # Read the trials and fit each level, mode and threshold
    trials = []
    for name in args.trials:
        path = Path(name)
        for row in read_table(path, TRIAL_COLUMNS):
            row["placed"] = number(row, "placed_um", path)
            row["cost"] = number(row, "cost_ps", path)
            if int(row["violations"]) != 0:
                raise ReachError(f"{path}: the trial's route left {row['violations']} violations")
            row["vt"] = row["master"].rsplit("_", 1)[1]
            row["key"] = row["trial"].split("_")[0]
            trials.append(row)
    fits = {}
    net_fits = {}
    for row in trials:
        group = (row["level"], row["mode"], row["vt"])
        fits.setdefault(group, []).append((row["placed"], row["cost"]))
        net_fits.setdefault(group + (row["key"],), []).append((row["placed"], row["cost"]))
    fits = {group: fit(points) for group, points in fits.items()}
    net_fits = {group: fit(points) for group, points in net_fits.items()}
    print(f"spare reach: {len(trials)} trials")
    with open(f"{args.out}_fits.tsv", "w") as handle:
        handle.write("# Gate cost fits, written by scripts/spare_reach.py\n")
        handle.write("level\tmode\tvt\ttrial\tpoints\tgate_ps\twire_ps_per_um\tworst_above_ps\n")
        for group in sorted(net_fits) + sorted(fits):
            points = len([row for row in trials if (row["level"], row["mode"], row["vt"]) == group[:3]
                          and (len(group) == 3 or row["key"] == group[3])])
            intercept, slope, worst = net_fits[group] if len(group) == 4 else fits[group]
            label = group[3] if len(group) == 4 else "all"
            handle.write(f"{group[0]}\t{group[1]}\t{group[2]}\t{label}\t{points}\t{intercept:.1f}\t{slope:.2f}\t{worst:.1f}\n")
            if label == "all":
                print(f"spare reach: {group[0]} {group[1]} {group[2]}: cost {intercept:.1f} ps + {slope:.2f} ps/um "
                      f"x d, up to {worst:.1f} ps above")

    # Summarize each class and derive its reach
    lines = []
    header = ["level", "class", "endpoints", "worst_ps", "median_ps"] + \
        [f"below_{edge}" for edge in BINS] + [f"from_{BINS[-1]}"] + \
        ["end_x_um", "end_y_um", "logic_x_um", "logic_y_um", "vt", "budget_worst_ps", "budget_median_ps",
         "insert_reach_worst_um", "insert_reach_median_um", "costliest_reach_worst_um",
         "replace_reach_worst_um", "replace_reach_median_um"] + \
        [f"served_{distance}_um" for distance in SERVED] + [f"served_{distance}_um_costliest" for distance in SERVED]
    for item in args.slacks:
        level, name = item.split("=")
        path = Path(name)
        rows = read_table(path, SLACK_COLUMNS)
        cells = read_table(path.with_suffix(".cells.tsv"), CELL_COLUMNS)
        floor = floors[level]
        classes = list(dict.fromkeys(row["class"] for row in rows))
        for name_of_class in classes:
            members = [row for row in rows if row["class"] == name_of_class]
            slacks = [number(row, "slack_ps", path) for row in members]
            xs = [number(row, "x_um", path) for row in members]
            ys = [number(row, "y_um", path) for row in members]
            logic = [row for row in cells if row["class"] == name_of_class]
            if not logic:
                raise ReachError(f"{path.with_suffix('.cells.tsv')}: no cells of {name_of_class}")
            logic_x = [float(row["x_um"]) for row in logic]
            logic_y = [float(row["y_um"]) for row in logic]
            vt = spare_vt.get(f"{level}:{name_of_class}")
            if vt is None:
                raise ReachError(f"no spare threshold given for {level}:{name_of_class}")
            worst = min(slacks)
            median = statistics.median(slacks)
            insert = fits.get((level, "insert", vt))
            if insert is None:
                raise ReachError(f"no insert trials of {level} at {vt}")
            costliest = [value for group, value in net_fits.items() if group[:3] == (level, "insert", vt)]
            costliest_reach = [reach(worst, floor, intercept, slope) for intercept, slope, _ in costliest]
            replace = fits.get((level, "replace", vt))
            record = [level, name_of_class, str(len(slacks)), f"{worst:.1f}", f"{median:.1f}"] + \
                [str(count) for count in histogram(slacks)] + \
                [f"{min(xs):.1f}-{max(xs):.1f}", f"{min(ys):.1f}-{max(ys):.1f}",
                 f"{percentile(logic_x, 0.05):.1f}-{percentile(logic_x, 0.95):.1f}",
                 f"{percentile(logic_y, 0.05):.1f}-{percentile(logic_y, 0.95):.1f}", vt,
                 f"{worst - floor:.1f}", f"{median - floor:.1f}",
                 show(reach(worst, floor, *insert[:2])), show(reach(median, floor, *insert[:2])),
                 "none" if None in costliest_reach else show(min(costliest_reach)),
                 show(reach(worst, floor, *replace[:2])) if replace else "--",
                 show(reach(median, floor, *replace[:2])) if replace else "--"]

            # Count the endpoints that one added gate at each distance leaves above the floor
            worst_net = max(costliest, key=lambda value: value[0] + value[1] * SERVED[-1])
            for intercept, slope in (insert[:2], worst_net[:2]):
                for distance in SERVED:
                    served = sum(slack - floor >= intercept + slope * distance for slack in slacks)
                    record.append(str(served))
            lines.append(record)
            print(f"spare reach: {level} {name_of_class:20s} {len(slacks):5d} endpoints, worst {worst:+.1f} ps, "
                  f"median {median:+.1f} ps, {vt} insert reach {record[20]} / {record[21]} um, "
                  f"replace {record[23]} / {record[24]} um, served at {' and '.join(map(str, SERVED))} um: "
                  f"{' and '.join(record[25:27])}")
    with open(f"{args.out}.tsv", "w") as handle:
        handle.write("# Spare reach by class, written by scripts/spare_reach.py\n")
        handle.write("\t".join(header) + "\n")
        for record in lines:
            handle.write("\t".join(record) + "\n")
    print(f"spare reach: wrote {args.out}.tsv and {args.out}_fits.tsv")


if __name__ == "__main__":
    try:
        main()
    except (ReachError, KeyError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
