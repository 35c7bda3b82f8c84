#!/usr/bin/env python3
"""Scan chain lengths"""

import argparse
import csv
import re
import sys

FLOP_PATTERN = re.compile(r"^\s*(?:SDF|DFF)\w*_ASAP7_75t_[A-Z]+\s", re.MULTILINE)


def read_chains(path):
    lengths = {}
    with open(path, newline="") as file:
        rows = csv.reader(file, delimiter="\t")
        header = next(rows, None)
        if header != ["chain", "position", "instance"]:
            sys.exit(f"chain_lengths: {path}: unexpected header {header}")
        for number, row in enumerate(rows, start=2):
            if len(row) != 3 or not row[0].isdigit() or not row[1].isdigit():
                sys.exit(f"chain_lengths: {path}:{number}: cannot read {row}")
            chain, position = int(row[0]), int(row[1])
            if position != lengths.get(chain, 0):
                sys.exit(f"chain_lengths: {path}:{number}: chain {chain} skips to position {position}")
            lengths[chain] = position + 1
    if sorted(lengths) != list(range(len(lengths))):
        sys.exit(f"chain_lengths: {path}: chains are not numbered from 0 without gaps")
    return [lengths[chain] for chain in sorted(lengths)]


def check_flops(netlist, lengths, chains_path):
    """Refuse a netlist with flops that its chain list leaves out."""
    with open(netlist) as file:
        count = len(FLOP_PATTERN.findall(file.read()))
    if count != sum(lengths):
        sys.exit(f"chain_lengths: {netlist} has {count} flops, {chains_path} chains {sum(lengths)}")
    print(f"chain_lengths: all {count} flops of {netlist} are on a chain")


def main():
    parser = argparse.ArgumentParser(description="Write the length of every scan chain of a level.")
    parser.add_argument("--tile", required=True, help="chain list of the tile")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--unit", help="chain list of the top's own chains")
    parser.add_argument("--unit-netlist")
    parser.add_argument("--columns", type=int, default=4, help="tile columns of the top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the tile's chains
    tile = read_chains(args.tile)
    check_flops(args.tile_netlist, tile, args.tile)
    lengths = list(tile)

    # Chain each tile chain through both tiles of a column, then add the top's own
    # Unit chain 8 k + c runs through chain c of tile k and then of tile k + 4.
    if args.unit:
        if not args.unit_netlist:
            sys.exit("chain_lengths: --unit needs --unit-netlist")
        unit = read_chains(args.unit)
        check_flops(args.unit_netlist, unit, args.unit)
        lengths = [2 * length for _ in range(args.columns) for length in tile] + unit

    with open(args.out, "w") as file:
        for chain, length in enumerate(lengths):
            file.write(f"{chain} {length}\n")
    print(f"chain_lengths: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops in {args.out}")


if __name__ == "__main__":
    main()
