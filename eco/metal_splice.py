#!/usr/bin/env python3
"""Splice the changed nets' wiring into the edited DEF"""

import argparse
import re
import sys


def fail(message):
    print(f"metal splice: FAIL {message}")
    sys.exit(1)


def net_entries(path, wanted):
    """Entries of the wanted nets in a DEF's NETS section: name -> lines."""
    entries = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"could not read {path}: {error.strerror}")
    with handle:
        in_nets = False
        name = None
        for line in handle:
            text = line.strip()
            if not in_nets:
                in_nets = text.startswith("NETS ")
                continue
            if text.startswith("END NETS"):
                break
            if name is None and text.startswith("- "):
                name = text.split()[1]
                lines = []
            if name is not None:
                lines.append(line)
                if text.endswith(";"):
                    if name in wanted:
                        entries[name] = lines
                    name = None
        if not in_nets:
            fail(f"{path} has no NETS section")
    return entries


def section(path, name):
    """The lines of a DEF section, such as VIAS."""
    lines = []
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith(f"{name} "):
                inside = True
            if inside:
                lines.append(line)
                if line.startswith(f"END {name}"):
                    break
            elif line.startswith("NETS "):
                break
    return lines


def connections(lines):
    """The pins of a net entry, as a set of (instance, pin) pairs."""
    header = " ".join(lines).split(" + ")[0]
    return set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("edited", help="DEF of the edited layout")
    parser.add_argument("routed", help="DEF of the scratch route")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        changed = {line.strip() for line in open(args.nets) if line.strip()}
    except OSError as error:
        fail(f"could not read {args.nets}: {error.strerror}")
    if not changed:
        fail(f"{args.nets} names no net")

    # Take the changed nets from both layouts and check that they agree
    edited = net_entries(args.edited, changed)
    routed = net_entries(args.routed, changed)
    for source, entries in ((args.edited, edited), (args.routed, routed)):
        missing = sorted(changed - set(entries))
        if missing:
            fail(f"{len(missing)} changed nets are not in {source}, such as {missing[:3]}")
    for name in sorted(changed):
        if connections(edited[name]) != connections(routed[name]):
            fail(f"{name} connects other pins in {args.routed} than in {args.edited}")

    # Refuse vias that the edited DEF does not define
    if section(args.edited, "VIAS") != section(args.routed, "VIAS"):
        fail(f"{args.routed} defines other vias than {args.edited}")

    # Write the edited DEF with the routed entries in place
    spliced = 0
    with open(args.edited) as handle, open(args.out, "w") as out:
        in_nets = False
        skipping = False
        for line in handle:
            text = line.strip()
            if not in_nets:
                in_nets = text.startswith("NETS ")
            elif text.startswith("END NETS"):
                in_nets = False
            elif skipping or (text.startswith("- ") and text.split()[1] in changed):
                if not skipping:
                    out.writelines(routed[text.split()[1]])
                    spliced += 1
                skipping = not text.endswith(";")
                continue
            out.write(line)
    if spliced != len(changed):
        fail(f"{spliced} of {len(changed)} changed nets spliced")
    print(f"metal splice: wiring of {spliced} changed nets from {args.routed} spliced into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
