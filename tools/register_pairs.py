#!/usr/bin/env python3
"""Register pairs of the head's and release 2.2's register blocks, read from two equivalence reports."""
import argparse
import json
import os
import re
import sys


def fail(message):
    print(f"register pairs: could not check, {message}")
    sys.exit(1)


def read_job(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        fail(f"{path} cannot be read ({error})")
    if report.get("verdict") != "EQUIVALENT":
        fail(f"{path} gives {report.get('verdict')}, not EQUIVALENT")
    registers = report.get("registers")
    stores = report.get("counted", {}).get("stores")
    if not registers or not stores:
        fail(f"{path} holds no register pairs")
    if registers.get("unpaired") != [0, 0] or registers.get("paired") != stores[0] or stores[0] != stores[1]:
        fail(f"{path} pairs {registers.get('paired')} of {stores} registers")

    # Name each reference register by the net that it drives
    nets = {}
    with open(os.path.join(folder, "in", "ref.v")) as file:
        text = file.read()
    for match in re.finditer(r"\)\s+(\S+)\s+\((?:[^;]*?)\.Q\(([^()]+)\)", text):
        nets[match.group(1)] = match.group(2).strip()
    return registers, nets


def order_key(name):
    match = re.fullmatch(r"_(\d+)_\[(\d+)\]", name)
    return (int(match.group(1)), int(match.group(2))) if match else None


def turn_of(registers, golden):
    # Tell whether a pair is turned, where a cut list still shows it
    # The report lists the turned registers in the order of their numbers.
    turned = registers["turned"]
    if golden in turned:
        return True
    if len(turned) == registers["turned_count"]:
        return False
    own = order_key(golden)
    last = order_key(turned[-1]) if turned else None
    if own and last and own < last:
        return False
    return None


def flag_pair(registers, flag):
    for golden, candidate in registers["renamed"]:
        if candidate == flag or candidate.startswith(flag + "$") or candidate.startswith(flag + "["):
            return golden, candidate
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--head", required=True, help="job folder of the netlist against the head's RTL")
    parser.add_argument("--release", required=True, help="job folder of the netlist against release 2.2's RTL")
    parser.add_argument("--flag", required=True, help="the head's flag register")
    parser.add_argument("--release-flag", required=True, help="release 2.2's flag register")
    args = parser.parse_args()

    head, head_nets = read_job(args.head)
    release, release_nets = read_job(args.release)
    for name, registers in (("head", head), ("release 2.2", release)):
        print(f"register pairs: {name}: {registers['paired']} registers paired, {registers['renamed_count']} of them under "
              f"other names, {registers['turned_count']} turned")

    # Find the flag's partner in both jobs
    head_pair = flag_pair(head, args.flag)
    release_pair = flag_pair(release, args.flag)
    if not head_pair or not release_pair:
        fail(f"{args.flag} is not among the listed pairs")
    head_golden, candidate = head_pair
    release_golden, _ = release_pair
    head_net = head_nets.get(head_golden.split("[")[0])
    release_net = release_nets.get(release_golden.split("[")[0])
    if head_net != args.flag:
        fail(f"the head's {head_golden} drives {head_net}, not {args.flag}")
    if release_net != args.release_flag:
        fail(f"release 2.2's {release_golden} drives {release_net}, not {args.release_flag}")

    head_turn = turn_of(head, head_golden)
    release_turn = turn_of(release, release_golden)
    if head_turn is None or release_turn is None:
        fail(f"the turn of {candidate} is cut from a report")

    # Compare the turn of every other listed pair
    release_by_candidate = {candidate: golden for golden, candidate in release["renamed"]}
    compared = 0
    differ = []
    for golden, partner in head["renamed"]:
        other = release_by_candidate.get(partner)
        if partner == candidate or other is None:
            continue
        first = turn_of(head, golden)
        second = turn_of(release, other)
        if first is None or second is None:
            continue
        compared += 1
        if first != second:
            differ.append(partner)

    print(f"register pairs: {args.flag} ({candidate}) pairs {args.release_flag} of release 2.2 "
          f"{'inverted' if head_turn != release_turn else 'as it is'}")
    print(f"register pairs: {compared} other listed pairs compared, {len(differ)} inverted")
    count_step = head["turned_count"] - release["turned_count"]
    flag_step = int(head_turn) - int(release_turn)
    status = 0
    if head_turn == release_turn:
        print(f"FAIL {args.flag} pairs {args.release_flag} as it is, not inverted")
        status = 1
    if differ:
        print(f"FAIL other registers pair inverted: {' '.join(differ)}")
        status = 1
    if count_step != flag_step:
        print(f"FAIL the complement counts differ by {count_step}, the flag accounts for {flag_step}")
        status = 1
    if status == 0:
        print(f"PASS {args.flag} is the one register that pairs inverted")
    sys.exit(status)


if __name__ == "__main__":
    main()
