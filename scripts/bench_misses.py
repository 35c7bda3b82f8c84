#!/usr/bin/env python3
# Bench results against the listed misses

import argparse
import re
import sys
from pathlib import Path

# Result lines of tb/run_bench.sh and of tb/reset_spread.sh
FORMATS = {
    "bench": re.compile(r"^(\S+)\s+(.+?)\s+(PASS|FAIL)\s+\S+s(?:\s+(\S+))?\s*$"),
    "spread": re.compile(r"^(\S+)\s+(test_\S+)\s+(PASS|FAIL)(?:\s+(\S+))?\s*$"),
}
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")
CYCLES_ERROR = re.compile(r"ERROR .*: CYCLES reads (\d+), expected (\d+)$")
FAULT_COUNT = re.compile(r"ERROR: \S+: \d+ faults? in run \S+$")


def read_misses(path):
    # Read the listed misses: two names of the run and the reason, a tab between each
    misses = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3 or not all(field.strip() for field in fields):
            raise SystemExit(f"bench misses: {path}:{number}: not two names and a reason: {line!r}")
        misses[(fields[0], fields[1])] = fields[2]
    return misses


def read_results(path, pattern):
    # Read the result lines and the count line
    results = {}
    summary = None
    for line in path.read_text().splitlines():
        match = SUMMARY.match(line)
        if match:
            summary = (int(match.group(1)), int(match.group(2)))
            continue
        match = pattern.match(line)
        if match:
            results[(match.group(1), match.group(2))] = (match.group(3), match.group(4))
    return results, summary


def cycles_one_high(log):
    # Give why a failed run's log is not a CYCLES count one high alone, or None
    if log is None or not Path(log).is_file():
        return f"its log {log} is missing"
    errors = [line.strip() for line in Path(log).read_text(errors="replace").splitlines() if "ERROR" in line]
    counted = 0
    for line in errors:
        if FAULT_COUNT.search(line):
            continue
        match = CYCLES_ERROR.search(line)
        if not match:
            return f"it also fails on: {line}"
        if int(match.group(1)) != int(match.group(2)) + 1:
            return f"its count is not one high: {line}"
        counted += 1
    if counted == 0:
        return "its log holds no CYCLES error"
    return None


def main():
    parser = argparse.ArgumentParser(description="compare bench results with their listed misses")
    parser.add_argument("--misses", type=Path, required=True)
    parser.add_argument("--format", choices=sorted(FORMATS), default="bench")
    parser.add_argument("--cause", choices=["cycles-one-high"],
                        help="every listed failure must fail on this cause alone")
    parser.add_argument("log", type=Path)
    args = parser.parse_args()
    if not args.log.is_file():
        print(f"bench misses: FAIL {args.log} is missing")
        return 1
    misses = read_misses(args.misses)
    results, summary = read_results(args.log, FORMATS[args.format])
    failures = []
    if summary is None:
        failures.append("the run printed no count line")
    elif summary != (sum(r == "PASS" for r, _ in results.values()), sum(r == "FAIL" for r, _ in results.values())):
        failures.append(f"the count line {summary} does not match the {len(results)} results read")
    if not results:
        failures.append("no result read")
    for key, (result, log) in sorted(results.items()):
        name = f"{key[0]} {key[1]}"
        if result == "FAIL" and key in misses:
            why = cycles_one_high(log) if args.cause else None
            if why:
                failures.append(f"{name} is listed, but {why}")
            else:
                print(f"bench misses: listed miss {name}: {misses[key]}")
        elif result == "FAIL":
            failures.append(f"{name} failed and is not listed")
        elif key in misses:
            failures.append(f"{name} passed but is listed as a miss: take it off the list")
        else:
            print(f"bench misses: PASS {name}")
    for key in sorted(set(misses) - set(results)):
        failures.append(f"{key[0]} {key[1]} is listed but did not run")
    for failure in failures:
        print(f"bench misses: FAIL {failure}")
    listed = sum(1 for key, (result, _) in results.items() if result == "FAIL" and key in misses)
    print(f"bench misses: {len(results)} results, {listed} listed misses, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
