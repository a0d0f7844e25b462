#!/usr/bin/env python3
# ============================================================================
# spares.py : spare cell groups in each level's final DEF
# ============================================================================

import argparse
import fnmatch
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

GROUP = {
    "flop0": "SDFHx1_ASAP7_75t_L",
    "flop1": "SDFHx1_ASAP7_75t_L",
    "nand0": "NAND2xp5_ASAP7_75t_L",
    "nand1": "NAND2xp5_ASAP7_75t_L",
    "nor0":  "NOR2xp33_ASAP7_75t_L",
    "nor1":  "NOR2xp33_ASAP7_75t_L",
    "inv0":  "INVx2_ASAP7_75t_L",
    "inv1":  "INVx2_ASAP7_75t_L",
    "aoi22": "AOI22xp5_ASAP7_75t_L",
    "oai22": "OAI22xp5_ASAP7_75t_L",
    "xnor2": "XNOR2xp5_ASAP7_75t_L",
    "ao21":  "AO21x1_ASAP7_75t_L",
    "oa21":  "OA21x2_ASAP7_75t_L",
    "buf":   "BUFx4f_ASAP7_75t_L",
    "hold":  "HB1xp67_ASAP7_75t_L",
    "tie":   "TIELOx1_ASAP7_75t_L",
}
SPARE_NAME  = re.compile(r"^spare_(\d+)_(\w+)$")
BUCKET      = 10.0
LISTED_FAR  = 20
PHYSICAL    = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*$")


class DefError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# ============================================================================
# LEF
# ============================================================================

def read_lef(paths):
    """Each master's size and pin directions."""
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        found = 0
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1(?=\s|$)", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match[2], re.M)
            if size is None:
                raise SystemExit(f"spares: {path}: {match[1]} has no SIZE")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s|$)", match[2], re.M | re.S):
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin[2], re.M)
                pins[pin[1]] = direction[1] if direction else "INOUT"
            masters[match[1]] = (float(size[1]), float(size[2]), pins)
            found += 1
        if not found:
            raise SystemExit(f"spares: {path} holds no MACRO")
    return masters


# ============================================================================
# DEF
# ============================================================================

def section(text, name, required=True):
    """The statements of a DEF section, checked against its count."""
    head = re.search(rf"^\s*{name}\s+(\d+)\s*;", text, re.M)
    if head is None:
        if required:
            raise DefError(f"no {name} section")
        return None
    end = re.compile(rf"^\s*END\s+{name}\b", re.M).search(text, head.end())
    if end is None:
        raise DefError(f"{name} section has no END")
    body = text[head.end():end.start()]
    statements = [part for part in re.split(r"(?<=\s);(?=\s|$)", body) if part.strip()]
    if len(statements) != int(head[1]):
        raise DefError(f"{name} declares {head[1]} statements and holds {len(statements)}")
    return statements


PLACEMENT  = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
NET_NAME   = re.compile(r"\s*-\s+(\S+)")
CONNECTION = re.compile(r"\(([^()]*)\)|\+")


def read_components(statements, units):
    components = []
    for statement in statements:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise DefError(f"component not read: {' '.join(words[:6])}")
        placed = PLACEMENT.search(statement)
        if placed:
            components.append((words[1], words[2], placed[1], int(placed[2]) / units,
                               int(placed[3]) / units, placed[4]))
        else:
            components.append((words[1], words[2], "UNPLACED", 0.0, 0.0, "N"))
    return components


def net_pins(statement):
    """Name and (instance, pin) list of a NETS statement, before its first option."""
    name = NET_NAME.match(statement)
    if name is None:
        raise DefError(f"net not read: {statement.strip()[:60]}")
    pins = []
    position = name.end()
    for item in CONNECTION.finditer(statement, position):
        if statement[position:item.start()].strip():
            raise DefError(f"net {name[1]}: text not read before {item[0]}")
        if item[0] == "+":
            break
        words = item[1].split()
        if len(words) == 2 or (len(words) == 4 and words[2:] == ["+", "SYNTHESIZED"]):
            pins.append((words[0], words[1]))
        else:
            raise DefError(f"net {name[1]}: connection not read: ({item[1]})")
        position = item.end()
    else:
        if statement[position:].strip():
            raise DefError(f"net {name[1]}: text not read at its end")
    return name[1], pins


def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise DefError(f"cannot read: {error.strerror}")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if design is None or units is None:
        raise DefError("no DESIGN or UNITS line")
    components = read_components(section(text, "COMPONENTS"), int(units[1]))
    nets = [net_pins(statement) for statement in section(text, "NETS")]
    chains = section(text, "SCANCHAINS", required=False)
    return design[1], components, nets, chains


# ============================================================================
# Checks of one level
# ============================================================================

def centre(x, y, orient, width, height):
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2, (x, y, x + width, y + height)


def nearest_groups(targets, points):
    """For each (name, x, y) point, the nearest target and its Manhattan distance.

    Points are taken a grid bucket at a time. Only targets whose distance to
    the bucket is at most the smallest worst-case distance of any target can
    be nearest to a point in it, so each point is compared with those alone.
    """
    buckets = defaultdict(list)
    for point in points:
        buckets[(math.floor(point[1] / BUCKET), math.floor(point[2] / BUCKET))].append(point)
    found = []
    for (column, row), members in buckets.items():
        x0, y0 = column * BUCKET, row * BUCKET
        x1, y1 = x0 + BUCKET, y0 + BUCKET
        worst = min(max(abs(tx - x0), abs(tx - x1)) + max(abs(ty - y0), abs(ty - y1)) for _, tx, ty in targets)
        candidates = [target for target in targets
                      if max(x0 - target[1], 0, target[1] - x1) + max(y0 - target[2], 0, target[2] - y1) <= worst]
        for name, x, y in members:
            distance, target = min((abs(x - tx) + abs(y - ty), group) for group, tx, ty in candidates)
            found.append((distance, name, target))
    return found


def check_level(path, masters, blocks, limit, window):
    """Prints the level's spares and returns (level, findings)."""
    try:
        level, components, nets, chains = read_def(path)
    except DefError as error:
        return str(path), [str(error)]
    findings = []

    # ---------------------------------------------------------------- spares by group
    spares, groups, others = {}, defaultdict(dict), Counter()
    cells, block_bottoms = [], []
    for name, master, status, x, y, orient in components:
        if plain(name).startswith("spare_"):
            spares[name] = (master, status, x, y, orient)
            named = SPARE_NAME.match(plain(name))
            if named is None or named[2] not in GROUP:
                findings.append(f"{plain(name)} is named as a spare but is no cell of a group")
            else:
                groups[int(named[1])][named[2]] = name
        elif any(fnmatch.fnmatchcase(master, pattern) for pattern in blocks):
            others[master] += 1
            block_bottoms.append((x, y, masters[master][0] if master in masters else None))
        elif master in masters:
            cells.append((name, master, status, x, y, orient))
        else:
            findings.append(f"{plain(name)}: master {master} is in no LEF given and no block")

    unknown = sorted({spares[name][0] for name in spares if spares[name][0] not in masters})
    if unknown:
        findings.append(f"spare masters in no LEF given: {', '.join(unknown)}")
        return level, findings
    if not groups:
        findings.append("the level has no spare group")

    whole = {}
    for group in sorted(groups):
        members = groups[group]
        missing = [cell for cell in GROUP if cell not in members]
        if missing:
            findings.append(f"group {group} lacks {' '.join(missing)}")
        wrong = [cell for cell, name in members.items() if spares[name][0] != GROUP[cell]]
        for cell in wrong:
            findings.append(f"spare_{group}_{cell} is {spares[members[cell]][0]}, not {GROUP[cell]}")
        if missing or wrong:
            continue
        boxes = []
        for name in members.values():
            master, _, x, y, orient = spares[name]
            boxes.append(centre(x, y, orient, *masters[master][:2])[2])
        whole[group] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                        (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)

    for name, (master, status, *_) in spares.items():
        if status != "FIXED":
            findings.append(f"{plain(name)} is {status}, not FIXED")

    # ---------------------------------------------------------------- use of each spare
    # A spare other than the tie is used when an output is connected or an
    # input is on a net other than its group's tie net. An unused spare must
    # be clean, with every input on that tie net.
    master_of = {name: master for name, master, *_ in components}
    on_net, ends_of = {}, {}
    for net, pins in nets:
        for instance, pin in pins:
            if instance in spares:
                on_net[(instance, pin)] = net
                ends_of[net] = pins
    group_of = {name: (group, cell) for group, members in groups.items() for cell, name in members.items()}
    tie_nets = {}
    for group, members in groups.items():
        tie = members.get("tie")
        for pin, direction in masters[spares[tie][0]][2].items() if tie else ():
            if direction == "OUTPUT" and (tie, pin) in on_net:
                tie_nets[group] = on_net[(tie, pin)]

    used = defaultdict(list)
    for name, (group, cell) in sorted(group_of.items(), key=lambda item: item[1]):
        if cell == "tie":
            continue
        master = spares[name][0]
        tie_net = tie_nets.get(group)
        pins = {pin: (direction, on_net.get((name, pin))) for pin, direction in masters[master][2].items()
                if direction in ("INPUT", "OUTPUT")}
        driving = [pin for pin, (direction, net) in pins.items() if direction == "OUTPUT" and net is not None]
        open_inputs = [pin for pin, (direction, net) in pins.items() if direction == "INPUT" and net is None]
        off_tie = {pin: net for pin, (direction, net) in pins.items()
                   if direction == "INPUT" and net is not None and net != tie_net}
        if driving or off_tie:
            used[group].append((cell, name, pins))
        if not driving and (open_inputs or off_tie):
            faults = [f"{pin} open" for pin in open_inputs]
            faults += [f"{pin} on net {plain(net)}" for pin, net in off_tie.items()]
            findings.append(f"{plain(name)} is not clean: {', '.join(faults)}, with no output connected")
        elif driving and open_inputs:
            findings.append(f"{plain(name)} is used with input {' '.join(open_inputs)} open")

        # A flop whose connections off its tie are all scan pins stands on a
        # chain without a use of its own.
        if not master.startswith("SDF"):
            continue
        on_tie = {pin for pin, (_, net) in pins.items() if net is not None and net == tie_net}
        loads = [(instance, pin) for output in driving for instance, pin in ends_of[pins[output][1]]
                 if instance != name]
        scan_loads = [(instance, pin) for instance, pin in loads
                      if pin == "SI" and master_of.get(instance, "").startswith("SDF")]
        if (scan_loads or "SI" in off_tie) and len(scan_loads) == len(loads) and {"D", "CLK"} <= on_tie:
            findings.append(f"{plain(name)} stands on a scan chain but is otherwise unused, with D and CLK on its tie")
        if driving and "CLK" in on_tie:
            findings.append(f"{plain(name)} is used but its clock CLK is on its tie net {plain(tie_net)}")

    if chains is not None:
        used_names = {name for members in used.values() for _, name, _ in members}
        unused = {plain(name) for name, (_, cell) in group_of.items() if cell != "tie" and name not in used_names}
        listed = set(re.findall(r"(?<![\w\\])spare_\d+_\w+", " ".join(chains)))
        for name in sorted(listed & unused):
            findings.append(f"{name} is unused but stands on a scan chain in the SCANCHAINS section")

    # The tie may drive the inputs of its own group's other spares alone.
    for group, net in sorted(tie_nets.items()):
        for instance, pin in ends_of[net]:
            if instance == groups[group]["tie"]:
                continue
            owner = group_of.get(instance)
            direction = masters[spares[instance][0]][2].get(pin) if instance in spares else None
            if owner is None or owner[0] != group or owner[1] == "tie" or direction != "INPUT":
                target = f"port {pin}" if instance == "PIN" else f"{plain(instance)} {pin}"
                findings.append(f"spare_{group}_tie drives {target}, outside its own group's spare inputs")

    # ---------------------------------------------------------------- distance to a group with no used cell
    free = {group: place for group, place in whole.items() if not used[group]}
    points, unplaced = [], 0
    components_master = {name: master for name, master, *_ in cells}
    measured = cells + [(name, *spares[name]) for members in used.values() for _, name, _ in members]
    for name, master, status, x, y, orient in measured:
        if status == "UNPLACED":
            unplaced += 1
            continue
        cx, cy, _ = centre(x, y, orient, *masters[master][:2])
        points.append((name, cx, cy))
    if unplaced:
        findings.append(f"unplaced standard cells, whose distance is not measured: {unplaced}")
    distances = []
    if free and points:
        distances = nearest_groups([(group, x, y) for group, (x, y) in free.items()], points)
        distances.sort(reverse=True)
    elif groups:
        findings.append("no group is whole without a used cell, so no distance is measured")
    far = [entry for entry in distances if entry[0] > limit]
    if far:
        findings.append(f"cells farther than {limit:g} um from a whole group with no used cell: {len(far)}")
        for distance, name, group in far[:LISTED_FAR]:
            findings.append(f"{plain(name)} is {distance:.2f} um from group {group}")
        if len(far) > LISTED_FAR:
            findings.append(f"cells farther than {limit:g} um not listed here: {len(far) - LISTED_FAR}")

    # ---------------------------------------------------------------- strip under the blocks
    # Where partitions stand in a row, the logic cells below them (the port
    # buffers of the south strip) need a group in every window of the given
    # width, from the first such cell to the last.
    strip = None
    if others and any(not fnmatch.fnmatchcase(master, "fakeregfile*") for master in others):
        if any(width is None for *_, width in block_bottoms):
            findings.append("a block has no size in the LEFs given, so its strip is not checked")
            block_bottoms = []
    if block_bottoms and any(not fnmatch.fnmatchcase(master, "fakeregfile*") for master in others):
        bottom = min(y for _, y, _ in block_bottoms)
        west = min(x for x, _, _ in block_bottoms)
        east = max(x + width for x, _, width in block_bottoms)
        xs = [x for name, x, y in points
              if y < bottom and west <= x <= east and not PHYSICAL.match(components_master[name])]
        if xs:
            low, high = min(xs), max(xs)
            centres = sorted(x for x, y in whole.values() if y < bottom)
            empty = []
            start = low
            while start < high:
                if not any(start <= x < start + window for x in centres):
                    empty.append((start, min(start + window, high)))
                start += window
            strip = (low, high, bottom, len(centres), empty)
            for first, last in empty:
                findings.append(f"strip window {first:.1f} to {last:.1f} um under the blocks holds no group")

    # ---------------------------------------------------------------- report
    area = sum(masters[master][0] * masters[master][1] for master, *_ in spares.values())
    print(f"spares: {level} ({path})")
    print(f"  {'groups':<24} {len(groups):>8}")
    print(f"  {'whole groups':<24} {len(whole):>8}")
    print(f"  {'spare cells':<24} {len(spares):>8}")
    print(f"  {'used spare cells':<24} {sum(len(members) for members in used.values()):>8}")
    print(f"  {'groups with a used cell':<24} {sum(bool(members) for members in used.values()):>8}")
    print(f"  {'spare area (um2)':<24} {area:>8.2f}")
    print(f"  {'cells measured':<24} {len(points):>8}")
    if others:
        print(f"  {'blocks left out':<24} {sum(others.values()):>8}  "
              + ", ".join(f"{master} {count}" for master, count in sorted(others.items())))
    if distances:
        distance, name, group = distances[0]
        gx, gy = whole[group]
        print(f"  {'farthest cell (um)':<24} {distance:>8.2f}  {plain(name)} to group {group} at ({gx:.3f}, {gy:.3f})")
    if strip is not None:
        low, high, bottom, count, empty = strip
        print(f"  {'strip groups':<24} {count:>8}  under y {bottom:.3f} um, logic from x {low:.1f} to {high:.1f} um, "
              f"{len(empty)} of {window:g} um windows empty")
    by_master = Counter(master for master, *_ in spares.values())
    if by_master:
        print(f"  {'master':<24} {'cells':>8}")
        for master, count in sorted(by_master.items()):
            print(f"  {master:<24} {count:>8}")
    if any(used.values()):
        print(f"  {'group':>5}  {'cell':<6} {'master':<22} pins and nets")
        for group in sorted(used):
            for cell, name, pins in used[group]:
                wiring = ", ".join(f"{pin} {plain(net) if net else 'open'}" for pin, (_, net) in sorted(pins.items()))
                print(f"  {group:>5}  {cell:<6} {spares[name][0]:<22} {wiring}")
    return level, findings


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs="+", help="final DEF of each level")
    parser.add_argument("--lef", action="append", required=True, help="standard-cell LEF of the kit")
    parser.add_argument("--block", action="append", default=[],
                        help="master, or glob of masters, of blocks and macros left out of the distance")
    parser.add_argument("--limit", type=float, default=25.0,
                        help="largest distance (um) from a placed cell to a whole group with no used cell")
    parser.add_argument("--window", type=float, default=20.0,
                        help="width (um) of the windows of the strip under a row of blocks that each need a group")
    arguments = parser.parse_args()

    missing = [path for path in arguments.lef if not Path(path).is_file()]
    if missing:
        print(f"FAIL  LEF: {', '.join(missing)} missing")
        return 1
    masters = read_lef(arguments.lef)
    missing = sorted(set(GROUP.values()) - set(masters))
    if missing:
        print(f"FAIL  LEF: no LEF given holds {', '.join(missing)}")
        return 1

    failed = 0
    for path in arguments.defs:
        level, findings = check_level(path, masters, arguments.block, arguments.limit, arguments.window)
        for finding in findings:
            print(f"FAIL  {level}: {finding}")
        failed += bool(findings)
    print(f"spares: {len(arguments.defs)} levels, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
