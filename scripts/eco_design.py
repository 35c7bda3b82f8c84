#!/usr/bin/env python3
"""Write an ECO's design file, with every source path moved to its patched copy."""
import argparse
import json
import os
import sys


def move(path, source):
    moved = os.path.join(source, path)
    if not os.path.exists(moved):
        sys.exit(f"eco_design: {moved} is missing from the patched copy")
    return moved


def read_runs(path):
    runs = []
    with open(path) as file:
        for line in file:
            line = line.strip()
            if line and not line.startswith("#"):
                runs.append(line)
    return runs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--source", required=True, help="folder of the patched copy")
    parser.add_argument("--out", required=True)
    parser.add_argument("--runs", help="file of bench runs that the ECO adds, one plusargs entry a line")
    args = parser.parse_args()

    with open(args.design) as file:
        design = json.load(file)

    # Point the RTL, bench, cases and model at the copy
    design["files"] = [move(path, args.source) for path in design["files"]]
    design["inc"] = [move(path, args.source) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [move(path, args.source) for path in bench["files"]]
    bench["inc"] = [move(path, args.source) for path in bench["inc"]]
    bench["data"] = [move(path, args.source) for path in bench["data"]]
    design["model"] = move(design["model"], args.source)

    # Add the ECO's own bench runs
    added = read_runs(args.runs) if args.runs else []
    for run in added:
        if run in bench["plusargs"]:
            sys.exit(f"eco_design: {args.runs} repeats the run {run}")
        bench["plusargs"].append(run)

    with open(args.out, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")
    print(f"eco_design: {len(design['files'])} RTL and {len(bench['files'])} bench files in {args.source}, "
          f"{len(bench['plusargs'])} bench runs ({len(added)} added)")


if __name__ == "__main__":
    main()
