#!/usr/bin/env python3
# ============================================================================
# channel_jogs.py : routes across the decoder to slice 0 channel
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

TOLERANCE = 1
ORIENTS   = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTES    = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SKIPPED   = {"USE", "SOURCE", "WEIGHT", "PROPERTY", "NONDEFAULTRULE", "ORIGINAL", "PATTERN", "ESTCAP",
             "FIXEDBUMP", "FREQUENCY", "SHIELDNET"}


class DefError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# ============================================================================
# LEF
# ============================================================================

def read_blocks(paths, units):
    """Size and pin rectangles {pin: [(layer, x0, y0, x1, y1)]} of each block, in DEF units."""
    blocks = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1(?=\s|$)", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match[2], re.M)
            if size is None:
                raise SystemExit(f"channel_jogs: {path}: {match[1]} has no SIZE")
            pins = defaultdict(list)
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s|$)", match[2], re.M | re.S):
                layer = None
                for line in pin[2].splitlines():
                    named = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
                    if named:
                        layer = named[1]
                    rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
                    if rect:
                        pins[pin[1]].append((layer, *(round(float(value) * units) for value in rect.groups())))
            blocks[match[1]] = (round(float(size[1]) * units), round(float(size[2]) * units), pins)
    return blocks


def read_tech(path):
    """Routing layers and the metal layers of each via of the technology LEF."""
    text = Path(path).read_text()
    metals = set(re.findall(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING\s*;", text, re.M))
    vias = {}
    for match in re.finditer(r"^\s*VIA\s+(\S+)(?:[ \t]+DEFAULT)?[ \t]*\n(.*?)^\s*END\s+\1(?=\s|$)", text,
                             re.M | re.S | re.I):
        vias[match[1]] = [layer for layer in re.findall(r"^\s*LAYER\s+(\S+)\s*;", match[2], re.M) if layer in metals]
    if not metals or not vias:
        raise SystemExit(f"channel_jogs: {path} gives no routing layer or no via")
    return metals, vias


# ============================================================================
# DEF
# ============================================================================

def section(text, name):
    head = re.search(rf"^\s*{name}\s+(\d+)\s*;", text, re.M)
    if head is None:
        raise DefError(f"no {name} section")
    end = re.compile(rf"^\s*END\s+{name}\b", re.M).search(text, head.end())
    if end is None:
        raise DefError(f"{name} section has no END")
    statements = [part for part in re.split(r"(?<=\s);(?=\s|$)", text[head.end():end.start()]) if part.strip()]
    if len(statements) != int(head[1]):
        raise DefError(f"{name} declares {head[1]} statements and holds {len(statements)}")
    return statements


def instance(text, name, units):
    found = re.search(rf"^\s*-\s+{re.escape(name)}\s+(\S+)\s+[^;]*?\+\s*(?:PLACED|FIXED|COVER)\s*"
                      r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text, re.M)
    if found is None:
        raise DefError(f"no placed instance {name} in COMPONENTS")
    return found[1], int(found[2]), int(found[3]), found[4]


def def_vias(text, metals):
    """Metal layers of the vias that the DEF defines itself."""
    vias = {}
    head = re.search(r"^\s*VIAS\s+\d+\s*;", text, re.M)
    if head is None:
        return vias
    for statement in section(text, "VIAS"):
        words = statement.split()
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", statement)
        if layers:
            vias[words[1]] = [layers[1], layers[2]]
        else:
            vias[words[1]] = sorted({layer for layer in re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", statement)
                                     if layer in metals})
    return vias


CONNECTION = re.compile(r"\(([^()]*)\)|\+")


def net_pins(statement):
    """Name, (instance, pin) list and the text after them, of a NETS statement."""
    name = re.match(r"\s*-\s+(\S+)", statement)
    if name is None:
        raise DefError(f"net not read: {statement.strip()[:60]}")
    pins = []
    position = name.end()
    for item in CONNECTION.finditer(statement, position):
        if statement[position:item.start()].strip():
            raise DefError(f"net {name[1]}: text not read before {item[0]}")
        if item[0] == "+":
            return name[1], pins, statement[item.start():]
        words = item[1].split()
        if len(words) == 2 or (len(words) == 4 and words[2:] == ["+", "SYNTHESIZED"]):
            pins.append((words[0], words[1]))
        else:
            raise DefError(f"net {name[1]}: connection not read: ({item[1]})")
        position = item.end()
    if statement[position:].strip():
        raise DefError(f"net {name[1]}: text not read at its end")
    return name[1], pins, ""


# ---------------------------------------------------------------- routing
def read_path(words, vias, found):
    """Adds the wires, vias and patches of one path (layer, points, vias) to found."""
    wires, cuts, patches = found
    layer, index = words[0], 1
    current = via_here = None
    while index < len(words):
        word = words[index]
        if word == "TAPER":
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word in ("(", "VIRTUAL"):
            index += word == "VIRTUAL"
            end = words.index(")", index)
            values = words[index + 1:end]
            if len(values) not in (2, 3) or (current is None and "*" in values[:2]):
                raise ValueError
            x = current[0] if values[0] == "*" else int(values[0])
            y = current[1] if values[1] == "*" else int(values[1])
            if current is not None and word == "(":
                # A point after a via continues on the via's other metal.
                if via_here is not None:
                    layer = next((metal for metal in vias[via_here] if metal != layer), layer)
                if x != current[0] and y != current[1]:
                    raise ValueError
                wires.append((layer, min(x, current[0]), min(y, current[1]), max(x, current[0]), max(y, current[1])))
            current, via_here = (x, y), None
            index = end + 1
        elif word == "RECT":
            if words[index + 1] != "(" or words[index + 6] != ")" or current is None:
                raise ValueError
            x0, y0, x1, y1 = (int(value) for value in words[index + 2:index + 6])
            patches.append((layer, current[0] + x0, current[1] + y0, current[0] + x1, current[1] + y1))
            index += 7
        elif word in ORIENTS and via_here is not None:
            index += 1
        elif word in vias and current is not None:
            cuts.append((word, current[0], current[1]))
            via_here = word
            index += 1
        else:
            raise ValueError


def shapes(net, options, vias):
    """Wires (layer, x0, y0, x1, y1), vias (name, x, y) and patches (layer, x0, y0, x1, y1) of a net."""
    found = ([], [], [])
    parts = re.split(r"(?:^|\s)\+\s+(\S+)", options)
    if parts[0].strip():
        raise DefError(f"net {plain(net)}: routing not read: {parts[0].strip()[:40]}")
    for keyword, text in zip(parts[1::2], parts[2::2]):
        if keyword in SKIPPED:
            continue
        if keyword not in ROUTES:
            raise DefError(f"net {plain(net)}: option {keyword} not read")
        for path in re.split(r"\bNEW\b", text):
            words = path.replace("(", " ( ").replace(")", " ) ").split()
            try:
                read_path(words, vias, found)
            except (IndexError, ValueError):
                raise DefError(f"net {plain(net)}: path not read: {' '.join(words)[:80]}") from None
    return found


# ============================================================================
# Channel
# ============================================================================

def placed(rect, x, y, width, height, orient):
    layer, x0, y0, x1, y1 = rect
    if orient in ("FN", "MY"):
        x0, x1 = width - x1, width - x0
    elif orient in ("FS", "MX"):
        y0, y1 = height - y1, height - y0
    elif orient in ("S", "R180"):
        x0, x1, y0, y1 = width - x1, width - x0, height - y1, height - y0
    elif orient not in ("N", "R0"):
        raise SystemExit(f"channel_jogs: orientation {orient} is not handled")
    return layer, x + x0, y + y0, x + x1, y + y1


def edge_pins(block, x, y, orient, side):
    """Pins of a placed block on its east or west edge, with their rectangles on that edge."""
    width, height, pins = block
    found = {}
    for pin, rects in pins.items():
        on_edge = []
        for rect in rects:
            layer, x0, y0, x1, y1 = placed(rect, x, y, width, height, orient)
            if (side == "east" and abs(x1 - (x + width)) <= TOLERANCE) or (side == "west" and abs(x0 - x) <= TOLERANCE):
                on_edge.append((layer, y0, y1))
        if on_edge:
            found[pin] = on_edge
    return found


def classify(wires, cuts, patches, low, high, west_rects, east_rects):
    """Reasons why a net is not one straight wire across low..high, and its heights and layers."""
    runs = defaultdict(list)
    verticals = []
    for layer, x0, y0, x1, y1 in wires:
        if y0 == y1 and x1 > low and x0 < high:
            runs[(layer, y0)].append((max(x0, low), min(x1, high)))
        elif x0 == x1 and y1 > y0 and low <= x0 <= high:
            verticals.append((layer, x0, y0, y1))
    inside = [cut for cut in cuts if low <= cut[1] <= high]
    pieces = [patch for patch in patches if patch[3] > low and patch[1] < high]

    layers = {layer for layer, _ in runs} | {layer for layer, *_ in verticals} | {layer for layer, *_ in pieces}
    heights = sorted({y for _, y in runs})
    reasons = []
    if not runs:
        reasons.append("no horizontal wire")
    if len(heights) > 1:
        reasons.append("more than one height")
    if verticals:
        reasons.append("vertical wire")
    if inside:
        reasons.append("via")
    if len(layers) > 1:
        reasons.append("layer change")
    if len(runs) == 1 and not reasons:
        (layer, y), spans = next(iter(runs.items()))
        covered = low
        for start, end in sorted(spans):
            if start > covered:
                break
            covered = max(covered, end)
        if covered < high:
            reasons.append("gap in the wire")
        if any(y0 > y or y1 < y for _, _, y0, _, y1 in pieces):
            reasons.append("patch off the wire")
        for side, rects in (("west", west_rects), ("east", east_rects)):
            if not any(pin_layer == layer and y0 <= y <= y1 for pin_layer, y0, y1 in rects):
                reasons.append(f"off the {side} pin")
    return reasons, heights, sorted(layers), inside


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_def", help="routed DEF of the top")
    parser.add_argument("--west", default="u_decoder", help="instance on the channel's west side")
    parser.add_argument("--east", default="u_slice0", help="instance on the channel's east side")
    parser.add_argument("--lef", action="append", required=True, help="abstract of a partition")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the layers of its vias")
    arguments = parser.parse_args()

    for path in arguments.lef + [arguments.tech_lef, arguments.top_def]:
        if not Path(path).is_file():
            print(f"FAIL  channel: {path} missing")
            return 1
    metals, vias = read_tech(arguments.tech_lef)

    try:
        text = Path(arguments.top_def).read_text()
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if units is None:
            raise DefError("no UNITS line")
        units = int(units[1])
        blocks = read_blocks(arguments.lef, units)
        vias.update(def_vias(text, metals))
        sides = {}
        for side, name in (("west", arguments.west), ("east", arguments.east)):
            master, x, y, orient = instance(text, name, units)
            if master not in blocks:
                raise DefError(f"no LEF given for {name}'s master {master}")
            width = blocks[master][1] if orient in ("E", "W", "FE", "FW") else blocks[master][0]
            pins = edge_pins(blocks[master], x, y, orient, "east" if side == "west" else "west")
            sides[side] = (name, x, width, pins)
        nets = [net_pins(statement) for statement in section(text, "NETS")]
    except DefError as error:
        print(f"FAIL  channel: {arguments.top_def}: {error}")
        return 1

    west_name, west_x, west_width, west_pins = sides["west"]
    east_name, east_x, _, east_pins = sides["east"]
    low, high = west_x + west_width, east_x
    print(f"channel_jogs: {west_name} east edge at {low / units:.3f} um, {east_name} west edge at "
          f"{high / units:.3f} um, channel {(high - low) / units:.3f} um")
    if high <= low:
        print(f"FAIL  channel: {east_name} does not stand east of {west_name}")
        return 1

    # ---------------------------------------------------------------- channel nets
    straight, jogging, reasons_seen = 0, [], Counter()
    try:
        for net, pins, options in nets:
            west = [pin for instance_name, pin in pins if instance_name == west_name and pin in west_pins]
            east = [pin for instance_name, pin in pins if instance_name == east_name and pin in east_pins]
            if not west or not east:
                continue
            wires, cuts, patches = shapes(net, options, vias)
            reasons, heights, layers, inside = classify(wires, cuts, patches, low, high,
                                                        west_pins[west[0]], east_pins[east[0]])
            if reasons:
                jogging.append((net, west[0], east[0], reasons, heights, layers, inside))
                reasons_seen.update(reasons)
            else:
                straight += 1
    except DefError as error:
        print(f"FAIL  channel: {arguments.top_def}: {error}")
        return 1

    total = straight + len(jogging)
    print(f"channel_jogs: {total} channel nets, {straight} straight, {len(jogging)} jogging")
    if reasons_seen:
        print(f"channel_jogs: {'jogging by kind':<24} {'nets':>6}")
    for reason, count in sorted(reasons_seen.items()):
        print(f"channel_jogs:   {reason:<22} {count:>6}")
    for net, west, east, reasons, heights, layers, inside in jogging:
        print(f"jogging {plain(net)} {west} to {east}: {', '.join(reasons)}; "
              f"heights {' '.join(f'{y / units:.3f}' for y in heights) or 'none'}; layers {' '.join(layers)}"
              + (f"; {len(inside)} vias {' '.join(sorted({name for name, *_ in inside}))}" if inside else ""))
    if total == 0:
        print(f"FAIL  channel: no net has pins on both {west_name} and {east_name} at the channel")
        return 1
    if jogging:
        print(f"FAIL  channel: {len(jogging)} of {total} channel nets jog")
        return 1
    print("channel_jogs: pass, every channel net runs straight")
    return 0


if __name__ == "__main__":
    sys.exit(main())
