#!/usr/bin/env python3
"""Hold margins by path class."""
import argparse
import fnmatch
import os
import re
import sys


def read_rows(path, header):
    rows = []
    with open(path) as file:
        lines = [line.rstrip("\n") for line in file if line.strip() and not line.startswith("#")]
    if not lines or lines[0].split("\t") != header:
        sys.exit(f"FAIL {path} has no header {' '.join(header)}")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            sys.exit(f"FAIL {path} has a row of {len(fields)} fields: {line}")
        rows.append(dict(zip(header, fields)))
    return rows


def read_slacks(path):
    slacks = {}
    for row in read_rows(path, ["class", "mode", "view", "slack_ps", "start", "end"]):
        key = (row["class"], row["view"])
        slack = float(row["slack_ps"])
        if key not in slacks or slack < slacks[key][0]:
            slacks[key] = (slack, row["mode"])
    return slacks


def floor(value):
    return None if value == "-" else float(value)


def kind(name, side, tile):
    """Kind of a path's start or end, named as the class list names them."""
    if "/" not in name:
        return ("port", name)
    if tile and re.match(tile, name):
        return ("tile",)
    if side == "end":
        return (f"register:{name.rsplit('/', 1)[1]}",)
    return ("register",)


def matches(pattern, found):
    if pattern.startswith("port:"):
        return found[0] == "port" and fnmatch.fnmatchcase(found[1], pattern[5:])
    if pattern == "register" and found[0].startswith("register:"):
        return found[0][9:] not in ("SI", "SE")
    return found == (pattern,)


def read_signoff(run, classes, tile):
    """Worst hold slack by class in the sign-off run's own tables, one path for each end."""
    slacks = {}
    for mode in ("func", "shift"):
        path = os.path.join(run, "timing", mode, "FF", "sta.tsv")
        if not os.path.exists(path):
            sys.exit(f"FAIL {path} is missing")
        ends = 0
        with open(path) as file:
            for line in file:
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack" or fields[1] != "min":
                    continue
                if len(fields) != 7:
                    sys.exit(f"FAIL {path} has a slack row of {len(fields)} fields: {line.strip()}")
                ends += 1
                slack = float(fields[4]) * 1000
                start = kind(fields[6], "start", tile)
                end = kind(fields[5], "end", tile)
                found = [row["class"] for row in classes if matches(row["start"], start) and matches(row["end"], end)]
                if not found:
                    sys.exit(f"FAIL {path}: {fields[6]} to {fields[5]} falls in no class")
                name = found[0]
                if name not in slacks or slack < slacks[name]:
                    slacks[name] = slack
        if ends == 0:
            sys.exit(f"FAIL {path} holds no hold slack")
    return slacks


def text(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--classes", required=True)
    parser.add_argument("--layout", action="append", required=True, help="NAME=CLASS_TABLE=SIGNOFF_RUN")
    parser.add_argument("--skip", action="append", default=[],
                        help="LAYOUT:CLASS_PATTERN, a layout whose stage timed those classes against another reference")
    parser.add_argument("--tile", default=r"u_tile_[0-9]+/", help="pattern of the tile instances, empty for none")
    parser.add_argument("--level", default="top", help="the level, as the table's title names it")
    parser.add_argument("--target", default="hold-margins-unit", help="the make target that writes the table")
    parser.add_argument("--signoff-judges", action="store_true",
                        help="judge the own view by the lower of its slack and the sign-off run's own")
    parser.add_argument("--out", required=True)
    parser.add_argument("--detail", required=True)
    arguments = parser.parse_args()

    classes = read_rows(arguments.classes, ["class", "start", "end", "views", "own_floor_ps", "flat_floor_ps"])
    layouts = []
    for entry in arguments.layout:
        parts = entry.split("=")
        if len(parts) != 3:
            sys.exit(f"FAIL --layout {entry} is not NAME=CLASS_TABLE=SIGNOFF_RUN")
        name, table, run = parts
        print(f"hold margins: {name} from {table} and {run}")
        layouts.append((name, read_slacks(table), read_signoff(run, classes, arguments.tile)))
    skips = []
    for entry in arguments.skip:
        layout, _, pattern = entry.partition(":")
        if layout not in [name for name, _, _ in layouts] or not pattern:
            sys.exit(f"FAIL --skip {entry} names no layout and class pattern")
        if not any(fnmatch.fnmatchcase(row["class"], pattern) for row in classes):
            sys.exit(f"FAIL --skip {entry} matches no class")
        skips.append((layout, pattern))

    def counted(layout, name):
        return not any(layout == skip and fnmatch.fnmatchcase(name, pattern) for skip, pattern in skips)

    # Derive each class's margin
    # A view with a floor judges the class. The change is the stage slack
    # less the judged slack, and the margin takes the larger change of the
    # layouts and the larger margin of the views. The same margin with the
    # sign-off run's slacks in place of the own view is kept beside it,
    # since its timer treats the outputs' reference arrival more kindly.
    rows = []
    for row in classes:
        name = row["class"]
        floors = {"own": floor(row["own_floor_ps"]), "flat": floor(row["flat_floor_ps"])}
        detail = {"class": name, "floors": floors, "layouts": {}, "changes": {}}
        margins = []
        for view, view_floor in floors.items():
            if view_floor is None:
                continue
            changes = []
            for layout, slacks, signoff in layouts:
                if not counted(layout, name):
                    continue
                stage = slacks.get((name, "stage"))
                judged = slacks[(name, view)][0] if (name, view) in slacks else None
                if stage is None:
                    sys.exit(f"FAIL {layout} has no stage slack for {name}")
                if view == "own" and arguments.signoff_judges and judged is not None and name in signoff:
                    judged = min(judged, signoff[name])
                if judged is not None:
                    changes.append(stage[0] - judged)
            if changes:
                detail["changes"][view] = max(changes)
                margins.append((view_floor + max(changes), view))
            elif view in row["views"].split(","):
                sys.exit(f"FAIL no layout has a {view} slack for {name}")
        for layout, slacks, signoff in layouts:
            detail["layouts"][layout] = {view: (slacks[(name, view)][0] if (name, view) in slacks else None)
                                         for view in ("stage", "own", "flat")}
            detail["layouts"][layout]["signoff"] = signoff.get(name)
        signoff_changes = [slacks[(name, "stage")][0] - signoff[name]
                           for layout, slacks, signoff in layouts if name in signoff and counted(layout, name)]
        signoff_margins = [margin for margin, view in margins if view != "own"]
        if floors["own"] is not None and signoff_changes:
            signoff_margins.append(floors["own"] + max(signoff_changes))
        detail["signoff_margin"] = max(signoff_margins) if signoff_margins else floors["own"]
        # Keep at least the own floor
        # A stage kinder than the judging view gives a negative change, and
        # the repair never aims below the floor that the top keeps itself.
        if margins and max(margins)[0] >= floors["own"]:
            detail["margin"], detail["set_by"] = max(margins)
        else:
            detail["margin"], detail["set_by"] = floors["own"], "floor"
        rows.append(detail)

    # Write the margin table
    names = [layout for layout, _, _ in layouts]
    with open(arguments.out + ".new", "w") as file:
        file.write(f"# Hold margins of the {arguments.level} by path class\n")
        file.write(f"# generated by scripts/hold_margins.py (make {arguments.target}), do not edit\n")
        file.write("#\n")
        file.write(f"# Worst hold slack at FF from the class tables of {' and '.join(names)}. A change is the\n")
        file.write("# stage slack less the slack in the view that judges the class, the larger of the layouts.\n")
        file.write("# margin_ps is the floor plus the change in the view that sets it (set_by); a class that\n")
        file.write("# no view judges, or whose margin would fall below its own floor, keeps its own floor.\n")
        if arguments.signoff_judges:
            file.write("# The own view's slack is the lower of its own and the sign-off run's.\n")
        for layout, pattern in skips:
            file.write(f"# {layout} is not counted for {pattern}: its stage timed them against another reference.\n")
        file.write("class\town_floor_ps\town_change_ps\tflat_floor_ps\tflat_change_ps\tmargin_ps\tset_by\n")
        for detail in rows:
            file.write("\t".join([detail["class"], text(detail["floors"]["own"]), text(detail["changes"].get("own")),
                                  text(detail["floors"]["flat"]), text(detail["changes"].get("flat")),
                                  text(detail["margin"]), detail["set_by"]]) + "\n")
    os.replace(arguments.out + ".new", arguments.out)

    # Write the slacks behind each margin
    with open(arguments.detail, "w") as file:
        header = ["class"]
        for layout in names:
            header += [f"{layout}_{view}_ps" for view in ("stage", "own", "flat", "signoff")]
        header += ["own_change_ps", "flat_change_ps", "margin_ps", "set_by", "signoff_margin_ps"]
        file.write("\t".join(header) + "\n")
        for detail in rows:
            fields = [detail["class"]]
            for layout in names:
                fields += [text(detail["layouts"][layout][view]) for view in ("stage", "own", "flat", "signoff")]
            fields += [text(detail["changes"].get("own")), text(detail["changes"].get("flat")),
                       text(detail["margin"]), detail["set_by"], text(detail["signoff_margin"])]
            file.write("\t".join(fields) + "\n")
    for detail in rows:
        print(f"hold margins: {detail['class']:<24} {text(detail['margin']):>6} ps, set by {detail['set_by']}")
    print(f"hold margins: wrote {arguments.out} and {arguments.detail}")


if __name__ == "__main__":
    main()
