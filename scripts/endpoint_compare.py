#!/usr/bin/env python3
"""Compare every endpoint's slack before and after a change in metal."""
import argparse
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["endpoint", "setup_ps", "hold_ps"]:
            sys.exit(f"FAIL {path} has no endpoint table header")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"FAIL {path} line {number} is not an endpoint row: {line.strip()}")
            name, setup, hold = fields
            try:
                slacks[name] = tuple(None if value == "none" else float(value) for value in (setup, hold))
            except ValueError:
                sys.exit(f"FAIL {path} line {number} has an unreadable slack: {line.strip()}")
    if not slacks:
        sys.exit(f"FAIL {path} lists no endpoint")
    return slacks


def read_changed_pins(path):
    pins = set()
    with open(path) as file:
        file.readline()
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 2:
                pins.add(fields[1])
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--changed", required=True, help="the change's table of pins")
    parser.add_argument("--reached", required=True, help="endpoints that a changed net reaches")
    parser.add_argument("--limit-ps", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = read_slacks(args.start)
    final = read_slacks(args.final)
    changed = read_changed_pins(args.changed)
    with open(args.reached) as file:
        reached = set(line.strip() for line in file if line.strip())

    def kind_of(name):
        return "changed" if name in changed else "reached" if name in reached else "other"

    # Compare each endpoint that both layouts time
    failures = []
    rows = []
    worst = {(kind, check): (0.0, "") for kind in ("reached", "other") for check in ("setup", "hold")}
    for name in sorted(set(start) | set(final)):
        kind = kind_of(name)
        own = kind == "changed"
        if name not in start or name not in final:
            if not own:
                failures.append(f"{name} is timed in only one layout")
            rows.append((name, kind, start.get(name), final.get(name), None, None))
            continue
        moves = []
        for index, check in enumerate(("setup", "hold")):
            before, after = start[name][index], final[name][index]
            if before is None or after is None:
                move = None if before is None and after is None else float("inf")
            else:
                move = after - before
            moves.append(move)
            if own or move is None:
                continue
            if abs(move) > abs(worst[(kind, check)][0]):
                worst[(kind, check)] = (move, name)
            if kind == "other" and abs(move) > args.limit_ps:
                failures.append(f"{name} {check} moved by {move:+.2f} ps")
        if own or any(move not in (None, 0.0) for move in moves):
            rows.append((name, kind, start[name], final[name], moves[0], moves[1]))

    # Write every endpoint that moved, and the change's own
    def text(value):
        return "none" if value is None else f"{value:.2f}"

    with open(args.out, "w") as file:
        file.write("endpoint\tkind\tsetup_start_ps\tsetup_final_ps\thold_start_ps\thold_final_ps\tsetup_move_ps\thold_move_ps\n")
        for name, kind, before, after, setup_move, hold_move in rows:
            before = before or (None, None)
            after = after or (None, None)
            file.write(f"{name}\t{kind}\t{text(before[0])}\t{text(after[0])}\t{text(before[1])}\t{text(after[1])}"
                       f"\t{text(setup_move)}\t{text(hold_move)}\n")

    for name, kind, before, after, setup_move, hold_move in rows:
        if kind == "changed":
            print(f"endpoint compare: {args.mode} changed endpoint {name} setup {text(after[0] if after else None)} ps, "
                  f"hold {text(after[1] if after else None)} ps")
    print(f"endpoint compare: {args.mode} {len(start)} endpoints at the start, {len(final)} after, "
          f"{len(reached)} reached by a changed net")
    for kind in ("reached", "other"):
        moved = sum(1 for row in rows if row[1] == kind)
        over = sum(1 for row in rows if row[1] == kind and any(abs(move) > args.limit_ps
                                                               for move in row[4:] if move is not None))
        print(f"endpoint compare: {args.mode} {kind} endpoints: {moved} moved, {over} by more than {args.limit_ps} ps, "
              f"worst setup move {worst[(kind, 'setup')][0]:+.2f} ps ({worst[(kind, 'setup')][1] or 'none'}), "
              f"worst hold move {worst[(kind, 'hold')][0]:+.2f} ps ({worst[(kind, 'hold')][1] or 'none'})")
    if failures:
        for failure in failures[:20]:
            print(f"FAIL {failure}")
        print(f"FAIL {len(failures)} endpoints that no changed net reaches moved by more than {args.limit_ps} ps "
              f"or lost their timing")
        sys.exit(1)
    print(f"PASS no endpoint that the change does not reach moved by more than {args.limit_ps} ps in {args.mode} mode")


if __name__ == "__main__":
    main()
