# ============================================================================
# layout_reader.py : LEF and DEF reading for the floorplan scripts
# ============================================================================

import dataclasses
import gzip
import os
import re
from pathlib import Path

PLATFORM = Path(os.path.expandvars("$FLOW_HOME/platforms/asap7"))
KIT_LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_128x64.lef",
    "fakeregfile_64x64.lef",
]


@dataclasses.dataclass
class Master:
    name: str
    kind: str
    width: float
    height: float
    pins: dict  # pin: direction


@dataclasses.dataclass
class Component:
    name: str
    master: str
    status: str
    x: float
    y: float
    orient: str


@dataclasses.dataclass
class Pin:
    name: str
    net: str
    direction: str
    layer: str
    x: float
    y: float
    status: str


@dataclasses.dataclass
class Design:
    name: str
    die: tuple
    rows: list
    components: dict
    pins: dict
    nets: dict  # net: [(instance or PIN, pin)]
    wire_layers: set


def open_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def read_lef(paths, masters=None):
    """Masters of the given LEF files: class, size and pin directions."""
    masters = {} if masters is None else masters
    for path in paths:
        with open_text(path) as stream:
            text = stream.read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            body = match[2]
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+?)\s*;", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin[2])
                pins[pin[1]] = direction[1] if direction else "INOUT"
            masters[match[1]] = Master(match[1], kind[1] if kind else "CORE",
                                       float(size[1]) if size else 0.0, float(size[2]) if size else 0.0, pins)
    return masters


def kit_masters():
    return read_lef([PLATFORM / "lef" / name for name in KIT_LEFS])


def _statements(section):
    """The statements of a DEF section, each from its dash to its semicolon."""
    return [part.strip() for part in re.split(r"(?:^|\s);(?=\s|$)", section) if part.strip().startswith("-")]


def read_def(path):
    with open_text(path) as stream:
        text = stream.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    name = re.search(r"^\s*DESIGN\s+(\S+)", text, re.M)[1]
    numbers = [float(value) / units for value in re.findall(r"-?\d+", re.search(r"DIEAREA(.*?);", text, re.S)[1])]
    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))

    rows = []
    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y = int(match[2]) / units, int(match[3]) / units
        count, step = int(match[4]), int(match[6]) / units
        rows.append((match[1], x, y, x + count * step))

    components = {}
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    for statement in _statements(section[1] if section else ""):
        words = statement.split()
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if placed:
            components[words[1]] = Component(words[1].replace("\\", ""), words[2], placed[1],
                                              int(placed[2]) / units, int(placed[3]) / units, placed[4])
        else:
            components[words[1]] = Component(words[1].replace("\\", ""), words[2], "UNPLACED", 0.0, 0.0, "N")

    pins = {}
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    for statement in _statements(section[1] if section else ""):
        words = statement.split()
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        pins[words[1]] = Pin(words[1], net[1] if net else words[1], direction[1] if direction else "INOUT",
                             layer[1] if layer else "", int(placed[2]) / units if placed else None,
                             int(placed[3]) / units if placed else None, placed[1] if placed else "UNPLACED")

    nets, wire_layers = {}, set()
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    for statement in _statements(section[1] if section else ""):
        head = statement.split("+", 1)
        net = head[0].split()[1]
        nets[net] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])
        if len(head) > 1:
            wire_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", head[1]))
    return Design(name, die, rows, components, pins, nets, wire_layers)


def outlines(root):
    """Partition outlines and channel width, as set in flow/outline.tcl."""
    text = (Path(root) / "flow" / "outline.tcl").read_text()
    found = {name: (float(width), float(height))
             for name, width, height in re.findall(r"partition_outline\((\w+)\)\s+\{([\d.]+)\s+([\d.]+)\}", text)}
    channel = float(re.search(r"set\s+partition_channel\s+([\d.]+)", text)[1])
    return found, channel


# ============================================================================
# Spare cells
# ============================================================================

SPARE = re.compile(r"^(.*/)?spare_(\d+)_([a-z0-9]+)$")


def spare_states(masters_of, nets, directions):
    """'unused' or 'used' for every spare instance.

    masters_of maps each instance to its master, nets each net to its
    (instance, pin) ends, with PIN for a port, and directions each master to
    its {pin: direction}. A spare other than the tie is unused while every
    input is on its group's tie net and no output is connected. The tie is
    unused while it drives inputs of its own group's other spares alone.
    """
    at = {end: net for net, ends in nets.items() for end in ends}
    spares = {}
    for instance in masters_of:
        match = SPARE.match(instance.replace("\\", ""))
        if match:
            spares[instance] = (match[1] or "", match[2], match[3])

    tie_nets = {}
    for instance, (scope, group, cell) in spares.items():
        if cell == "tie":
            for pin, direction in directions.get(masters_of[instance], {}).items():
                if direction == "OUTPUT" and (instance, pin) in at:
                    tie_nets[(scope, group)] = at[(instance, pin)]

    states = {}
    for instance, (scope, group, cell) in spares.items():
        tie_net = tie_nets.get((scope, group))
        if cell == "tie":
            inside = all(other == instance or (
                other in spares and spares[other][:2] == (scope, group) and spares[other][2] != "tie"
                and directions.get(masters_of[other], {}).get(pin) == "INPUT")
                for other, pin in nets.get(tie_net, []))
            states[instance] = "unused" if tie_net is None or inside else "used"
            continue
        pins = directions.get(masters_of[instance])
        used = pins is None or any(
            (direction == "OUTPUT" and (instance, pin) in at)
            or (direction == "INPUT" and (tie_net is None or at.get((instance, pin)) != tie_net))
            for pin, direction in pins.items())
        states[instance] = "used" if used else "unused"
    return states
