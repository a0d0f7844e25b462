#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : floorplan and scan rules of a placed level
# ============================================================================

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import layout_reader  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent

# ============================================================================
# Targets
# ============================================================================

# Pin edges by port pattern. The first match wins, and "*" takes the rest.
EDGES = {
    "regbank": [
        ("issue_*",     "west"),
        ("fill_*",      "west"),
        ("quad*",       "south"),
        ("return_*",    "east"),
        ("*",           "north"),
    ],
    "regbank_slice": [
        ("bcast_in*",   "west"),
        ("ret_out_*",   "west"),
        ("chain_out*",  "west"),
        ("bcast_out*",  "east"),
        ("ret_in_*",    "east"),
        ("chain_in*",   "east"),
        ("operand*",    "south"),
        ("result*",     "south"),
        ("*",           "north"),
    ],
    "regbank_decoder": [
        ("issue_hold",  "north"),
        ("issue_*",     "west"),
        ("fill_*",      "west"),
        ("bcast_out*",  "east"),
        ("ret_ctrl*",   "east"),
        ("chain_in*",   "east"),
        ("*",           "north"),
    ],
}

EDGE_LAYERS = {
    "west":  {"M4", "M6"},
    "east":  {"M4", "M6"},
    "north": {"M3", "M5"},
    "south": {"M3", "M5"},
}

# Utilization of cells, taps and macros over the rows they may use. The top
# counts only its own cells over its own rows.
UTILIZATION = {
    "regbank":         (10.0, 50.0),
    "regbank_slice":   (50.0, 70.0),
    "regbank_decoder": (45.0, 70.0),
}

# Own scan chains: ports, and the clock of each chain.
CHAINS = {
    "regbank":         {0: "core_clk", 1: "core_clk", 2: "core_clk", 3: "fabric_clk"},
    "regbank_slice":   {0: "core_clk", 1: "core_clk", 2: "core_clk", 3: "core_clk"},
    "regbank_decoder": {0: "core_clk", 1: "core_clk", 2: "core_clk", 3: "core_clk"},
}
PARTITION_CHAINS = range(4, 24)

FLOW_FOLDERS = {"regbank": "flow/top", "regbank_slice": "flow/slice", "regbank_decoder": "flow/decoder"}

PARTITION_ROW = ["u_decoder", "u_slice0", "u_slice1", "u_slice2", "u_slice3"]
CHANNEL_MOST = 10.0
SOUTH_STRIP = 6 * 0.27
ACCESS_ROWS = 2 * 0.27
ROW_PIECE_LEAST = 10.0
MACRO_HALO = (1.0, 0.5)
BANK_CHANNEL = (20.0, 24.0)

PASS_THROUGH = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
NOT_COUNTED = re.compile(r"^(FILLER|DECAP)\w*_ASAP7_75t_\w+$")


# ============================================================================
# Report
# ============================================================================

class Report:
    def __init__(self):
        self.counts = {"passed": 0, "failed": 0, "skipped": 0}

    def item(self, name, passed, text):
        self.counts["passed" if passed else "failed"] += 1
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}")

    def skip(self, name, text):
        self.counts["skipped"] += 1
        print(f"NOT CHECKED  {name}: {text}")


# ============================================================================
# Rules
# ============================================================================

def edge_of(design, pin):
    x0, y0, x1, y1 = design.die
    distances = {"west": pin.x - x0, "east": x1 - pin.x, "south": pin.y - y0, "north": y1 - pin.y}
    return min(distances, key=distances.get)


def check_pins(report, level, design):
    signals = [name for name in design.pins if not is_supply(name)]
    unplaced = [name for name in signals if design.pins[name].x is None]
    report.item("pins/placed", not unplaced, f"{len(signals) - len(unplaced)} of {len(signals)} placed"
                + (f", unplaced: {', '.join(unplaced[:5])}" if unplaced else ""))
    wrong_edge, wrong_layer = [], []
    for name, pin in design.pins.items():
        if pin.x is None or is_supply(name):
            continue
        wanted = next(edge for pattern, edge in EDGES[level] if fnmatch.fnmatchcase(name, pattern))
        found = edge_of(design, pin)
        if found != wanted:
            wrong_edge.append(f"{name} on {found}, not {wanted}")
        if pin.layer not in EDGE_LAYERS[wanted]:
            wrong_layer.append(f"{name} on {pin.layer}, not {'/'.join(sorted(EDGE_LAYERS[wanted]))}")
    report.item("pins/edges", not wrong_edge, "every port on its edge" if not wrong_edge else "; ".join(wrong_edge[:8]))
    report.item("pins/layers", not wrong_layer, "every port on its edge's layers" if not wrong_layer else "; ".join(wrong_layer[:8]))


def is_supply(name):
    return name in ("VDD", "VSS")


def box_of(component, masters):
    master = masters[component.master]
    width, height = master.width, master.height
    if component.orient in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return component.x, component.y, component.x + width, component.y + height


def overlaps(one, two):
    return one[0] < two[2] - 1e-6 and two[0] < one[2] - 1e-6 and one[1] < two[3] - 1e-6 and two[1] < one[3] - 1e-6


def cells_and_macros(design, masters):
    cells, macros = [], []
    for component in design.components.values():
        master = masters.get(component.master)
        if master is None:
            raise SystemExit(f"check_floorplan: no LEF gives {component.master}")
        if master.kind.startswith("BLOCK"):
            macros.append(component)
        elif not NOT_COUNTED.match(component.master):
            cells.append(component)
    return cells, macros


def row_area(design):
    return sum((x1 - x0) * row_height(site) for site, x0, _, x1 in design.rows)


def row_height(site):
    return 0.27 if site.startswith("asap7sc7p5t") else 0.0


def check_utilization(report, level, design, masters):
    cells, macros = cells_and_macros(design, masters)
    cell_area = sum(masters[c.master].width * masters[c.master].height for c in cells)
    macro_area = sum(masters[m.master].width * masters[m.master].height for m in macros)
    low, high = UTILIZATION[level]
    if level == "regbank":
        share = 100 * cell_area / row_area(design)
        text = f"{share:.1f}% of the top's own rows ({cell_area:.0f} of {row_area(design):.0f} um2)"
    else:
        x0, y0, x1, y1 = design.die
        share = 100 * (cell_area + macro_area) / ((x1 - x0) * (y1 - y0))
        text = f"{share:.1f}% of the core ({cell_area:.0f} um2 cells, {macro_area:.0f} um2 macros)"
    report.item("utilization", low <= share <= high, f"{text}, band {low:g} to {high:g}%")


def check_partition_row(report, design, masters):
    placed = {name: design.components.get(name) for name in PARTITION_ROW}
    missing = [name for name, component in placed.items() if component is None or component.status == "UNPLACED"]
    if missing:
        report.item("partitions/placed", False, f"not placed: {', '.join(missing)}")
        return
    boxes = {name: box_of(component, masters) for name, component in placed.items()}
    strip = design.die[1] + SOUTH_STRIP
    off = [f"{name} at y = {box[1]:.3f}" for name, box in boxes.items() if abs(box[1] - strip) > 1e-3]
    report.item("partitions/south_strip", not off, f"every partition on the {SOUTH_STRIP:.2f} um south strip" if not off
                else f"off it: {', '.join(off)}")
    turned = [f"{name} {normal(component.orient)}" for name, component in placed.items() if normal(component.orient) != "R0"]
    report.item("partitions/orientation", not turned, "all R0" if not turned else ", ".join(turned))
    order = sorted(PARTITION_ROW, key=lambda name: boxes[name][0])
    report.item("partitions/order", order == PARTITION_ROW, " ".join(order))
    gaps = [boxes[east][0] - boxes[west][2] for west, east in zip(PARTITION_ROW, PARTITION_ROW[1:])]
    bad = [gap for gap in gaps if not 0 < gap <= CHANNEL_MOST]
    report.item("partitions/channels", not bad, "channels " + ", ".join(f"{gap:.3f}" for gap in gaps) + f" um, at most {CHANNEL_MOST:g}")


def check_top_keepouts(report, design, masters):
    cells, macros = cells_and_macros(design, masters)
    boxes = sorted((box_of(macro, masters) for macro in macros), key=lambda box: box[0])
    gaps = [east[0] - west[2] for west, east in zip(boxes, boxes[1:])]
    halo = min(gaps) if gaps else 0.0
    west, east = boxes[0][0] - halo, boxes[-1][2] + halo
    low, high = min(box[1] for box in boxes) - ACCESS_ROWS, max(box[3] for box in boxes)
    keepout = (west, low, east, high)
    inside = [cell.name for cell in cells if cell.status != "UNPLACED" and overlaps(box_of(cell, masters), keepout)]
    report.item("keepouts/partition_row", not inside,
                f"no top cell over the partition row, its channels, the channel halo beside it or the access rows under it"
                if not inside else f"{len(inside)} cells there, such as {', '.join(inside[:5])}")

    pieces = [x1 - x0 for site, x0, y, x1 in design.rows if x1 <= boxes[0][0] + 1e-6 and low - 1e-6 <= y < high]
    short = [length for length in pieces if length < ROW_PIECE_LEAST]
    report.item("rows/west_column", pieces and not short,
                f"{len(pieces)} row pieces west of the partitions, the shortest {min(pieces):.3f} um, at least {ROW_PIECE_LEAST:g} wanted"
                if pieces else "no row west of the partitions")


def check_macros(report, level, design, masters):
    cells, macros = cells_and_macros(design, masters)
    boxes = {macro.name: box_of(macro, masters) for macro in macros}
    near = []
    for cell in cells:
        if cell.status == "UNPLACED":
            continue
        box = box_of(cell, masters)
        for name, macro in boxes.items():
            grown = (macro[0] - MACRO_HALO[0], macro[1] - MACRO_HALO[1], macro[2] + MACRO_HALO[0], macro[3] + MACRO_HALO[1])
            if overlaps(box, grown):
                near.append(f"{cell.name} at {name}")
                break
    report.item("keepouts/macro_halo", not near, f"no cell within {MACRO_HALO[0]:g} um beside or {MACRO_HALO[1]:g} um above or below a macro" if not near
                else f"{len(near)} cells, such as {'; '.join(near[:4])}")

    if level == "regbank_slice":
        rows = {}
        for macro in macros:
            rows.setdefault(round(macro.y, 1), []).append(macro)
        shape = sorted(len(row) for row in rows.values())
        report.item("macros/rows", shape == [4, 4], f"rows of {shape}, two rows of four wanted")
        wrong, channels = [], []
        for row in rows.values():
            row.sort(key=lambda macro: macro.x)
            orients = [normal(macro.orient) for macro in row]
            if orients != ["MY", "R0", "MY", "R0"]:
                wrong.append(" ".join(orients))
            for left, right in zip(row[0::2], row[1::2]):
                channels.append(box_of(right, masters)[0] - box_of(left, masters)[2])
        report.item("macros/orientation", not wrong, "each row MY R0 MY R0" if not wrong else "rows " + "; ".join(wrong))
        bad = [gap for gap in channels if not BANK_CHANNEL[0] <= gap <= BANK_CHANNEL[1]]
        report.item("macros/channels", channels and not bad, "pin channels " + ", ".join(f"{gap:.2f}" for gap in channels)
                    + f" um, {BANK_CHANNEL[0]:g} to {BANK_CHANNEL[1]:g} wanted")
    elif level == "regbank_decoder":
        wanted = {"fakeregfile_128x64": "R0", "fakeregfile_64x64": "MY"}
        wrong = [f"{macro.name} {normal(macro.orient)}" for macro in macros if normal(macro.orient) != wanted.get(macro.master)]
        report.item("macros/orientation", not wrong, "clause buffers R0, uniform MY" if not wrong else ", ".join(wrong))


def normal(orient):
    return {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}.get(orient, orient)


def check_layers(report, level, design):
    limits = tomllib.loads((ROOT / "signoff" / f"{level}.limits.toml").read_text())
    top = limits["routing"]["top_layer"]
    number = int(top[1:])
    settings = []
    # The top has a flow of its own, and the partitions share flow/ with a
    # folder each.
    paths = sorted((ROOT / FLOW_FOLDERS[level]).glob("*.tcl"))
    if level != "regbank":
        paths += sorted((ROOT / "flow").glob("*.tcl"))
    # Layers may be given by Tcl variables set in any of these scripts.
    values = {}
    for path in paths:
        for name, value in re.findall(r"^\s*set\s+(\w+)\s+(M\d+)\s*$", path.read_text(), re.M):
            values[name] = value
    for path in paths:
        text = re.sub(r"\$(\w+)", lambda match: values.get(match.group(1), match.group(0)), path.read_text())
        for low, high in re.findall(r"set_routing_layers\s+.*?-signal\s+(M\d+)-(M\d+)", text):
            settings.append((path.relative_to(ROOT), high))
    if not settings:
        report.item("layers/flow", False, f"no set_routing_layers -signal in {FLOW_FOLDERS[level]} or flow/")
    else:
        wrong = [f"{path} sets {high}" for path, high in settings if high != top]
        report.item("layers/flow", not wrong, f"the flow routes signals up to {top}" if not wrong else "; ".join(wrong))
    above = sorted(layer for layer in design.wire_layers if int(layer[1:]) > number)
    pins = sorted({pin.layer for pin in design.pins.values() if pin.layer and not is_supply(pin.name) and int(pin.layer[1:]) > number})
    report.item("layers/design", not above and not pins, f"no signal wire or pin above {top}" if not (above or pins)
                else f"wires on {above}, pins on {pins}")


# ============================================================================
# Scan chains
# ============================================================================

def connections(design):
    """{(instance, pin): net} and {net: [(instance, pin)]}."""
    at = {}
    for net, ends in design.nets.items():
        for end in ends:
            at[end] = net
    return at, design.nets


def driver_of(design, masters, net):
    for instance, pin in design.nets.get(net, []):
        if instance == "PIN":
            if design.pins.get(pin) and design.pins[pin].direction == "INPUT":
                return instance, pin
            continue
        master = masters[design.components[instance].master]
        if master.pins.get(pin) == "OUTPUT":
            return instance, pin
    return None


def output_net(design, masters, at, instance):
    master = masters[design.components[instance].master]
    for pin, direction in master.pins.items():
        if direction == "OUTPUT" and (instance, pin) in at:
            return at[(instance, pin)]
    return None


def clock_of(design, masters, at, instance):
    net = at.get((instance, "CLK"))
    for _ in range(64):
        found = driver_of(design, masters, net) if net else None
        if found is None:
            return None
        if found[0] == "PIN":
            return found[1]
        cell = design.components[found[0]].master
        if PASS_THROUGH.match(cell):
            net = at.get((found[0], "A"))
        elif CLOCK_GATE.match(cell):
            net = at.get((found[0], "CLK"))
        else:
            return None
    return None


def trace(design, masters, at, start, end, unused):
    """The scan flops from port start to port end, or None if the chain is open.

    Repairs buffer a flop's output into a tree, so each step searches every
    net behind buffers and inverters for the next scan input. Unused spare
    flops stand on no chain and are never taken as a stop.
    """
    net, flops = design.pins[start].net, []
    for _ in range(100000):
        found, reached, frontier = None, False, [net]
        seen = {net}
        while frontier and found is None and not reached:
            following = []
            for current in frontier:
                ends = design.nets.get(current, [])
                if ("PIN", end) in ends:
                    reached = True
                    break
                for instance, pin in ends:
                    if instance == "PIN":
                        continue
                    cell = design.components[instance].master
                    if SCAN_FLOP.match(cell) and pin == "SI" and instance not in unused:
                        found = instance
                        break
                    if PASS_THROUGH.match(cell) and pin == "A":
                        behind = output_net(design, masters, at, instance)
                        if behind and behind not in seen:
                            seen.add(behind)
                            following.append(behind)
                if found is not None:
                    break
            frontier = following
        if reached:
            return flops
        if found is None:
            return None
        flops.append(found)
        net = output_net(design, masters, at, found)
    return None


def check_chains(report, level, design, masters):
    at, _ = connections(design)
    states = layout_reader.spare_states({name: component.master for name, component in design.components.items()},
                                        design.nets, {name: master.pins for name, master in masters.items()})
    spare_flops = {name for name in states if SCAN_FLOP.match(design.components[name].master)}
    unused = {name for name in spare_flops if states[name] == "unused"}
    print(f"floorplan: {len(unused)} unused spare flops left out of the scan chains, "
          f"{len(spare_flops - unused)} used spare flops traced as scan flops")
    stitched, open_chains, domains = {}, [], []
    for chain, clock in CHAINS[level].items():
        start, end = f"scan_in[{chain}]", f"scan_out[{chain}]"
        if start not in design.pins or end not in design.pins:
            report.item("chains/ports", False, f"{start} or {end} is missing")
            return
        flops = trace(design, masters, at, start, end, unused)
        if flops is None:
            open_chains.append(chain)
            continue
        stitched[chain] = flops
        clocks = {clock_of(design, masters, at, flop) for flop in flops}
        if clocks != {clock}:
            domains.append(f"chain {chain} on {', '.join(sorted(str(found) for found in clocks))}, not {clock}")
    if not stitched:
        report.skip("chains", "no chain is stitched yet")
        return
    report.item("chains/count", not open_chains, f"{len(stitched)} of {len(CHAINS[level])} chains stitched"
                + (f", open: {open_chains}" if open_chains else ""))
    # A chain that ends on a synchronizer's first stage carries its
    # metastable value to scan_out.
    ends = [f"chain {chain} ends on {flops[-1]}" for chain, flops in stitched.items()
            if flops and "first_stage" in flops[-1]]
    report.item("chains/ends", not ends, "no chain ends on a synchronizer's first stage" if not ends
                else "; ".join(ends))
    report.item("chains/domains", not domains, "each chain on its own clock ("
                + ", ".join(f"{chain}: {len(flops)} flops" for chain, flops in stitched.items()) + ")"
                if not domains else "; ".join(domains))
    if level == "regbank":
        # Port, repair and hold buffers may stand between the port and the
        # partition pin.
        loose = []
        for chain in PARTITION_CHAINS:
            for port in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
                nets = [design.pins[port].net] if port in design.pins else []
                reached = False
                for _ in range(12):
                    ends = [end for net in nets for end in design.nets.get(net, [])]
                    if any(instance in PARTITION_ROW and pin.startswith("scan_") for instance, pin in ends):
                        reached = True
                        break
                    nets = [at.get((instance, other)) for instance, _ in ends if instance != "PIN"
                            and PASS_THROUGH.match(design.components[instance].master)
                            for other in ("A", "Y") if at.get((instance, other)) not in nets]
                if not reached:
                    loose.append(port)
        report.item("chains/partitions", not loose, "chains 4 to 23 reach the partitions' scan pins" if not loose
                    else f"not joined to a partition: {', '.join(loose[:6])}")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(EDGES))
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files, such as partition views")
    arguments = parser.parse_args()

    masters = layout_reader.kit_masters()
    layout_reader.read_lef(arguments.lef, masters)
    design = layout_reader.read_def(arguments.def_file)
    if design.name != arguments.level:
        raise SystemExit(f"check_floorplan: {arguments.def_file} holds {design.name}, not {arguments.level}")
    if arguments.level == "regbank":
        outlines, _ = layout_reader.outlines(ROOT)
        for name, (width, height) in outlines.items():
            masters.setdefault(name, layout_reader.Master(name, "BLOCK", width, height, {}))

    report = Report()
    check_pins(report, arguments.level, design)
    check_utilization(report, arguments.level, design, masters)
    if arguments.level == "regbank":
        check_partition_row(report, design, masters)
        check_top_keepouts(report, design, masters)
    else:
        check_macros(report, arguments.level, design, masters)
    check_layers(report, arguments.level, design)
    check_chains(report, arguments.level, design, masters)

    counts = report.counts
    print(f"floorplan: {counts['passed']} passed, {counts['failed']} failed, {counts['skipped']} skipped")
    return 1 if counts["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
