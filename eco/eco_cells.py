#!/usr/bin/env python3
"""New cells of a functional ECO

Lists the registers that the patched netlist adds, with the gates of their
fan-in cones, as a Tcl file that the ECO's edit script reads. A cone ends at
a register or a named cell that the routed netlist already holds, or at a
port, and the edit script finds those nets in the database by instance and
pin. Gates named by synthesis alone (_123_) are copied under new names,
since names of gates differ between two runs of synthesis.
"""

import argparse
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_$\[\].]+)\s*\(\s*(.*)$")
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
SYNTH_GATE = re.compile(r"^_[0-9]+_$")


def plain(name):
    """Name without the escape and without synthesis's cell-type suffix."""
    name = name.lstrip("\\").strip()
    return name.split("$", 1)[0]


def read_netlist(path):
    """Instances of a flat netlist: name -> (master, {pin: net}), and ports."""
    instances = {}
    ports = {}
    text = open(path).read()
    body = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    statements = body.split(";")
    for statement in statements:
        line = " ".join(statement.split())
        if not line:
            continue
        words = line.split(" ", 1)
        if words[0] in ("input", "output", "inout"):
            rest = words[1]
            match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
            if match:
                high, low, names = int(match.group(1)), int(match.group(2)), match.group(3)
                for name in names.split(","):
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name.strip()}[{bit}]"] = words[0]
            else:
                for name in rest.split(","):
                    ports[name.strip()] = words[0]
            continue
        if words[0] in ("wire", "module", "endmodule", "assign"):
            if words[0] == "assign":
                raise SystemExit(f"eco_cells: {path} has an assign, which this script does not follow: {line}")
            continue
        if line.startswith("endmodule"):
            line = line[len("endmodule"):].strip()
            if not line:
                continue
        match = INSTANCE.match(line)
        if not match:
            raise SystemExit(f"eco_cells: unparsed statement in {path}: {line[:120]}")
        master, name, rest = match.groups()
        pins = {}
        for pin, net in CONNECTION.findall(rest):
            net = net.strip()
            if net:
                pins[pin] = net.lstrip("\\").strip()
        instances[name.lstrip("\\").strip()] = (master, pins)
    if not instances:
        raise SystemExit(f"eco_cells: no instance in {path}")
    return instances, ports


def read_directions(libraries, masters):
    """Output pins of each master, from the Liberty files."""
    outputs = {}
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell in masters and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs.setdefault(cell, set()).add(pin)
    missing = sorted(master for master in masters if master not in outputs)
    if missing:
        raise SystemExit(f"eco_cells: no output pin found for {missing}")
    return outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file of the cells")
    parser.add_argument("--prefix", required=True, help="prefix of copied gates and new nets, the ECO's name")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patched, patched_ports = read_netlist(args.patched)
    routed, _ = read_netlist(args.routed)
    routed_plain = {}
    for name, (master, _) in routed.items():
        routed_plain[plain(name)] = (name, master)

    # Find the registers that the patch adds
    def is_register(master):
        return master.startswith("DFF") or master.startswith("SDF")

    new_registers = sorted(name for name, (master, _) in patched.items()
                           if is_register(master) and plain(name) not in routed_plain)
    if not new_registers:
        raise SystemExit("eco_cells: the patched netlist adds no register")
    print(f"eco_cells: {len(new_registers)} new registers, such as {new_registers[0]}")

    # Index the drivers of the patched netlist
    masters = {master for master, _ in patched.values() if not master.startswith("vix_")}
    outputs = read_directions(args.lib, masters)
    driver = {}
    for name, (master, pins) in patched.items():
        for pin, net in pins.items():
            if pin in outputs.get(master, ()):
                driver[net] = (name, pin)

    # Walk each cone back to registers, kept cells and ports
    cone = []
    seen = set(new_registers)
    boundary = {}
    queue = list(new_registers)
    while queue:
        name = queue.pop()
        master, pins = patched[name]
        for pin, net in pins.items():
            if pin in outputs.get(master, ()) or pin == "CLK":
                continue
            if net in patched_ports and patched_ports[net] == "input":
                boundary[net] = ("port", net, "")
                continue
            if net not in driver:
                raise SystemExit(f"eco_cells: {name}/{pin} net {net} has no driver")
            source, source_pin = driver[net]
            if source in seen:
                continue
            source_master = patched[source][0]
            if SYNTH_GATE.match(source):
                seen.add(source)
                cone.append(source)
                queue.append(source)
            elif plain(source) in routed_plain:
                routed_name, routed_master = routed_plain[plain(source)]
                boundary[net] = ("inst", routed_name, source_pin)
            else:
                raise SystemExit(f"eco_cells: {source} ({source_master}) is neither a gate nor in the routed netlist")

    # Write the cells and their connections
    new_nets = set()
    for name in new_registers + cone:
        for pin, net in patched[name][1].items():
            if net not in boundary and pin != "CLK":
                new_nets.add(net)

    def reference(net):
        if net in boundary:
            kind, name, pin = boundary[net]
            return f"{{{kind} {{{name}}} {pin}}}".replace(" }", "}")
        return f"{{new {args.prefix}{net}}}"

    with open(args.out, "w") as out:
        out.write(f"# generated by eco/eco_cells.py from {args.patched} and {args.routed}\n")
        out.write(f"# {len(new_registers)} registers and {len(cone)} gates\n")
        out.write("set eco_registers {\n")
        for name in new_registers:
            master, pins = patched[name]
            connections = " ".join(f"{pin} {reference(net)}" for pin, net in sorted(pins.items()) if pin != "CLK")
            out.write(f"  {{{{{name}}} {master} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set eco_gates {\n")
        for name in sorted(cone):
            master, pins = patched[name]
            connections = " ".join(f"{pin} {reference(net)}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{args.prefix}{name.strip('_')} {master} {{{connections}}}}}\n")
        out.write("}\n")
    print(f"eco_cells: {len(cone)} gates in the cones, {len(boundary)} nets from the routed design, "
          f"{len(new_nets)} new nets")
    for net, (kind, name, pin) in sorted(boundary.items(), key=lambda item: item[1]):
        print(f"eco_cells: from {kind} {name} {pin}")


if __name__ == "__main__":
    sys.exit(main())
