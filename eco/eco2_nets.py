#!/usr/bin/env python3
"""Find the routed top's nets that carry the functions ECO 2 needs."""
import argparse
import gzip
import random
import re
import sys

WIDTH = 16384
MASK = (1 << WIDTH) - 1


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    """Return {cell: (inputs, {output: function})} for combinational cells."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        direction = None
        with open_text(path) as file:
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells[cell] = ([], {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    direction = None
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and pin:
                    direction = match.group(1)
                    if direction == "input":
                        cells[cell][0].append(pin)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if match and pin and direction == "output":
                    cells[cell][1][pin] = match.group(1)
    return cells


def compile_function(text):
    """Turn a Liberty function into a Python expression on bit vectors."""
    if text.strip() == "1":
        return compile("MASK", text, "eval")
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\)\s+\(", ") & (", expression)
    return compile(f"({expression}) & MASK", text, "eval")


def read_netlist(path):
    """Return the instances of a flat netlist as (cell, name, {pin: net})."""
    text = open(path).read()
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^\s\)]+)\s*\)", body))
        pins = {pin: net.strip().lstrip("\\") for pin, net in pins.items()}
        instances.append((cell, name.lstrip("\\"), pins))
    return instances


def read_places(path):
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as file:
        inside = False
        for line in file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000, int(match.group(4)) / 1000)
    return places


def register_name(instance):
    return instance.split("$")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--seed", type=int, default=2)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    random.seed(args.seed)
    liberty = read_liberty(args.lib)
    functions = {}
    instances = read_netlist(args.netlist)
    places = read_places(args.def_file)
    print(f"eco2 nets: {len(instances)} instances, {len(liberty)} library cells")

    # Drivers and leaves
    drivers = {}
    outputs = {}
    registers = {}
    value = {}
    for cell, name, pins in instances:
        base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
        if base.startswith(("SDFH", "SDFL", "DFFH", "DFFL", "ICG", "DHL", "DLL", "ASYNC")):
            stored = random.getrandbits(WIDTH)
            registers[register_name(name)] = stored
            outputs[register_name(name)] = pins
            if "QN" in pins:
                value[pins["QN"]] = ~stored & MASK
            if "Q" in pins:
                value[pins["Q"]] = stored
        elif cell in liberty:
            for output, function in liberty[cell][1].items():
                if output in pins:
                    drivers[pins[output]] = (cell, name, pins, output, function)

    # Ports, with the test controls off
    ports = {}
    for line in open(args.netlist):
        match = re.match(r"\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
        if match:
            high, low, name = match.groups()
            bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            for bit in bits:
                ports[bit] = 0 if bit.startswith(("test_mode", "scan_en")) else random.getrandbits(WIDTH)
                # Favour the low register words, so that decodes of them are often true
                if re.match(r"csr_addr\[[2-7]\]", bit):
                    ports[bit] &= random.getrandbits(WIDTH) & random.getrandbits(WIDTH)
    value.update(ports)

    # Favour an idle, reset-free port with a request up
    def bias(name, high):
        pins = outputs[name]
        bits = random.getrandbits(WIDTH)
        bits = bits | random.getrandbits(WIDTH) if high else bits & random.getrandbits(WIDTH)
        registers[name] = bits
        if "QN" in pins:
            value[pins["QN"]] = ~bits & MASK
        if "Q" in pins:
            value[pins["Q"]] = bits

    for name in ("u_register_reset_sync.stage_q[1]", "u_register_block.u_core_alive_sync.stage_q[1]"):
        bias(name, True)
    bias("u_register_block.csr_ack_q", False)
    value["csr_req"] = ports["csr_req"] = ports["csr_req"] | random.getrandbits(WIDTH)

    # Evaluate every net on demand
    sys.setrecursionlimit(100000)

    def evaluate(net):
        if net in value:
            return value[net]
        if net not in drivers:
            value[net] = random.getrandbits(WIDTH)
            return value[net]
        cell, name, pins, output, function = drivers[net]
        if function not in functions:
            functions[function] = compile_function(function)
        inputs = {pin: evaluate(pins[pin]) for pin in liberty[cell][0] if pin in pins}
        inputs["MASK"] = MASK
        value[net] = eval(functions[function], {}, inputs)
        return value[net]

    # Functions from the register block's rules
    def register(name):
        if name not in registers:
            sys.exit(f"eco2 nets: no register {name} in the netlist")
        return registers[name]

    reset_n = register("u_register_reset_sync.stage_q[1]")
    alive = register("u_register_block.u_core_alive_sync.stage_q[1]")
    acknowledge_q = register("u_register_block.csr_ack_q")
    accepted_q = register("u_register_block.start_accepted_q")
    request_q = register("u_register_block.start_request_q")
    hold_q = register("u_register_block.start_hold_q")
    seen = register("u_register_block.u_acknowledge_sync.stage_q[1]")
    status = [register(f"u_register_block.u_status_sync.stage_q[1][{bit}]") for bit in range(3)]
    word = [ports[f"csr_addr[{bit}]"] for bit in range(2, 8)]

    def word_is(number):
        result = MASK
        for bit in range(6):
            result &= word[bit] if (number >> bit) & 1 else ~word[bit] & MASK
        return result

    write = ports["csr_write"]
    start_write = write & word_is(0) & ports["csr_wdata[0]"]
    busy = alive & (hold_q | (status[0] & ~status[2])) & MASK
    start_ready = alive & ~accepted_q & ~request_q & ~seen & MASK
    withhold = start_write & ~busy & ~start_ready & MASK
    access = reset_n & ports["csr_req"] & ~acknowledge_q & MASK
    acknowledge = access & ~withhold & MASK
    targets = {
        "reset_n": reset_n,
        "core_alive": alive,
        "clear_n": reset_n & alive,
        "acknowledge": acknowledge,
        "start_write": start_write,
        "start_accept": acknowledge & start_write & ~busy & MASK,
        "acknowledged_start": acknowledge & start_write,
        "ignored": acknowledge & start_write & busy,
        "busy_view": busy,
        "read": acknowledge & ~write & MASK,
        "status_word": word_is(1),
        "status_read": acknowledge & ~write & word_is(1) & MASK,
        "write_control": write & word_is(0),
        "control_word": word_is(0),
    }

    # Match every driven net against each function and its complement
    for net in list(drivers):
        evaluate(net)
    fanout = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            if not (net in drivers and drivers[net][1] == name and drivers[net][3] == pin):
                fanout[net] = fanout.get(net, 0) + 1
    found = 0
    with open(args.out, "w") as file:
        file.write("function\tpolarity\tnet\tdriver\tcell\tfanout\tx_um\ty_um\n")
        for target, bits in targets.items():
            matches = 0
            for net, net_value in value.items():
                for polarity, wanted in (("true", bits), ("inverted", ~bits & MASK)):
                    if net_value != wanted:
                        continue
                    driver = drivers.get(net)
                    where = places.get(driver[1], ("", "")) if driver else ("", "")
                    file.write(f"{target}\t{polarity}\t{net}\t{driver[1] if driver else 'leaf'}\t"
                               f"{driver[0] if driver else ''}\t{fanout.get(net, 0)}\t{where[0]}\t{where[1]}\n")
                    matches += 1
            ones = bin(bits).count("1")
            if ones < 16 or WIDTH - ones < 16:
                sys.exit(f"eco2 nets: {target} is {ones} of {WIDTH} vectors true, too few to match nets by")
            print(f"eco2 nets: {target}: {matches} nets, true in {ones} of {WIDTH} vectors")
            found += matches > 0
    print(f"eco2 nets: {found} of {len(targets)} functions have a net, listed in {args.out}")


if __name__ == "__main__":
    main()
