#!/usr/bin/env python3
# Bench results against the listed misses

import argparse
import re
import sys
from pathlib import Path

RESULT = re.compile(r"^(\S+)\s+(.+?)\s+(PASS|FAIL)\s+\S+s(?:\s+(\S+))?\s*$")
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")


def read_misses(path):
    # Read the listed misses: simulator, run and reason, a tab between each
    misses = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3 or not all(field.strip() for field in fields):
            raise SystemExit(f"bench misses: {path}:{number}: not simulator, run and reason: {line!r}")
        misses[(fields[0], fields[1])] = fields[2]
    return misses


def read_results(path):
    # Read the bench's closing table and its count line
    results = {}
    summary = None
    for line in path.read_text().splitlines():
        match = SUMMARY.match(line)
        if match:
            summary = (int(match.group(1)), int(match.group(2)))
            continue
        match = RESULT.match(line)
        if match:
            results[(match.group(1), match.group(2))] = match.group(3)
    return results, summary


def main():
    parser = argparse.ArgumentParser(description="compare the bench's results with its listed misses")
    parser.add_argument("--misses", type=Path, required=True)
    parser.add_argument("log", type=Path)
    args = parser.parse_args()
    if not args.log.is_file():
        print(f"bench misses: FAIL {args.log} is missing")
        return 1
    misses = read_misses(args.misses)
    results, summary = read_results(args.log)
    failures = []
    if summary is None:
        failures.append("the bench printed no count line")
    elif summary != (sum(r == "PASS" for r in results.values()), sum(r == "FAIL" for r in results.values())):
        failures.append(f"the count line {summary} does not match the {len(results)} results read")
    if not results:
        failures.append("no result read")
    for key, result in sorted(results.items()):
        listed = key in misses
        if result == "FAIL" and listed:
            print(f"bench misses: listed miss {key[0]} {key[1]}: {misses[key]}")
        elif result == "FAIL":
            failures.append(f"{key[0]} {key[1]} failed and is not listed")
        elif listed:
            failures.append(f"{key[0]} {key[1]} passed but is listed as a miss: take it off the list")
        else:
            print(f"bench misses: PASS {key[0]} {key[1]}")
    for key in sorted(set(misses) - set(results)):
        failures.append(f"{key[0]} {key[1]} is listed but did not run")
    for failure in failures:
        print(f"bench misses: FAIL {failure}")
    listed = sum(1 for key, result in results.items() if result == "FAIL" and key in misses)
    print(f"bench misses: {len(results)} results, {listed} listed misses, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
