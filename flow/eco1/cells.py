#!/usr/bin/env python3
# ============================================================================
# cells.py : new registers and their fan-in cones from a netlist
# ============================================================================
"""Writes the cells that an ECO adds, as Tcl lists for the layout script.

The registers named by --register are the new ones. Their fan-in cones are
copied from the resynthesized netlist back to the first cell that keeps its
name (a register, a kept wrapper cell or a partition), since such a cell
stands in the routed database under the same name. Gates whose names the
synthesis made up are copied under new names.
"""

import argparse
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
MADE_UP = re.compile(r"^_\d+_$")


def expand(text):
    """The bits of a port expression, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        bits = []
        for part in text[1:-1].split(","):
            bits.extend(expand(part))
        return bits
    match = re.fullmatch(r"(\\?\S+?)\s*\[(\d+):(\d+)\]", text)
    if match:
        name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [text]


def parse(path):
    text = open(path).read()
    start = text.index("module regbank(")
    body = text[start:text.index("endmodule", start)]
    cells = {}
    for match in re.finditer(r"^\s+(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);", body, re.S | re.M):
        master, name, connections = match.groups()
        if master in ("input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\(((?:[^()])*?)\)", connections):
            bits = expand(expression)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                width = len(bits)
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{width - 1 - index}]"] = bit
        cells[name.lstrip("\\")] = (master, pins)
    return cells


def top_inputs(path):
    text = open(path).read()
    start = text.index("module regbank(")
    body = text[start:text.index("endmodule", start)]
    return set(re.findall(r"^\s*input\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;", body, re.M))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="resynthesized netlist")
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the released top, whose names its database keeps")
    parser.add_argument("--register", action="append", required=True, help="pattern of the new registers")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    cells = parse(arguments.netlist)
    frozen = parse(arguments.frozen)
    # Gates drive their output nets. A partition drives a net on its pin only
    # where no gate and no port of the top does.
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS and not master.startswith("regbank_"):
                drivers[net] = (name, pin)
    inputs = top_inputs(arguments.netlist)
    for name, (master, pins) in cells.items():
        if master.startswith("regbank_"):
            for pin, net in pins.items():
                if net not in drivers and net.split("[")[0] not in inputs:
                    drivers[net] = (name, pin)

    registers = sorted(name for name in cells
                       if any(re.fullmatch(pattern, name) for pattern in arguments.register))
    if not registers:
        sys.exit("cells: no register matches " + " ".join(arguments.register))
    for name in registers:
        if name in frozen:
            sys.exit(f"cells: {name} is already in the routed database")

    # ---------------------------------------------------------------- cones
    copied, boundary, ports, constants = [], {}, set(), set()
    seen = set()
    stack = [cells[name][1]["D"] for name in registers]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            constants.add(net)
            continue
        if net not in drivers:
            ports.add(net)
            continue
        name, pin = drivers[net]
        master, pins = cells[name]
        if name in registers:
            continue
        if not MADE_UP.match(name):
            if name not in frozen or frozen[name][0].split("_")[0] != master.split("_")[0] and not master.startswith("regbank_"):
                sys.exit(f"cells: {name} keeps its name but is not in the routed database as {master}")
            boundary[net] = (name, pin)
            continue
        copied.append(name)
        for input_pin, input_net in pins.items():
            if input_pin not in OUTPUTS:
                stack.append(input_net)
    if constants:
        sys.exit("cells: the cones hold constants " + " ".join(sorted(constants)))

    # Ports: a port's net keeps the port's name in the routed database.
    for net in ports:
        boundary[net] = ("PORT", net)

    def net_name(net):
        if net in boundary:
            return net
        return arguments.prefix + "_net" + re.sub(r"\W", "_", net).strip("_")

    with open(arguments.output, "w") as stream:
        stream.write("# Written by flow/eco1/cells.py from the resynthesized netlist.\n")
        stream.write("set eco_registers {\n")
        for name in registers:
            master, pins = cells[name]
            stream.write(f"  {{{{{name}}} {master} {{D {net_name(pins['D'])} QN {net_name(pins['QN'])}}}}}\n")
        stream.write("}\n")
        stream.write("set eco_gates {\n")
        for index, name in enumerate(sorted(copied, key=lambda text: int(text.strip("_")))):
            master, pins = cells[name]
            connections = " ".join(f"{pin} {net_name(net)}" for pin, net in sorted(pins.items()))
            stream.write(f"  {{{arguments.prefix}_{name.strip('_')} {master} {{{connections}}}}}\n")
        stream.write("}\n")
        stream.write("set eco_boundary {\n")
        for net, (name, pin) in sorted(boundary.items()):
            stream.write(f"  {{{net} {{{name}}} {{{pin}}}}}\n")
        stream.write("}\n")
    print(f"cells: {len(registers)} registers, {len(copied)} gates, {len(boundary)} boundary nets")


if __name__ == "__main__":
    main()
