#!/usr/bin/env python3
"""Hold floors of the top's path classes on one layout"""

import argparse
import sys


def read_rows(path, header):
    with open(path) as file:
        lines = [line.rstrip("\n") for line in file if line.strip() and not line.startswith("#")]
    if not lines or lines[0].split("\t") != header:
        sys.exit(f"FAIL {path} has no header {' '.join(header)}")
    rows = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            sys.exit(f"FAIL {path} has a row of {len(fields)} fields: {line}")
        rows.append(dict(zip(header, fields)))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("classes", help="the class list with each view's floor")
    parser.add_argument("slacks", help="the class table of make hold-classes-unit")
    arguments = parser.parse_args()

    classes = read_rows(arguments.classes, ["class", "start", "end", "views", "own_floor_ps", "flat_floor_ps"])
    worst = {}
    for row in read_rows(arguments.slacks, ["class", "mode", "view", "slack_ps", "start", "end"]):
        key = (row["class"], row["view"])
        slack = float(row["slack_ps"])
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, row["mode"], row["start"], row["end"])

    # Judge each class in every view that has a floor
    failures = 0
    judged = 0
    for row in classes:
        for view in ("own", "flat"):
            floor = row[f"{view}_floor_ps"]
            if floor == "-" or view not in row["views"].split(","):
                continue
            if (row["class"], view) not in worst:
                print(f"FAIL hold floors: {row['class']} has no {view} slack in {arguments.slacks}")
                failures += 1
                continue
            slack, mode, start, end = worst[(row["class"], view)]
            judged += 1
            line = (f"hold floors: {row['class']:<24} {view:<4} {slack:7.1f} ps, floor {float(floor):5.1f} ps "
                    f"({mode}, {start} to {end})")
            if slack < float(floor):
                print("FAIL " + line)
                failures += 1
            else:
                print(line)
    if judged == 0:
        sys.exit("FAIL hold floors: no class has a floor")
    if failures:
        sys.exit(f"FAIL hold floors: {failures} of {judged} class floors missed")
    print(f"PASS hold floors: {judged} class floors kept")


if __name__ == "__main__":
    main()
