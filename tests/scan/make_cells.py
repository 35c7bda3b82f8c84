#!/usr/bin/env python3
"""Scan simulation cell models"""

import argparse
import re
import sys

CELL_PATTERN = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_[A-Z]+)\s+\S+\s*\(", re.MULTILINE)
MODULE_PATTERN = re.compile(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", re.MULTILINE | re.DOTALL)
DIRECTION_PATTERN = re.compile(r"^\s*(input|output)\s+([^;]+);", re.MULTILINE)
EMPTY_PATTERN = re.compile(r"^(TAPCELL|FILLER|DECAP)")
THRESHOLD_PATTERN = re.compile(r"_ASAP7_75t_(L|SL)$")


def read_models(paths):
    models = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        for name, ports, body in MODULE_PATTERN.findall(text):
            order = [port.strip() for port in ports.split(",") if port.strip()]
            directions = {}
            for direction, names in DIRECTION_PATTERN.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = direction
            missing = [port for port in order if port not in directions]
            if missing:
                sys.exit(f"make_cells: {path}: {name} declares no direction for {' '.join(missing)}")
            models[name] = [(port, directions[port]) for port in order]
    return models


def read_cells(paths):
    cells = set()
    for path in paths:
        with open(path) as file:
            cells.update(CELL_PATTERN.findall(file.read()))
    return cells


def wrapper(name, model_name, ports):
    lines = [f"module {name} ({', '.join(port for port, _ in ports)});"]
    for port, direction in ports:
        lines.append(f"  {direction} {port};")
    connections = ", ".join(f".{port}({port})" for port, _ in ports)
    lines.append(f"  {model_name} model ({connections});")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the modules that the kit's models lack for a netlist.")
    parser.add_argument("--model", action="append", required=True, help="kit model file")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    # Read the kit's models and the netlists' cells
    models = read_models(args.model)
    cells = read_cells(args.netlists)
    print(f"make_cells: {len(models)} kit models, {len(cells)} cell names in {len(args.netlists)} netlists")

    # Sort each cell into kit, empty or wrapped
    # An LVT or SLVT cell runs as its RVT twin, the same name with the R
    # suffix, since the kit models RVT cells only and each twin has the same
    # function.
    empty = []
    wrapped = []
    unknown = []
    for name in sorted(cells):
        if name in models:
            continue
        if EMPTY_PATTERN.match(name):
            empty.append(name)
            continue
        twin = THRESHOLD_PATTERN.sub("_ASAP7_75t_R", name)
        if twin != name and twin in models:
            wrapped.append((name, twin))
            continue
        unknown.append(name)
    if unknown:
        sys.exit(f"make_cells: no model for {' '.join(unknown)}")

    # Write the modules
    blocks = ["// Scan simulation cells", "", "`timescale 1ns/1ps", ""]
    for name in empty:
        blocks.append(f"module {name};\nendmodule\n")
    for name, twin in wrapped:
        blocks.append(wrapper(name, twin, models[twin]) + "\n")
    with open(args.out, "w") as file:
        file.write("\n".join(blocks))
    print(f"make_cells: {len(cells) - len(empty) - len(wrapped)} from the kit, "
          f"{len(wrapped)} wrapped, {len(empty)} without logic, in {args.out}")


if __name__ == "__main__":
    main()
