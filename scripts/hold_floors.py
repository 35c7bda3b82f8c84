#!/usr/bin/env python3
"""Hold floors of path classes on one layout"""

import argparse
import sys

from hold_margins import read_signoff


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
    parser.add_argument("slacks", help="the class table of make hold-classes-unit or hold-classes-tile")
    parser.add_argument("--signoff", help="a sign-off run whose own slacks are held to the own floors too")
    parser.add_argument("--tile", default="", help="pattern of the tile instances in the sign-off run")
    arguments = parser.parse_args()

    classes = read_rows(arguments.classes, ["class", "start", "end", "views", "own_floor_ps", "flat_floor_ps"])
    worst = {}
    for row in read_rows(arguments.slacks, ["class", "mode", "view", "slack_ps", "start", "end"]):
        key = (row["class"], row["view"])
        slack = float(row["slack_ps"])
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, row["mode"], row["start"], row["end"])

    # Take the sign-off run's own slacks as a view of their own
    # They are judged against the own floor, in every class that the own
    # view times.
    if arguments.signoff:
        for name, slack in read_signoff(arguments.signoff, classes, arguments.tile).items():
            worst[(name, "signoff")] = (slack, None, None, None)

    # Judge each class in every view that has a floor
    failures = 0
    judged = 0
    views = ("own", "flat", "signoff") if arguments.signoff else ("own", "flat")
    for row in classes:
        for view in views:
            floor = row[f"{'own' if view == 'signoff' else view}_floor_ps"]
            if floor == "-" or ("own" if view == "signoff" else view) not in row["views"].split(","):
                continue
            if (row["class"], view) not in worst:
                print(f"FAIL hold floors: {row['class']} has no {view} slack in {arguments.slacks}")
                failures += 1
                continue
            slack, mode, start, end = worst[(row["class"], view)]
            judged += 1
            where = f"both modes of {arguments.signoff}" if view == "signoff" else f"{mode}, {start} to {end}"
            line = f"hold floors: {row['class']:<24} {view:<7} {slack:7.1f} ps, floor {float(floor):5.1f} ps ({where})"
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
