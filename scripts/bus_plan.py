#!/usr/bin/env python3
# ============================================================================
# bus_plan.py : pin, wire and slack tables of the long buses
# ============================================================================

import argparse
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

TOP = "regbank"
SLICE = "regbank_slice"
DECODER = "regbank_decoder"
SLICES = [f"u_slice{q}" for q in range(4)]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
EDGE = 0.001


def fail(message):
    raise SystemExit(f"bus_plan: {message}")


# ============================================================================
# Abstracts
# ============================================================================

class Abstract:
    def __init__(self, path):
        self.path = path
        text = path.read_text()
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
        if size is None:
            fail(f"{path} gives no SIZE")
        self.width, self.height = float(size[1]), float(size[2])
        self.pins = {}
        for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = match[1], match[2]
            if re.search(r"USE\s+(POWER|GROUND)", body):
                continue
            direction = re.search(r"DIRECTION\s+(\w+)", body)
            layer = re.search(r"LAYER\s+(\S+)", body)
            rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", body)
            if direction is None or layer is None or rect is None:
                fail(f"pin {name} of {path} has no direction, layer or shape")
            x0, y0, x1, y1 = map(float, rect.groups())
            outline = (0.0, 0.0, self.width, self.height)
            self.pins[name] = edge_pin(name, direction[1], layer[1], x0, y0, x1, y1, outline)

    def bits(self, port):
        """Pins of one port, lowest bit first."""
        found = []
        for name, pin in self.pins.items():
            match = re.fullmatch(r"(.*?)(?:\[(\d+)\])?", name)
            if match[1] == port:
                found.append((int(match[2]) if match[2] else -1, pin))
        return [pin for _, pin in sorted(found, key=lambda item: item[0])]

    def shapes(self):
        return {name: (pin["layer"], pin["x"], pin["y"]) for name, pin in self.pins.items()}


def edge_pin(name, direction, layer, x0, y0, x1, y1, outline):
    """Pin record with its side and its position on that side."""
    left, bottom, right, top = outline
    x, y = round((x0 + x1) / 2, 3), round((y0 + y1) / 2, 3)
    if x0 <= left + EDGE:
        side, x = "west", left
    elif x1 >= right - EDGE:
        side, x = "east", right
    elif y0 <= bottom + EDGE:
        side, y = "south", bottom
    elif y1 >= top - EDGE:
        side, y = "north", top
    else:
        side = "inside"
    return {"name": name, "direction": direction, "layer": layer, "side": side, "x": x, "y": y}


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match[1]) if match else -1


# ============================================================================
# DEF
# ============================================================================

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = 1000.0
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_of = {}
        self.routed = False
        self.die = None
        section, statement = None, []
        with open(path) as stream:
            for line in stream:
                text = line.strip()
                if section is None:
                    if text.startswith("UNITS DISTANCE MICRONS"):
                        self.units = float(text.split()[3])
                    if text.startswith("DIEAREA"):
                        numbers = [int(value) / self.units for value in re.findall(r"-?\d+", text)]
                        xs, ys = numbers[0::2], numbers[1::2]
                        self.die = (min(xs), min(ys), max(xs), max(ys))
                    match = re.match(r"(COMPONENTS|PINS|NETS)\s+\d+\s*;", text)
                    if match:
                        section = match[1]
                    continue
                if text == f"END {section}":
                    section = None
                    continue
                statement.append(text)
                if text.endswith(";"):
                    self.take(section, " ".join(statement))
                    statement = []
        if not self.components:
            fail(f"{path} has no COMPONENTS section")

    def take(self, section, statement):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            return
        name = words[1]
        placed = PLACED.search(statement)
        if section == "COMPONENTS":
            x, y = (int(placed[1]) / self.units, int(placed[2]) / self.units) if placed else (None, None)
            self.components[name] = {"master": words[2], "x": x, "y": y, "orient": placed[3] if placed else None}
        elif section == "PINS":
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                              statement)
            direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
            if layer is None or placed is None:
                self.pins[name] = None
                return
            corners = [orient_point(int(layer[2]), int(layer[3]), placed[3]),
                       orient_point(int(layer[4]), int(layer[5]), placed[3])]
            xs = [(int(placed[1]) + x) / self.units for x, _ in corners]
            ys = [(int(placed[2]) + y) / self.units for _, y in corners]
            self.pins[name] = edge_pin(name, direction[1] if direction else "", layer[1], min(xs), min(ys), max(xs),
                                       max(ys), self.die or (0.0, 0.0, max(xs), max(ys)))
        elif section == "NETS":
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split(" + ")[0])
            lengths, pieces = defaultdict(float), 0
            routing = re.search(r"\+\s+(?:ROUTED|FIXED|COVER)\s+(.*)$", statement)
            if routing:
                self.routed = True
                for chunk in re.split(r"\bNEW\s+", routing[1]):
                    pieces += 1
                    layer = chunk.split()[0]
                    x = y = None
                    for word_x, word_y in POINT.findall(chunk.split("RECT")[0]):
                        next_x = x if word_x == "*" else int(word_x)
                        next_y = y if word_y == "*" else int(word_y)
                        if x is not None:
                            lengths[layer] += (abs(next_x - x) + abs(next_y - y)) / self.units
                        x, y = next_x, next_y
            straight = pieces == 1 and len(lengths) == 1
            self.nets[name] = {"connections": connections, "lengths": dict(lengths), "straight": straight}
            for connection in connections:
                self.net_of[connection] = name

    def master(self, instance):
        component = self.components.get(instance)
        return component["master"] if component else ""

    def is_buffer(self, instance):
        return BUFFER.match(self.master(instance)) is not None

    def is_tie(self, instance):
        return instance.startswith("tie") or self.master(instance).startswith("TIE")

    def closure(self, start, forward):
        """Nets reached from (instance, pin) through buffers, and the buffers."""
        nets, buffers = [], []
        queue = [self.net_of[start]] if start in self.net_of else []
        while queue:
            net = queue.pop()
            if net in nets:
                continue
            nets.append(net)
            for instance, pin in self.nets[net]["connections"]:
                if instance == "PIN" or not self.is_buffer(instance):
                    continue
                if forward and pin == "A":
                    after = self.net_of.get((instance, "Y"))
                elif not forward and pin == "Y":
                    after = self.net_of.get((instance, "A"))
                else:
                    continue
                if instance not in buffers:
                    buffers.append(instance)
                if after:
                    queue.append(after)
        return nets, buffers


def orient_point(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


# ============================================================================
# Flat timing reports
# ============================================================================

SLACK = re.compile(r"^(-?\d+(?:\.\d+)?)?$")


def read_flat(path):
    """{class: [(scene, setup, hold, start, end)]} from one flat report."""
    if not path.exists():
        fail(f"{path} is missing: run make flat-timing first, or give --no-timing")
    lines = path.read_text().split("\n")
    header = next((index for index, line in enumerate(lines)
                   if line.startswith("class ") and " scene " in line), None)
    if header is None:
        fail(f"{path} has no class table")
    columns = lines[header]
    scene_at = columns.index("scene")
    setup_end = columns.index("setup") + len("setup")
    hold_end = columns.index("hold") + len("hold")
    rows = defaultdict(list)
    index = header + 1
    while index < len(lines) and lines[index].strip():
        line = lines[index]
        name = line[:scene_at].rstrip()
        scene = line[scene_at:setup_end - 9].strip()
        setup, hold = line[setup_end - 9:setup_end].strip(), line[hold_end - 9:hold_end].strip()
        path_text = line[hold_end:].strip()
        if not name or not scene or " " in scene or not SLACK.match(setup) or not SLACK.match(hold):
            fail(f"{path}, line {index + 1} is not understood: {line}")
        start, _, end = path_text.partition(" -> ")
        rows[name].append((scene, float(setup) if setup else None, float(hold) if hold else None, start, end))
        index += 1
    if not any(line.startswith("Worst hold path at") for line in lines[index:]):
        fail(f"{path} ends before its worst-path sections, so the run did not finish")
    return rows


def worst(reports, names):
    """Worst setup and hold of the given classes over every report and scene."""
    setup, hold = None, None
    for mode, rows in reports.items():
        for name in names:
            if name not in rows:
                fail(f"class '{name}' is missing from the {mode} flat report")
            for scene, setup_slack, hold_slack, start, end in rows[name]:
                if setup_slack is not None and (setup is None or setup_slack < setup[0]):
                    setup = (setup_slack, mode, scene, start, end, name)
                if hold_slack is not None and (hold is None or hold_slack < hold[0]):
                    hold = (hold_slack, mode, scene)
    for kind, found in (("setup", setup), ("hold", hold)):
        if found is None:
            fail(f"the flat reports give no {kind} slack for {', '.join(names)}")
    return setup, hold


# ============================================================================
# reStructuredText
# ============================================================================

NUMBER = re.compile(r"^-?[\d,]+(\.\d+)?$")


def literal(text):
    return f"``{text}``"


def table(caption, headers, rows):
    cells = [[str(cell) for cell in row] for row in [headers] + rows]
    for row in cells[1:]:
        if not row[0]:
            fail(f"table '{caption}' has a row without a first cell")
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        parts = [cell.rjust(width) if NUMBER.match(cell) else cell.ljust(width) for cell, width in zip(row, widths)]
        return ("   " + "  ".join(parts)).rstrip()

    text = [f".. table:: {caption}", "", rule, line(cells[0]), rule]
    text += [line(row) for row in cells[1:]]
    text += [rule, ""]
    return "\n".join(text)


def span(values, digits=3):
    low, high = min(values), max(values)
    if abs(high - low) < 10 ** -digits:
        return f"{low:.{digits}f}"
    return f"{low:.{digits}f} to {high:.{digits}f}"


def port_of(pins):
    return re.sub(r"\[\d+\]$", "", pins[0]["name"])


def bit_span(pins):
    bits = [bit_of(pin["name"]) for pin in pins]
    if min(bits) < 0:
        return "one"
    if min(bits) == max(bits):
        return str(bits[0])
    return f"{min(bits)} to {max(bits)}"


def bit_range(pins):
    bits = [bit_of(pin["name"]) for pin in pins]
    return f"{port_of(pins)}[{max(bits)}:{min(bits)}]"


# ============================================================================
# Buses
# ============================================================================

# Ports of each bus on the partitions, as (level, port).
BUS_PORTS = [
    ("broadcast", [(DECODER, "bcast_out"), (SLICE, "bcast_in"), (SLICE, "bcast_out")]),
    ("return data", [(SLICE, "ret_in_data"), (SLICE, "ret_out_data")]),
    ("return mask", [(SLICE, "ret_in_mask"), (SLICE, "ret_out_mask")]),
    ("return control", [(SLICE, "ret_in_ctrl"), (SLICE, "ret_out_ctrl"), (DECODER, "ret_ctrl")]),
    ("first-lane chain", [(SLICE, "chain_in"), (SLICE, "chain_out"), (DECODER, "chain_in")]),
    ("south operands", [(SLICE, "operand0"), (SLICE, "operand1"), (SLICE, "operand2"), (SLICE, "operand_valid")]),
    ("south results", [(SLICE, "result0"), (SLICE, "result1"), (SLICE, "result0_mask"), (SLICE, "result1_mask")]),
]

# Links between neighbours at the top, as (bus, from instance, port, to instance).
LINKS = [("broadcast", "u_decoder", "bcast_out", "u_slice0")]
LINKS += [("broadcast", SLICES[q], "bcast_out", SLICES[q + 1]) for q in range(3)]
for bus, port in [("return data", "ret_out_data"), ("return mask", "ret_out_mask"),
                  ("return control", "ret_out_ctrl")]:
    LINKS += [(bus, SLICES[q], port, SLICES[q - 1]) for q in range(3, 0, -1)]
LINKS += [("return control", "u_slice0", "ret_out_ctrl", "u_decoder")]
LINKS += [("first-lane chain", SLICES[q], "chain_out", SLICES[q - 1]) for q in range(3, 0, -1)]
LINKS += [("first-lane chain", "u_slice0", "chain_out", "u_decoder")]

# Pass groups of the slice, as (bus, input port, output port).
PASSES = [
    ("broadcast", "bcast_in", "bcast_out"),
    ("return control", "ret_in_ctrl", "ret_out_ctrl"),
    ("return mask", "ret_in_mask", "ret_out_mask"),
    ("return data", "ret_in_data", "ret_out_data"),
]


def trips():
    """(trip, capture, bits, classes) of each one-cycle trip in the flat report."""
    found = [("broadcast, E3 to E4", f"u_slice{q}", "207", [f"broadcast to slice {q}"]) for q in range(4)]
    found.append(("arbiter bits, E3 to E4", "east column", "9", ["broadcast to the east column"]))
    found += [("return, R1 to R2", f"u_slice{q}", "151", [f"return to slice {q}"]) for q in range(3, -1, -1)]
    found.append(("return control, R1 to R2", "u_decoder", "19", ["return to the decoder"]))
    found += [(f"first-lane chain through u_slice{q}, E6+K to E6+K+1", "u_decoder", "33", [f"u_slice{q}/chain_out"])
              for q in range(3, -1, -1)]
    for q in range(4):
        found.append(("operands out, E6", f"quad{q} port", "385",
                      [f"u_slice{q}/{port}" for port in ("operand0", "operand1", "operand2", "operand_valid")]))
        found.append(("results in, E6+K", f"u_slice{q}", "264",
                      [f"u_slice{q}/{port}" for port in ("result0", "result1", "result0_mask", "result1_mask")]))
    return found


# ============================================================================
# Tables
# ============================================================================

def origins_table(top, abstracts):
    rows = []
    for instance in ["u_decoder"] + SLICES:
        component = top.components.get(instance)
        if component is None or component["x"] is None:
            fail(f"{top.path} does not place {instance}")
        abstract = abstracts[component["master"]]
        rows.append([literal(instance), literal(component["master"]), f"{component['x']:.3f}",
                     f"{component['y']:.3f}", component["orient"], f"{abstract.width:.3f}", f"{abstract.height:.3f}"])
    return table("Partition origins", ["instance", "master", "x (um)", "y (um)", "orientation", "width (um)",
                                       "height (um)"], rows)


def pins_table(abstracts, top, arbiter_bits):
    rows = []
    for bus, ports in BUS_PORTS:
        for level, port in ports:
            pins = abstracts[level].bits(port)
            if not pins:
                fail(f"{abstracts[level].path} has no pins of {port}")
            groups = defaultdict(list)
            for pin in pins:
                groups[(pin["side"], pin["layer"])].append(pin)
            for (side, layer), group in sorted(groups.items()):
                rows.append([bus, literal(level), literal(port), bit_span(group), str(len(group)), side, layer,
                             span([pin["x"] for pin in group]), span([pin["y"] for pin in group])])
    for bit in arbiter_bits:
        pin = abstracts[SLICE].pins[f"bcast_out[{bit}]"]
        rows.append(["arbiter bits", literal(SLICE), literal("bcast_out"), str(bit), "1", pin["side"], pin["layer"],
                     f"{pin['x']:.3f}", f"{pin['y']:.3f}"])

    # The block's own south ports, over the pins of their slice.
    for q in range(4):
        for bus, ports in [("south operands", ["operand0", "operand1", "operand2", "operand_valid"]),
                           ("south results", ["result0", "result1", "result0_mask", "result1_mask"])]:
            for port in ports:
                name = f"quad{q}_{port}"
                pins = [pin for key, pin in top.pins.items() if re.fullmatch(rf"{name}(\[\d+\])?", key)]
                if not pins or None in pins:
                    fail(f"{top.path} does not place every pin of {name}")
                groups = defaultdict(list)
                for pin in pins:
                    groups[pin["layer"]].append(pin)
                for layer, group in sorted(groups.items()):
                    sides = sorted({pin["side"] for pin in group})
                    rows.append([bus, literal(TOP), literal(name), bit_span(group), str(len(group)), ", ".join(sides),
                                 layer, span([pin["x"] for pin in group]), span([pin["y"] for pin in group])])
    return table("Pins by bus", ["bus", "level", "port", "bits", "count", "side", "layer", "x (um)", "y (um)"], rows)


def connections_table(top):
    """Each bus port of each partition at the top: connected, tied or open."""
    ports = [("u_decoder", "bcast_out"), ("u_decoder", "ret_ctrl"), ("u_decoder", "chain_in")]
    for instance in SLICES:
        ports += [(instance, port) for port in ("bcast_in", "bcast_out", "ret_in_data", "ret_in_mask", "ret_in_ctrl",
                                                "ret_out_data", "ret_out_mask", "ret_out_ctrl", "chain_in",
                                                "chain_out")]
    rows = []
    for instance, port in ports:
        counts = defaultdict(int)
        for (owner, pin), net in top.net_of.items():
            if owner != instance or not re.fullmatch(rf"{port}(\[\d+\])?", pin):
                continue
            others = [connection for connection in top.nets[net]["connections"] if connection != (owner, pin)]
            back, _ = top.closure((owner, pin), forward=False)
            if not others:
                counts["open"] += 1
            elif any(top.is_tie(other) for net_name in back for other, _ in top.nets[net_name]["connections"]):
                counts["tied"] += 1
            else:
                counts["connected"] += 1
        total = sum(counts.values())
        rows.append([literal(instance), literal(port), str(total), str(counts["connected"]), str(counts["tied"]),
                     str(counts["open"])])
    return table("Bus ports at the top", ["instance", "port", "pins with a net", "connected", "tied", "open"], rows)


def length_cells(nets, layout):
    if not layout.routed:
        return ["not routed"] + [""] * (len(LAYERS) - 2) + [""]
    totals = defaultdict(float)
    for net in nets:
        for layer, length in layout.nets[net]["lengths"].items():
            totals[layer] += length
    used = LAYERS[1:]
    return [f"{totals[layer]:.1f}" if totals[layer] else "" for layer in used] + [f"{sum(totals.values()):.1f}"]


def collect(layout, starts, forward):
    nets, buffers = [], []
    for start in starts:
        found, passed = layout.closure(start, forward)
        nets += [net for net in found if net not in nets]
        buffers += [buffer for buffer in passed if buffer not in buffers]
    return nets, buffers


def segments_table(top, slice_layout, decoder_layout, arbiter_bits):
    rows = []

    def add(bus, segment, layout, nets, buffers, straight=""):
        if not nets:
            fail(f"{layout.path} has no nets for the {bus}, {segment}")
        rows.append([bus, segment, str(len(nets)), str(len(buffers))] + length_cells(nets, layout) + [straight])

    def pin_starts(layout, port):
        return [("PIN", name) for name in layout.pins if re.fullmatch(rf"{port}(\[\d+\])?", name)]

    def top_starts(instance, port):
        return [(owner, pin) for (owner, pin) in top.net_of if owner == instance
                and re.fullmatch(rf"{port}(\[\d+\])?", pin)]

    def inside(bus, level, layout, forward_ports, backward_ports):
        nets, buffers = [], []
        for ports, forward in [(forward_ports, True), (backward_ports, False)]:
            for port in ports:
                found, passed = collect(layout, pin_starts(layout, port), forward)
                nets += [net for net in found if net not in nets]
                buffers += [buffer for buffer in passed if buffer not in buffers]
        add(bus, f"inside {level}", layout, nets, buffers)

    def link(bus, source, port, target):
        nets, buffers = [], []
        for start in top_starts(source, port):
            found, passed = top.closure(start, forward=True)
            if len(top.nets[found[0]]["connections"]) < 2:
                continue
            nets += [net for net in found if net not in nets]
            buffers += [buffer for buffer in passed if buffer not in buffers]
        straight = sum(1 for net in nets if top.nets[net]["straight"]) if top.routed else ""
        add(bus, f"channel, {source} to {target}", top, nets, buffers, str(straight))

    # ---------------------------------------------------------------- broadcast
    inside("broadcast", "u_decoder", decoder_layout, [], ["bcast_out"])
    for entry in [entry for entry in LINKS if entry[0] == "broadcast"]:
        link(*entry)
    inside("broadcast", "each slice", slice_layout, ["bcast_in"], ["bcast_out"])
    nets, buffers = [], []
    for bit in arbiter_bits:
        found, passed = top.closure(("u_slice3", f"bcast_out[{bit}]"), forward=True)
        nets += found
        buffers += [buffer for buffer in passed if buffer not in buffers]
    add("arbiter bits", "u_slice3 to the east column", top, nets, buffers)

    # ---------------------------------------------------------------- return
    for bus, in_port, out_port in [("return data", "ret_in_data", "ret_out_data"),
                                   ("return mask", "ret_in_mask", "ret_out_mask"),
                                   ("return control", "ret_in_ctrl", "ret_out_ctrl")]:
        nets, buffers = collect(top, top_starts("u_slice3", in_port), forward=False)
        add(bus, "east column to u_slice3", top, nets, buffers)
        inside(bus, "each slice", slice_layout, [in_port], [out_port])
        for entry in [entry for entry in LINKS if entry[0] == bus]:
            link(*entry)
    inside("return control", "u_decoder", decoder_layout, ["ret_ctrl"], [])

    # ---------------------------------------------------------------- chain
    inside("first-lane chain", "each slice", slice_layout, ["chain_in"], ["chain_out"])
    for entry in [entry for entry in LINKS if entry[0] == "first-lane chain"]:
        link(*entry)
    inside("first-lane chain", "u_decoder", decoder_layout, ["chain_in"], [])

    # ---------------------------------------------------------------- south
    inside("south operands", "each slice", slice_layout, [], ["operand0", "operand1", "operand2", "operand_valid"])
    inside("south results", "each slice", slice_layout, ["result0", "result1", "result0_mask", "result1_mask"], [])
    for q, instance in enumerate(SLICES):
        nets, buffers = [], []
        for port in ("operand0", "operand1", "operand2", "operand_valid"):
            found, passed = collect(top, top_starts(instance, port), forward=True)
            nets += found
            buffers += passed
        add("south operands", f"{instance} to quad{q} ports", top, nets, buffers)
        nets, buffers = [], []
        for port in ("result0", "result1", "result0_mask", "result1_mask"):
            found, passed = collect(top, top_starts(instance, port), forward=False)
            nets += found
            buffers += passed
        add("south results", f"quad{q} ports to {instance}", top, nets, buffers)

    headers = ["bus", "segment", "nets", "buffers"] + [f"{layer} (um)" for layer in LAYERS[1:]] + ["total (um)",
                                                                                                   "straight"]
    return table("Wire by segment", headers, rows)


def passes(slice_layout, abstract):
    """Feedthrough buffers of the slice by pass index."""
    found = {}
    for name, component in slice_layout.components.items():
        match = re.fullmatch(r"feedthrough_in_(\d+)", name)
        if not match:
            continue
        index = int(match[1])
        out_buffer = f"feedthrough_out_{index}"
        if out_buffer not in slice_layout.components:
            fail(f"{slice_layout.path} has {name} without {out_buffer}")
        in_net = slice_layout.net_of.get((name, "A"))
        out_net = slice_layout.net_of.get((out_buffer, "Y"))
        in_pins = [pin for owner, pin in slice_layout.nets.get(in_net, {}).get("connections", []) if owner == "PIN"]
        out_pins = [pin for owner, pin in slice_layout.nets.get(out_net, {}).get("connections", []) if owner == "PIN"]
        if len(in_pins) != 1 or len(out_pins) != 1:
            fail(f"the buffers of pass {index} in {slice_layout.path} do not join one input pin to one output pin")
        for pin in in_pins + out_pins:
            if pin not in abstract.pins:
                fail(f"pin {pin} of pass {index} is not in {abstract.path}")
        wire = slice_layout.net_of.get((name, "Y"))
        if wire is None or slice_layout.net_of.get((out_buffer, "A")) != wire:
            fail(f"the buffers of pass {index} in {slice_layout.path} do not drive each other")
        found[index] = {"in_pin": in_pins[0], "out_pin": out_pins[0], "in": component,
                        "out": slice_layout.components[out_buffer], "wire": wire}
    if not found:
        fail(f"{slice_layout.path} has no feedthrough buffers")
    return found


def passes_tables(feedthroughs, abstract, slice_layout):
    groups = defaultdict(list)
    for index, member in feedthroughs.items():
        base = re.sub(r"\[\d+\]$", "", member["in_pin"])
        bus = next((bus for bus, port, _ in PASSES if port == base), f"other ({base})")
        groups[bus].append((index, member))

    def cells(buffers):
        return ", ".join(literal(master) for master in sorted({buffer["master"] for buffer in buffers}))

    summary, detail = [], []
    for bus in [bus for bus, _, _ in PASSES] + sorted(set(groups) - {bus for bus, _, _ in PASSES}):
        members = sorted(groups.get(bus, []), key=lambda item: bit_of(item[1]["in_pin"]))
        if not members:
            fail(f"the slice has no feedthrough buffers on the {bus}")
        shifts = sorted({bit_of(member["in_pin"]) - bit_of(member["out_pin"]) for _, member in members})
        climbs = [abs(abstract.pins[member["in_pin"]]["y"] - abstract.pins[member["out_pin"]]["y"])
                  for _, member in members]
        lengths = length_cells([member["wire"] for _, member in members], slice_layout)
        used = [f"{layer} {cell}" for layer, cell in zip(LAYERS[1:], lengths) if cell and cell != "not routed"]
        summary.append([bus, str(len(members)),
                        literal(bit_range([abstract.pins[member["in_pin"]] for _, member in members])),
                        literal(bit_range([abstract.pins[member["out_pin"]] for _, member in members])),
                        ", ".join(str(shift) for shift in shifts),
                        f"{max(climbs):.3f}",
                        cells([member["in"] for _, member in members]),
                        span([member["in"]["x"] for _, member in members], 2),
                        cells([member["out"] for _, member in members]),
                        span([member["out"]["x"] for _, member in members], 2),
                        ", ".join(used) if used else lengths[0]])
        for index, member in members:
            entry, leave = abstract.pins[member["in_pin"]], abstract.pins[member["out_pin"]]
            detail.append([str(index), literal(member["in_pin"]), entry["side"], entry["layer"], f"{entry['y']:.3f}",
                           literal(member["out_pin"]), leave["side"], leave["layer"], f"{leave['y']:.3f}",
                           f"{member['in']['x']:.3f}, {member['in']['y']:.3f}",
                           f"{member['out']['x']:.3f}, {member['out']['y']:.3f}"])

    first = table("Feedthrough buffers of the slice",
                  ["bus", "passes", "input pins", "output pins", "bit shift", "height change (um)", "input buffer",
                   "x (um)", "output buffer", "x (um)", "wire between (um)"], summary)
    second = table("Feedthrough pins and buffers by bit",
                   ["pass", "input pin", "side", "layer", "y (um)", "output pin", "side", "layer", "y (um)",
                    "input buffer (um)", "output buffer (um)"], detail)
    return first, second


def slack_table(reports):
    rows = []
    for trip, capture, bits, names in trips():
        setup, hold = worst(reports, names)
        slack, mode, scene, start, end, name = setup
        rows.append([trip, literal(capture) if capture.startswith("u_") else capture, bits,
                     f"{slack:.1f}", f"{mode}, {scene}", f"{hold[0]:.1f}", f"{hold[1]}, {hold[2]}",
                     literal(start), literal(end)])
    return table("Flat slack of the worst bit of each trip",
                 ["trip", "capture", "bits", "setup (ps)", "mode, corner", "hold (ps)", "mode, corner",
                  "worst setup start", "worst setup end"], rows)


# ============================================================================
# Main
# ============================================================================

def newest(*paths):
    return max(path.stat().st_mtime for path in paths)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--output", type=Path, default=Path("doc/bus_plan_pins.rst"))
    parser.add_argument("--section", default="7", help="number of the section that includes the tables")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--no-timing", action="store_true", help="write the tables without the flat slack")
    arguments = parser.parse_args()
    build = arguments.build
    notes = []

    # ---------------------------------------------------------------- abstracts
    abstracts, sources = {}, []
    for level in (SLICE, DECODER):
        routed = build / level / "views" / "routed" / f"{level}.lef"
        placed = build / level / "views" / f"{level}.lef"
        path = routed if routed.exists() else placed
        if not path.exists():
            fail(f"no abstract of {level}: {routed} and {placed} are missing")
        abstracts[level] = Abstract(path)
        sources.append([literal(str(path)), f"pins of {literal(level)}"])
        copy = build / TOP / "abstracts" / f"{level}.lef"
        if copy.exists():
            differ = sum(1 for name, shape in Abstract(copy).shapes().items()
                         if abstracts[level].shapes().get(name) != shape)
            if differ:
                notes.append(f"The top's copy {literal(str(copy))} differs from {literal(str(path))} in "
                             f"{differ} pins, so the top was laid out with other pin positions than these.")

    # ---------------------------------------------------------------- layouts
    top_path = build / TOP / "final.def"
    if not top_path.exists():
        top_path = build / TOP / "5_place.def"
    if not top_path.exists():
        fail(f"neither {build / TOP / 'final.def'} nor {top_path} exists")
    top = Layout(top_path)
    sources.append([literal(str(top_path)), "partition origins, block ports and the top's wires"])
    if top_path.name == "final.def" and (build / TOP / "5_place.def").exists() \
            and newest(build / TOP / "5_place.def") > newest(top_path):
        notes.append(f"{literal(str(build / TOP / '5_place.def'))} is newer than {literal(str(top_path))}, "
                     "so the top is being laid out again and these tables may change.")

    layouts = {}
    for level in (SLICE, DECODER):
        path = build / level / "final.def"
        if not path.exists():
            fail(f"{path} is missing")
        layouts[level] = Layout(path)
        sources.append([literal(str(path)), f"wires and buffers inside {literal(level)}"])
        moved = sum(1 for name, pin in abstracts[level].pins.items()
                    if layouts[level].pins.get(name) is None
                    or abs(layouts[level].pins[name]["x"] - pin["x"]) > 0.1
                    or abs(layouts[level].pins[name]["y"] - pin["y"]) > 0.1)
        if moved:
            notes.append(f"{moved} pins of {literal(str(path))} are not where {literal(str(abstracts[level].path))} "
                         "puts them, so the abstract and the layout come from different runs.")

    for instance in ["u_decoder"] + SLICES:
        master = top.master(instance)
        if master not in abstracts:
            fail(f"{instance} in {top_path} is a {master or 'missing instance'}, not a partition")

    # The arbiter bits are the broadcast bits that the east column reads.
    arbiter_bits = sorted(bit_of(pin) for (owner, pin), net in top.net_of.items()
                          if owner == "u_slice3" and pin.startswith("bcast_out[")
                          and len(top.nets[net]["connections"]) > 1)
    if not arbiter_bits:
        fail(f"no bcast_out pin of u_slice3 is connected in {top_path}")

    feedthroughs = passes(layouts[SLICE], abstracts[SLICE])

    # ---------------------------------------------------------------- flat timing
    reports = {}
    if not arguments.no_timing:
        for mode in arguments.modes:
            path = build / TOP / "flat" / f"timing_{mode}.rpt"
            reports[mode] = read_flat(path)
            sources.append([literal(str(path)), f"flat slack, mode {mode}"])
            if newest(path) < newest(top_path, layouts[SLICE].path, layouts[DECODER].path):
                notes.append(f"{literal(str(path))} is older than the layouts read here, so its slacks may "
                             "belong to an earlier layout.")

    # ---------------------------------------------------------------- write
    section = arguments.section
    pass_summary, pass_detail = passes_tables(feedthroughs, abstracts[SLICE], layouts[SLICE])
    parts = [".. " + "=" * 75,
             ".. bus_plan_pins.rst : written by make bus-plan (scripts/bus_plan.py)",
             ".. " + "=" * 75, ""]

    def heading(number, title):
        text = f"{section}.{number} {title}"
        parts.extend([text, "-" * len(text), ""])

    def paragraph(text):
        parts.extend([textwrap.fill(text, 79, break_on_hyphens=False, break_long_words=False), ""])

    heading(1, "Sources")
    paragraph("The tables of this section are written by ``scripts/bus_plan.py`` (``make bus-plan``) from the files "
              "listed below and are not edited by hand. Positions are in um. Partition pins are given in the "
              "partition's own coordinates and block ports in the block's.")
    parts.append(table("Sources", ["file", "read for"], sources))
    for note in notes:
        paragraph(note)

    heading(2, "Partition origins")
    paragraph("The top places the partitions as follows. In orientation N, a partition pin lies in the block at "
              "the origin of its instance plus its own position.")
    parts.append(origins_table(top, abstracts))

    heading(3, "Pins by bus")
    paragraph("The pins of every bus are listed below by level, side and layer, with the range of their bits and "
              f"positions. The arbiter bits are the {len(arbiter_bits)} broadcast bits whose ``u_slice3`` pin the "
              "east column reads.")
    parts.append(pins_table(abstracts, top, arbiter_bits))

    heading(4, "Bus ports at the top")
    paragraph("Each bus port of each partition instance is counted below as connected to another level, tied to a "
              "constant or left open.")
    parts.append(connections_table(top))

    heading(5, "Wire by segment")
    paragraph("The wire of each segment is summed by layer below. A segment inside a partition holds the nets that "
              "reach the bus pins through buffers, and a segment at the top those that reach the partition pins "
              "through buffers from the driving side. A total of 0.0 means that the nets carry no wire in the DEF. "
              "The straight column counts the channel nets that are routed as one wire on one layer.")
    parts.append(segments_table(top, layouts[SLICE], layouts[DECODER], arbiter_bits))

    heading(6, "Feedthrough buffers of the slice")
    paragraph("The passes of the slice and their buffers are summarized below. The bit shift is the input bit less "
              "the output bit, the height change is the largest between the two pins of a pass, and the wire is "
              "that between the two buffers of each pass.")
    parts.append(pass_summary)

    heading(7, "Flat slack")
    if reports:
        paragraph("The worst setup and hold slack of each trip is taken below from the flat timing reports, over "
                  "every mode and corner that they hold. The bits are those of the trip at its capture.")
        parts.append(slack_table(reports))
    else:
        paragraph("The flat timing reports were not read for this version of the tables, so no slack is given.")

    heading(8, "Feedthrough pins by bit")
    paragraph("Every pass of the slice is listed below with its pins and its buffers. The buffer positions are the "
              "cells' origins in the slice.")
    parts.append(pass_detail)

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(parts).rstrip() + "\n")
    for note in notes:
        print(f"bus_plan: note: {re.sub('``', '', note)}", file=sys.stderr)
    print(f"bus_plan: wrote {arguments.output}: {len(feedthroughs)} passes, {len(arbiter_bits)} arbiter bits")


if __name__ == "__main__":
    main()
