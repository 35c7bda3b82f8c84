#!/usr/bin/env python3
"""Nets whose connections differ between two netlists of a level."""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|\.\w+|[(){},]|[^\s(){},]+")
DECLARATIONS = ("module", "input", "output", "inout", "wire", "endmodule")
SHOWN = 5


class NetlistError(Exception):
    pass


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path, top):
    """Return {net: set of instance/pin} of the module top."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        raise NetlistError("%s has no module %s" % (path, top))
    end = text.find("\nendmodule", start.end())
    if end < 0:
        raise NetlistError("%s: module %s has no endmodule" % (path, top))
    header_end = text.find(";", start.end())

    members = defaultdict(set)
    instances = 0
    for statement in text[header_end + 1:end].split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens or tokens[0] in DECLARATIONS:
            continue
        if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
            raise NetlistError("%s: unread statement %r" % (path, statement.strip()[:80]))
        instance = name_of(tokens[1])
        instances += 1
        position = 3
        while position < len(tokens) - 1:
            pin = tokens[position]
            if not pin.startswith(".") or tokens[position + 1] != "(":
                raise NetlistError("%s: unread connection of %s at %r" % (path, instance, pin))
            close = tokens.index(")", position + 2)
            inner = [token for token in tokens[position + 2:close] if token not in "{},"]
            # A concatenation lists the bits from the highest down
            if len(inner) == 1 and tokens[position + 2] != "{":
                members[name_of(inner[0])].add("%s/%s" % (instance, pin[1:]))
            else:
                for bit, net in enumerate(reversed(inner)):
                    members[name_of(net)].add("%s/%s[%d]" % (instance, pin[1:], bit))
            position = close + 1
            if tokens[position] == ",":
                position += 1
    if not instances:
        raise NetlistError("%s: module %s has no instances" % (path, top))
    return members, instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="the netlist of the base")
    parser.add_argument("changed", help="the netlist that must hold the change")
    parser.add_argument("--top", required=True)
    parser.add_argument("--nets", required=True, help="the change's list of nets, one a line")
    args = parser.parse_args()

    # Read both netlists and the change's nets
    try:
        print("netlist_changes: reading %s and %s" % (args.base, args.changed), flush=True)
        base, base_count = read_netlist(args.base, args.top)
        changed, changed_count = read_netlist(args.changed, args.top)
        with open(args.nets) as handle:
            listed = {line.strip() for line in handle if line.strip()}
    except (OSError, NetlistError) as error:
        print("FAIL read: %s" % error)
        print("netlist_changes: the comparison could not run")
        return 1
    if not listed:
        print("FAIL read: %s lists no nets" % args.nets)
        return 1

    # Compare every net's connections
    differing = {net for net in set(base) | set(changed) if base.get(net) != changed.get(net)}
    kept = sorted(listed - differing)
    unlisted = sorted(differing - listed)
    print("netlist_changes: %d instances in the base, %d in the changed netlist, %d nets differ"
          % (base_count, changed_count, len(differing)))
    failures = 0
    if base_count != changed_count:
        print("FAIL instances: %d in the base, %d in the changed netlist" % (base_count, changed_count))
        failures += 1
    if kept:
        print("FAIL %d of the change's %d nets kept their connections: %s"
              % (len(kept), len(listed), " ".join(kept[:SHOWN])))
        failures += 1
    if unlisted:
        print("FAIL %d nets differ that the change does not list: %s" % (len(unlisted), " ".join(unlisted[:SHOWN])))
        failures += 1
    if failures:
        print("netlist_changes: FAIL, the changed netlist does not hold exactly the change")
        return 1
    print("netlist_changes: the nets that differ are exactly the change's %d" % len(listed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
