#!/usr/bin/env python3
"""Scan chain faults for the flush self-test"""

import argparse
import csv
import re
import sys

SI_PATTERN = re.compile(r"\.SI\(([^)]*)\)")


def chain_instance(path, chain, position):
    with open(path, newline="") as file:
        for row in csv.DictReader(file, delimiter="\t"):
            if row["chain"] == str(chain) and row["position"] == str(position):
                return row["instance"]
    sys.exit(f"break_chain: {path} has no chain {chain} position {position}")


def scan_input(text, instance):
    """Give the span of an instance's SI net in the netlist text."""
    # The netlist escapes a name that holds dots or brackets.
    plain = re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", instance)
    name = re.escape(instance if plain else "\\" + instance)
    found = list(re.finditer(r"^\s*\w+\s+" + name + r"\s+\(", text, re.MULTILINE))
    if len(found) != 1:
        sys.exit(f"break_chain: {len(found)} instances named {instance}")
    start = found[0].end()
    end = text.index(");", start)
    connections = list(SI_PATTERN.finditer(text, start, end))
    if len(connections) != 1:
        sys.exit(f"break_chain: {instance} has {len(connections)} SI connections")
    return connections[0].span(1)


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one scan chain broken.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list of the netlist")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True)
    parser.add_argument("--cross", type=int, help="swap the scan inputs with this chain's flop at the same position")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.netlist) as file:
        text = file.read()

    # Leave one flop's scan input open
    instance = chain_instance(args.chains, args.chain, args.position)
    start, end = scan_input(text, instance)
    if args.cross is None:
        text = text[:start] + text[end:]
        print(f"break_chain: chain {args.chain} is open at position {args.position}, {instance}")

    # Swap two flops' scan inputs
    else:
        other = chain_instance(args.chains, args.cross, args.position)
        other_start, other_end = scan_input(text, other)
        spans = sorted([(start, end, text[other_start:other_end]), (other_start, other_end, text[start:end])])
        for span_start, span_end, net in reversed(spans):
            text = text[:span_start] + net + text[span_end:]
        print(f"break_chain: chains {args.chain} and {args.cross} cross at position {args.position}, "
              f"{instance} and {other}")

    with open(args.out, "w") as file:
        file.write(text)
    print(f"break_chain: wrote {args.out}")


if __name__ == "__main__":
    main()
