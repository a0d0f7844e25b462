#!/usr/bin/env python3
# ============================================================================
# registers.py : the ECO's new registers from the resynthesized netlist
# ============================================================================
"""Lists, as Tcl, the registers that the patched top adds to release 1.2.

The layout must name them as synthesis does, so that equivalence pairs them.
Every register of the released top must still be there, and every new one
must match a pattern of --register.
"""

import argparse
import re
import sys


def registers(path):
    text = open(path).read()
    start = text.index("module regbank(")
    body = text[start:text.index("endmodule", start)]
    return {name.lstrip("\\") for master, name in re.findall(r"^\s+(DFF\w+)\s+(\\\S+|\w+)\s+\(", body, re.M)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched top")
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the released top")
    parser.add_argument("--register", action="append", required=True, help="pattern of the new registers")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    new = registers(arguments.netlist)
    old = registers(arguments.frozen)
    lost = sorted(old - new)
    if lost:
        sys.exit(f"registers: {len(lost)} registers of the released top are gone, such as {lost[0]}")
    added = sorted(new - old)
    stray = [name for name in added if not any(re.fullmatch(pattern, name) for pattern in arguments.register)]
    if stray:
        sys.exit(f"registers: {len(stray)} new registers match no pattern, such as {stray[0]}")
    if not added:
        sys.exit("registers: the patched top adds no register")

    with open(arguments.output, "w") as stream:
        stream.write("# Written by flow/eco1/registers.py from the resynthesized netlist.\n")
        stream.write("set eco_registers {\n")
        for name in added:
            stream.write(f"  {{{name}}}\n")
        stream.write("}\n")
    print(f"registers: {len(added)} new registers of {len(new)}")


if __name__ == "__main__":
    main()
