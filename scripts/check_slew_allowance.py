#!/usr/bin/env python3
"""Slew charges against the tile's allowance."""

import argparse
import re
import sys


def read_charges(path):
    """Return {mode: {group: ps}} from a charges file."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit("check_slew_allowance: cannot read %s: %s" % (path, error))
    modes = {}
    mode = None
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        opening = re.fullmatch(r"set tile_slew_charges\((\w+)\) \{", text)
        if opening and mode is None:
            mode = opening.group(1)
            if mode in modes:
                sys.exit("check_slew_allowance: %s:%d gives mode %s twice" % (path, number, mode))
            modes[mode] = {}
            continue
        if text == "}" and mode is not None:
            mode = None
            continue
        entry = re.fullmatch(r"(\S+)\s+(\d+)", text)
        if entry and mode is not None:
            modes[mode][entry.group(1)] = int(entry.group(2))
            continue
        sys.exit("check_slew_allowance: %s:%d cannot be read: %s" % (path, number, line))
    if mode is not None:
        sys.exit("check_slew_allowance: %s ends inside mode %s" % (path, mode))
    if not modes:
        sys.exit("check_slew_allowance: %s gives no charges" % path)
    return modes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--charges", required=True, help="measured charges")
    parser.add_argument("--allowance", required=True, help="the grade's allowance")
    args = parser.parse_args()

    print("reading %s and %s" % (args.charges, args.allowance), flush=True)
    charges = read_charges(args.charges)
    allowance = read_charges(args.allowance)
    failures = 0
    for mode in sorted(set(charges) | set(allowance)):
        measured = charges.get(mode)
        allowed = allowance.get(mode)
        if measured is None or allowed is None:
            print("FAIL mode %s: only in %s" % (mode, args.allowance if measured is None else args.charges))
            failures += 1
            continue
        for group in sorted(set(measured) | set(allowed)):
            if group not in measured or group not in allowed:
                print("FAIL %s %s: the group is only in %s"
                      % (mode, group, args.allowance if group not in measured else args.charges))
                failures += 1
            elif measured[group] > allowed[group]:
                print("FAIL %s %s: measured %d ps, allowance %d ps" % (mode, group, measured[group], allowed[group]))
                failures += 1
            else:
                print("PASS %s %s: measured %d ps, allowance %d ps" % (mode, group, measured[group], allowed[group]))
    if failures:
        print("check_slew_allowance: %d groups outside the allowance" % failures)
        return 1
    print("check_slew_allowance: every charge is within the allowance")
    return 0


if __name__ == "__main__":
    sys.exit(main())
