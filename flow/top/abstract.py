#!/usr/bin/env python3
# ============================================================================
# abstract.py : partition abstract with obstructions held to its metal
# ============================================================================

# A partition's abstract blocks each used layer up to 23 nm past its north
# edge, because its M5 straps, their via stacks and some M3 fill reach that
# far. That closes the north pins on M3 and M5 to the top's router. This copy
# cuts the M3 to M6 obstructions back to the outline and keeps, past it, only
# a window around each strap end and fill shape that the partition's DEF
# shows there. M1 and M2 keep the whole band, since the rails run along the
# full edge. The top places and routes with this copy, and sign-off holds
# the layout to it.

import re
import sys

CLIPPED = {"M3", "M4", "M5", "M6"}
VIA_REACH = 0.08

# The south pins stand on M3 and M5 inside the obstruction, and the top's
# router met them with spacing faults to it (run 116). In a band along the
# south edge, which holds only the pins and the wires up from them, these
# two layers keep only the supply metal that the partition's DEF shows there.
SOUTH_CLIPPED = {"M3", "M5"}
SOUTH_BAND = 0.3


def edge_metal(def_file, low, high):
    """{layer: [(x0, x1)]} of the supply metal of the DEF between low and high.

    A stripe or fill shape keeps its width and the half-width extension of a
    DEF path at each end, and a via its metal as the DEF's VIAS section draws
    it (VIA_REACH either side where it gives a rule instead). The router keeps
    its own spacing to each window.
    """
    windows, section, units, vias = {}, None, 1000.0, {}
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith(("VIAS", "SPECIALNETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None

            if section == "VIAS" and line.lstrip().startswith("- "):
                name = line.split()[1]
                for layer, x0, y0, x1, y1 in re.findall(
                        r"RECT\s+(M\d+)\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", line):
                    vias.setdefault(name, {})[layer] = [float(value) / units for value in (x0, y0, x1, y1)]
                continue

            # The rails run along the whole edge on M1 and M2, which keep
            # their obstruction.
            shape = re.search(r"(?:ROUTED|NEW)\s+(M(\d))\s+(\d+)\s+\+\s+SHAPE\s+(\S+)(.*)$", line)
            if section != "SPECIALNETS" or shape is None or shape.group(4) == "FOLLOWPIN":
                continue
            layer, number, width, rest = shape.group(1), int(shape.group(2)), float(shape.group(3)) / units, shape.group(5)
            points = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)
            xs, ys = [], []
            for x, y in points:
                xs.append(float(x) / units if x != "*" else xs[-1])
                ys.append(float(y) / units if y != "*" else ys[-1])
            if not ys:
                continue

            via = re.search(r"\)\s*(\w+)\s*$", rest)
            if via and len(points) == 1:
                shapes = vias.get(via.group(1)) or {
                    name: [-VIA_REACH, -VIA_REACH, VIA_REACH, VIA_REACH] for name in (layer, f"M{number + 1}")}
                for name, (x0, y0, x1, y1) in shapes.items():
                    if ys[0] + y1 > low and ys[0] + y0 < high:
                        windows.setdefault(name, set()).add((round(xs[0] + x0, 4), round(xs[0] + x1, 4)))
            elif max(ys) + width / 2 > low and min(ys) - width / 2 < high:
                reach = width / 2
                windows.setdefault(layer, set()).add((round(min(xs) - reach, 4), round(max(xs) + reach, 4)))
    return {layer: sorted(ranges) for layer, ranges in windows.items()}


def main():
    source, def_file, target = sys.argv[1:4]
    with open(source) as stream:
        lines = stream.read().split("\n")

    size = next((re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line) for line in lines
                 if re.match(r"\s*SIZE\s", line)), None)
    if size is None:
        print(f"abstract: {source} has no SIZE", file=sys.stderr)
        return 1
    width, height = float(size.group(1)), float(size.group(2))
    north = edge_metal(def_file, height, float("inf"))
    south = edge_metal(def_file, float("-inf"), SOUTH_BAND)

    output, layer, in_obstructions, clipped = [], None, False, 0
    for line in lines:
        if re.match(r"\s*OBS\s*$", line):
            in_obstructions = True
        elif in_obstructions and re.match(r"\s*END\s*$", line):
            in_obstructions = False
        elif in_obstructions:
            named = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if named:
                layer = named.group(1)
            rect = re.match(r"(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$", line)
            cut_north = rect and layer in CLIPPED and float(rect.group(5)) > height
            cut_south = rect and layer in SOUTH_CLIPPED and float(rect.group(3)) < SOUTH_BAND
            if cut_north or cut_south:
                x0, y0, x1, y1 = (float(value) for value in rect.group(2, 3, 4, 5))
                bottom = max(y0, SOUTH_BAND) if cut_south else y0
                top = min(y1, height) if cut_north else y1
                output.append(f"{rect.group(1)}{x0:g} {bottom:g} {x1:g} {top:g}{rect.group(6)}")
                for ranges, y_low, y_high in ((north if cut_north else {}, height, y1),
                                              (south if cut_south else {}, y0, SOUTH_BAND)):
                    for low, high in ranges.get(layer, []):
                        if high > x0 and low < x1:
                            output.append(f"{rect.group(1)}{max(low, x0):g} {y_low:g} {min(high, x1):g} "
                                          f"{y_high:g}{rect.group(6)}")
                clipped += 1
                continue
        output.append(line)

    with open(target, "w") as stream:
        stream.write("\n".join(output))
    print(f"abstract: {clipped} obstructions cut back to the {width:g} x {height:g} um outline and above the "
          f"{SOUTH_BAND:g} um south band, {sum(len(ranges) for ranges in north.values())} windows kept past the "
          f"north edge and {sum(len(ranges) for ranges in south.values())} in the band")
    return 0


if __name__ == "__main__":
    sys.exit(main())
