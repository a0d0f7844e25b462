#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan chains traced through a final netlist
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import layout_reader  # noqa: E402

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.DOTALL)
FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


# ============================================================================
# Netlist
# ============================================================================

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.loads = {}
        self.spares = {}

    def bits(self, name):
        """Bit names of a declared bus, most significant first."""
        if name in self.buses:
            high, low = self.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        if token.startswith("\\"):
            token = token[1:]
        yield token


def parse(path):
    modules = {}
    stream = tokens(path.read_text())
    for token in stream:
        if token != "module":
            continue
        module = Module(next(stream))
        modules[module.name] = module
        for token in stream:
            if token == ";":
                break

        while True:
            keyword = next(stream)
            if keyword == "endmodule":
                break

            # Declarations
            if keyword in ("input", "output", "inout", "wire"):
                names = []
                width = None
                for token in stream:
                    if token == ";":
                        break
                    if token == "[":
                        high = int(next(stream))
                        next(stream)
                        low = int(next(stream))
                        next(stream)
                        width = (high, low)
                    elif token != ",":
                        names.append(token)
                for name in names:
                    if width:
                        module.buses[name] = width
                    if keyword != "wire":
                        for bit in module.bits(name):
                            module.ports[bit] = keyword
                continue

            if keyword == "assign":
                raise SystemExit(f"scan_shift: {module.name}: assign statements are not read")

            # Instances
            name = next(stream)
            if next(stream) != "(":
                raise SystemExit(f"scan_shift: {module.name}: instance {name} is not read")
            pins = {}
            token = next(stream)
            while token != ")":
                if token != ".":
                    raise SystemExit(f"scan_shift: {module.name}/{name}: unexpected {token}")
                pin = next(stream)
                if next(stream) != "(":
                    raise SystemExit(f"scan_shift: {module.name}/{name}: pin {pin} is not read")
                if (token := next(stream)) == ")":
                    pins[pin] = []
                else:
                    nets, following = connection(token, stream, module)
                    if following != ")":
                        raise SystemExit(f"scan_shift: {module.name}/{name}: pin {pin} is not closed")
                    pins[pin] = nets
                token = next(stream)
                if token == ",":
                    token = next(stream)
            if next(stream) != ";":
                raise SystemExit(f"scan_shift: {module.name}/{name}: no semicolon")
            module.instances[name] = (keyword, pins)
    return modules


def connection(token, stream, module):
    """The bit nets of a pin's connection and the token after it."""
    if token == "{":
        nets = []
        while True:
            part, following = connection(next(stream), stream, module)
            nets += part
            if following == "}":
                return nets, next(stream)
            if following != ",":
                raise SystemExit(f"scan_shift: {module.name}: unexpected {following} in a concatenation")
    if "'" in token:
        value = token.split("'")[1][1:]
        return [f"constant {bit}" for bit in value], next(stream)
    following = next(stream)
    if following == "[":
        index = next(stream)
        if next(stream) != "]":
            raise SystemExit(f"scan_shift: {module.name}: a part select of {token} is not read")
        return [f"{token}[{index}]"], next(stream)
    return module.bits(token), following


def spare_states(module, directions):
    """Used and unused spare cells of a module. An unused spare flop has its
    scan pins tied low and stands on no chain."""
    nets = {}
    for name, (_, pins) in module.instances.items():
        for pin, bits in pins.items():
            for net in bits:
                nets.setdefault(net, []).append((name, pin))
    for bit in module.ports:
        nets.setdefault(bit, []).append(("PIN", bit))
    masters_of = {name: cell for name, (cell, _) in module.instances.items()}
    return layout_reader.spare_states(masters_of, nets, directions)


def index_loads(module, modules):
    """For every net, the pins that a chain can pass through."""
    for name, (cell, pins) in module.instances.items():
        if cell in modules:
            child = modules[cell]
            for pin, nets in pins.items():
                bits = child.bits(pin)
                if len(bits) != len(nets):
                    raise SystemExit(f"scan_shift: {module.name}/{name}: {pin} has {len(nets)} bits")
                for bit, net in zip(bits, nets):
                    if child.ports.get(bit) == "input" and bit.startswith("scan_in["):
                        module.loads.setdefault(net, []).append(("partition", name, bit))
        elif FLOP.match(cell) and pins.get("SI") and module.spares.get(name) != "unused":
            module.loads.setdefault(pins["SI"][0], []).append(("flop", name, None))
        elif (BUFFER.match(cell) or INVERTER.match(cell)) and pins.get("A"):
            module.loads.setdefault(pins["A"][0], []).append(("buffer", name, None))


# ============================================================================
# Trace
# ============================================================================

class ChainError(Exception):
    pass


def all_flops(modules, module, prefix=""):
    """Every scan flop below a module, by instance path, with its spare state
    (none for a flop that is no spare)."""
    flops = {}
    for name, (cell, _) in module.instances.items():
        if FLOP.match(cell):
            flops[prefix + name] = module.spares.get(name, "none")
        elif cell in modules:
            flops.update(all_flops(modules, modules[cell], f"{prefix}{name}/"))
    return flops


def output_net(module, name, pin):
    nets = module.instances[name][1].get(pin) or []
    if not nets:
        raise ChainError(f"{name}/{pin} is open")
    return nets[0]


def next_stops(module, net):
    """Scan inputs and scan_out ports reached from a net through buffers,
    each with the number of inverters on the way."""
    stops = []
    waiting = [(net, 0)]
    seen = set()
    while waiting:
        net, inversions = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out[") and module.ports.get(net) == "output":
            stops.append(("port", net, None, inversions))
        for kind, name, pin in module.loads.get(net, []):
            if kind == "buffer":
                cell = module.instances[name][0]
                following = module.instances[name][1].get("Y") or []
                if following:
                    waiting.append((following[0], inversions + bool(INVERTER.match(cell))))
            else:
                stops.append((kind, name, pin, inversions))
    return stops


def trace(modules, module, port, prefix=""):
    """Flops from one scan_in port to its scan_out port, the inversions on
    the way and the port reached."""
    flops = []
    inversions = 0
    net = port
    while True:
        stops = next_stops(module, net)
        where = f"{prefix}{module.name} net {net} after {len(flops)} flops"
        if not stops:
            raise ChainError(f"ends at {where}")
        if len(stops) > 1:
            raise ChainError(f"forks at {where} into {', '.join(stop[1] for stop in stops)}")
        kind, name, pin, count = stops[0]
        inversions += count
        if kind == "port":
            return flops, inversions % 2, name
        if kind == "flop":
            flops.append(prefix + name)
            if len(flops) > 100000:
                raise ChainError(f"loops at {where}")
            inversions += 1
            net = output_net(module, name, "QN")
            continue

        # A partition's own chain, from its scan_in pin to its scan_out pin.
        cell, pins = module.instances[name]
        child = modules[cell]
        inner, inverted, out_bit = trace(modules, child, pin, f"{prefix}{name}/")
        flops += inner
        inversions += inverted
        position = child.bits("scan_out").index(out_bit)
        net = pins["scan_out"][position]


# ============================================================================
# Chain orders
# ============================================================================

def read_orders(path):
    """Flop names of every chain in shift order. A partition writes one line
    a flop (chain and name). The top writes a table, then each chain under a
    heading of its own."""
    orders = {}
    table = {}
    chain = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if match := re.fullmatch(r"(\d+) (\S+)", line):
            orders.setdefault(int(match.group(1)), []).append(match.group(2).replace("\\", ""))
        elif match := re.fullmatch(r"chain (\d+) \(\w+\), scan_in\[\d+\] to scan_out\[\d+\]", text):
            chain = int(match.group(1))
            orders.setdefault(chain, [])
        elif line.startswith("  ") and chain is not None and re.fullmatch(r"\S+", text):
            orders[chain].append(text.replace("\\", ""))
        elif match := re.fullmatch(r"(\d+)\s+\w+\s+(\d+)\s+\S+ \S+", text):
            table[int(match.group(1))] = int(match.group(2))
        elif not text or re.fullmatch(r"chain\s+clock\s+flops\s+first and last flop", text) \
                or re.fullmatch(r"partition chains \d+ to \d+ are joined to their partition pins", text):
            continue
        else:
            raise SystemExit(f"scan_shift: {path}:{number}: line not read: {line}")
    for chain, count in table.items():
        if len(orders.get(chain, [])) != count:
            raise SystemExit(f"scan_shift: {path}: chain {chain} lists {len(orders.get(chain, []))} "
                             f"flops under a table count of {count}")
    return orders


# ============================================================================
# Bench
# ============================================================================

def bench_files(folder, module, design, lengths, inverted, holds):
    clocks = {clock["port"] for clock in design["clocks"]}
    resets = {}
    for reset in [design.get("reset")] + design.get("more_resets", []):
        if reset:
            resets[reset["port"]] = "1'b1" if reset["active"] == "low" else "1'b0"

    chains = len(lengths)
    with open(folder / "scan_shift_chains.svh", "w") as out:
        out.write(f"localparam int CHAINS = {chains};\n")
        out.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        out.write("localparam bit INVERTED [CHAINS] = '{" + ", ".join(map(str, inverted)) + "};\n")

    connections = []
    for port in dict.fromkeys(re.sub(r"\[\d+\]$", "", bit) for bit in module.ports):
        direction = module.ports[module.bits(port)[0]]
        if port in ("scan_in", "scan_out"):
            value = port
        elif direction != "input":
            value = ""
        elif port in clocks:
            value = "shift_clock"
        elif port in resets:
            value = resets[port]
        elif port in holds:
            value = holds[port]
        else:
            value = "'0"
        connections.append(f"    .{port}({value})")
    with open(folder / "scan_shift_dut.svh", "w") as out:
        out.write(f"  {module.name} dut (\n" + ",\n".join(connections) + "\n  );\n")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path, help="the level's scan_chains.txt")
    parser.add_argument("--design", required=True, type=Path)
    parser.add_argument("--partition", action="append", default=[],
                        help="INSTANCE=NETLIST,CHAINS,FIRST: a partition and its first top port")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE in shift mode")
    parser.add_argument("--bench", required=True, type=Path, help="folder of the bench's includes")
    arguments = parser.parse_args()

    modules = parse(arguments.netlist)
    expected = read_orders(arguments.chains)
    read = {arguments.netlist.resolve()}
    for entry in arguments.partition:
        instance, files = entry.split("=")
        netlist, chains, first = files.split(",")
        if Path(netlist).resolve() not in read:
            read.add(Path(netlist).resolve())
            for name, module in parse(Path(netlist)).items():
                if name in modules:
                    raise SystemExit(f"scan_shift: module {name} stands in two netlists")
                modules[name] = module
        for chain, order in read_orders(Path(chains)).items():
            if int(first) + chain in expected:
                raise SystemExit(f"scan_shift: chain {int(first) + chain} is listed twice")
            expected[int(first) + chain] = [f"{instance}/{name}" for name in order]
    if arguments.level not in modules:
        raise SystemExit(f"scan_shift: {arguments.netlist} holds no module {arguments.level}")
    directions = {name: master.pins for name, master in layout_reader.kit_masters().items()}
    for module in modules.values():
        module.spares = spare_states(module, directions)
        index_loads(module, modules)
    top = modules[arguments.level]

    # ---------------------------------------------------------------- each chain
    ports = top.bits("scan_in")[::-1]
    matched = 0
    lengths = []
    inverted = []
    traced = set()
    for chain, port in enumerate(ports):
        order = expected.get(chain, [])
        lengths.append(len(order))
        try:
            flops, parity, end = trace(modules, top, port)
        except ChainError as error:
            print(f"scan_shift: {arguments.level} chain {chain}: FAIL, {error}")
            inverted.append(0)
            continue
        inverted.append(parity)
        traced.update(flops)
        wrong = []
        if end != f"scan_out[{chain}]":
            wrong.append(f"reaches {end}")
        if len(flops) != len(order):
            wrong.append(f"{len(flops)} flops in the netlist, {len(order)} in {arguments.chains.name}")
        elif flops != order:
            place = next(index for index, pair in enumerate(zip(flops, order)) if pair[0] != pair[1])
            wrong.append(f"flop {place} is {flops[place]} in the netlist, {order[place]} in the order")
        verdict = "FAIL, " + "; ".join(wrong) if wrong else "pass"
        print(f"scan_shift: {arguments.level} chain {chain}: {len(flops)} flops, "
              f"{'inverted' if parity else 'true'} at scan_out, {verdict}")
        matched += not wrong

    # ---------------------------------------------------------------- whole level
    # Every chain in the order has its ports, and every scan flop is on a chain.
    passed = matched == len(ports)
    extra = sorted(set(expected) - set(range(len(ports))))
    if extra:
        print(f"scan_shift: {arguments.level}: chains {extra} have no scan_in port, FAIL")
        passed = False
    states = all_flops(modules, top)
    flops = [flop for flop, state in states.items() if state != "unused"]
    used = sum(state == "used" for state in states.values())
    print(f"scan_shift: {arguments.level} trace: {len(states) - len(flops)} unused spare flops left out, "
          f"{used} used spare flops traced")
    outside = sorted(set(flops) - traced)
    if outside:
        print(f"scan_shift: {arguments.level}: {len(outside)} scan flops on no traced chain, "
              f"such as {outside[0]}, FAIL")
        passed = False

    # ---------------------------------------------------------------- bench includes
    design = json.loads(arguments.design.read_text())
    holds = dict(entry.split("=") for entry in arguments.hold)
    arguments.bench.mkdir(parents=True, exist_ok=True)
    bench_files(arguments.bench, top, design, lengths, inverted, holds)

    print(f"scan_shift: {arguments.level} trace: {matched} of {len(ports)} chains match {arguments.chains}, "
          f"{len(traced)} of {len(flops)} scan flops on them")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
