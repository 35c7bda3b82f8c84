#!/usr/bin/env python3
"""Register pairs of a netlist and a release's RTL, read from equivalence reports."""
import argparse
import json
import os
import re
import sys


def fail(message):
    print(f"register pairs: {message}")
    sys.exit(1)


def read_report(folder, verdict):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        fail(f"{path} cannot be read ({error})")
    if report.get("verdict") != verdict:
        fail(f"{path} gives {report.get('verdict')}, not {verdict}")
    return report


def reference_nets(folder):
    # Name each reference register by the net that its output drives
    nets = {}
    with open(os.path.join(folder, "in", "ref.v")) as file:
        text = file.read()
    for match in re.finditer(r"\)\s+(\S+)\s+\((?:[^;]*?)\.Q\(([^()]+)\)", text):
        nets[match.group(1)] = match.group(2).strip()
    return nets


def net_bit(nets, register):
    # Turn a register bit such as _60_[5] into the bit of its net
    match = re.fullmatch(r"(\S+?)\[(\d+)\]", register)
    cell, bit = (match.group(1), int(match.group(2))) if match else (register, 0)
    net = nets.get(cell)
    if net is None:
        return None
    span = re.fullmatch(r"(\S+)\s*\[(\d+):(\d+)\]", net)
    if span:
        return f"{span.group(1)}[{int(span.group(3)) + bit}]"
    if re.fullmatch(r"[\w$]+", net):
        return f"{net}[{bit}]"
    return net if bit == 0 else f"{net} bit {bit}"


def check_paired(report, folder):
    registers = report.get("registers")
    stores = report.get("counted", {}).get("stores")
    if not registers or not stores:
        fail(f"{folder} holds no register pairs")
    if registers.get("unpaired") != [0, 0] or registers.get("paired") != stores[0] or stores[0] != stores[1]:
        fail(f"{folder} pairs {registers.get('paired')} of {stores} registers")
    return registers


def strict(folder):
    report = read_report(folder, "EQUIVALENT")
    registers = check_paired(report, folder)
    nets = reference_nets(folder)
    listed = registers.get("renamed", [])
    for golden, candidate in listed:
        print(f"pair\t{golden}\t{net_bit(nets, golden) or '-'}\t{candidate}")
    print(f"{registers['paired']} registers paired one to one, {registers['renamed_count']} under other names "
          f"({len(listed)} listed), {registers['turned_count']} held as the complement")


def copies(pairs_folder, proof_folder):
    read_report(proof_folder, "EQUIVALENT")
    path = os.path.join(pairs_folder, "report.json")
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        fail(f"{path} cannot be read ({error})")

    # Without copies the paired job passes as it stands
    if report.get("verdict") == "EQUIVALENT":
        strict(pairs_folder)
        return
    codes = {reason.get("code") for reason in report.get("reasons", [])}
    if report.get("verdict") != "INCONCLUSIVE" or codes != {"unmatched-registers"}:
        fail(f"{path} gives {report.get('verdict')} for {sorted(codes)}, not unmatched registers alone")
    diagnosis = report.get("diagnosis", {})
    if diagnosis.get("failing") or diagnosis.get("suspects"):
        fail(f"{path} lists points that differ")

    # Pair every copy with the register it merges with
    stores = report.get("counted", {}).get("stores")
    unmatched = diagnosis.get("unmatched", [])
    nets = reference_nets(pairs_folder)
    originals = set()
    for entry in unmatched:
        match = re.fullmatch(r"merged with (\S+)", entry.get("cause", ""))
        if entry.get("design") != "candidate" or not match:
            fail(f"{entry.get('design')} register {entry.get('register')} has no partner ({entry.get('cause')})")
        original = net_bit(nets, match.group(1))
        if original is None:
            fail(f"{entry['register']} merges with {match.group(1)}, which is no register of the reference")
        originals.add(original)
        print(f"copy\t{entry['register']}\t{match.group(1)}\t{original}")
    if not stores or not unmatched or stores[1] - stores[0] != len(unmatched):
        fail(f"{len(unmatched)} copies are listed, but the designs hold {stores} registers")
    print(f"{len(unmatched)} copies paired with {len(originals)} originals, "
          f"{stores[0]} registers in the release and {stores[1]} in the netlist")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pairing", choices=["strict", "copies"])
    parser.add_argument("folders", nargs="+", help="the paired job's folder, then for copies the free job's")
    args = parser.parse_args()
    if args.pairing == "strict" and len(args.folders) == 1:
        strict(args.folders[0])
    elif args.pairing == "copies" and len(args.folders) == 2:
        copies(*args.folders)
    else:
        fail("strict takes one job folder, copies two")


if __name__ == "__main__":
    main()
