#!/usr/bin/env python3
"""Damaged copies of a DEF for the self-tests."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("out", metavar="OUT")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--drop-cluster", metavar="CLUSTER", help="remove a spare cluster, its cells and tie net")
    action.add_argument("--drop", metavar="INSTANCE", help="remove one instance")
    action.add_argument("--move", nargs=2, metavar=("INSTANCE", "SITES"), help="move one instance along its row")
    action.add_argument("--invert-se", metavar="INSTANCE", help="put one inverter between scan_en and a flop's SE")
    action.add_argument("--rewire", nargs=3, metavar=("INSTANCE", "PIN", "NET"), help="move one pin onto another net")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        lines = handle.read().split("\n")
    if args.invert_se:
        invert_se(lines, args.invert_se, args.out)
        return
    if args.rewire:
        rewire(lines, *args.rewire, args.out)
        return
    step = int(re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \w+ DO \d+ BY \d+ STEP (\d+)", "\n".join(lines), re.M).group(1))

    # Pick the instances
    if args.drop_cluster:
        prefix = "spare_%s_" % args.drop_cluster
        chosen = lambda name: name.startswith(prefix)
    else:
        target = args.drop or args.move[0]
        chosen = lambda name: name == target
    component = re.compile(r"^(\s*- )(\S+)( \S+ .*\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \) \w+ ;)$")
    kept = []
    hit = []
    section = None
    for line in lines:
        words = line.split()
        if words and words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
        elif words and words[0] == "END":
            section = None
        match = component.match(line) if section == "COMPONENTS" else None
        if match and chosen(match.group(2).replace("\\", "")):
            hit.append(match.group(2))
            if args.move:
                x = int(match.group(4)) + int(args.move[1]) * step
                kept.append("%s%s%s%d%s" % (match.group(1), match.group(2), match.group(3), x, match.group(5)))
            continue
        kept.append(line)
    if not hit:
        sys.exit("damage_def: nothing in %s matches" % args.def_file)

    # Cut the removed instances out of the nets and drop their tie net
    text = "\n".join(kept)
    if not args.move:
        for name in hit:
            text = re.sub(r"\( %s \S+ \) ?" % re.escape(name), "", text)
        if args.drop_cluster:
            text, count = re.subn(r"\n\s*- spare_%s_tie [^;]*;" % re.escape(args.drop_cluster), "", text)
            if count != 1:
                sys.exit("damage_def: no tie net of %s" % args.drop_cluster)
        for section, change in (("COMPONENTS", -len(hit)), ("NETS", -1 if args.drop_cluster else 0)):
            count = int(re.search(r"^%s (\d+) ;" % section, text, re.M).group(1))
            text = re.sub(r"^%s \d+ ;" % section, "%s %d ;" % (section, count + change), text, count=1, flags=re.M)
    with open(args.out, "w") as handle:
        handle.write(text)
    what = "moved by %s sites" % args.move[1] if args.move else "removed"
    print("damage_def: %d instances %s in %s: %s" % (len(hit), what, args.out, " ".join(hit[:4])))


def invert_se(lines, flop, out):
    """Feed a flop's SE from scan_en through one inverter placed on the flop."""
    text = "\n".join(lines)
    pin = "( %s SE )" % flop
    net = re.search(r"^(\s*- scan_en \( .*)$", text, re.M)
    place = re.search(r"^\s*- %s \S+ .*\+ (?:PLACED|FIXED) (\( -?\d+ -?\d+ \) \w+) ;$" % re.escape(flop), text, re.M)
    if not net or pin not in net.group(1) or not place:
        sys.exit("damage_def: %s has no SE on scan_en" % flop)
    text = text.replace(net.group(1), net.group(1).replace(pin, "( selftest_se_inverter A )"))
    text = re.sub(r"^(COMPONENTS \d+ ;)$", r"\1\n    - selftest_se_inverter INVx1_ASAP7_75t_R + PLACED %s ;" % place.group(1),
                  text, count=1, flags=re.M)
    text = re.sub(r"^(NETS \d+ ;)$", r"\1\n    - selftest_se_inverted ( selftest_se_inverter Y ) %s + USE SIGNAL ;" % pin,
                  text, count=1, flags=re.M)
    for section in ("COMPONENTS", "NETS"):
        count = int(re.search(r"^%s (\d+) ;" % section, text, re.M).group(1))
        text = re.sub(r"^%s \d+ ;" % section, "%s %d ;" % (section, count + 1), text, count=1, flags=re.M)
    with open(out, "w") as handle:
        handle.write(text)
    print("damage_def: scan_en reaches %s SE through selftest_se_inverter in %s" % (flop, out))


def rewire(lines, instance, pin, net, out):
    """Cut a pin from its net and connect it to another, as a change in metal would."""
    text = "\n".join(lines)
    member = "( %s %s )" % (instance, pin)
    if text.count(member) != 1:
        sys.exit("damage_def: %s appears %d times" % (member, text.count(member)))
    text = text.replace(" " + member, "")
    target = re.search(r"^(\s*- %s )" % re.escape(net), text, re.M)
    if not target:
        sys.exit("damage_def: no net %s" % net)
    text = text[:target.end()] + member + " " + text[target.end():]
    with open(out, "w") as handle:
        handle.write(text)
    print("damage_def: %s/%s moved onto %s in %s" % (instance, pin, net, out))


if __name__ == "__main__":
    main()
