#!/usr/bin/env python3
# ============================================================================
# check_macro_pads.py : M4 width markers against register file pins
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import layout_reader  # noqa: E402

RULE = "M4.W.3"
MACROS = ("fakeregfile_128x64", "fakeregfile_64x64")
TOLERANCE = 0.001


# ============================================================================
# Geometry
# ============================================================================

def macro_pins(lef_file):
    """(width, height, [(x0, y0, x1, y1)]) of the M4 pin shapes of a macro LEF."""
    text = Path(lef_file).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if size is None:
        raise SystemExit(f"check_macro_pads: {lef_file} has no SIZE")
    rects = []
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        layer = None
        for line in pin.group(2).splitlines():
            named = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if named:
                layer = named.group(1)
            rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if rect and layer == "M4":
                rects.append(tuple(float(value) for value in rect.groups()))
    if not rects:
        raise SystemExit(f"check_macro_pads: {lef_file} has no M4 pin")
    return float(size.group(1)), float(size.group(2)), rects


def placed(rect, x, y, width, height, orient):
    """A macro-frame rectangle in the frame of the macro's parent."""
    x0, y0, x1, y1 = rect
    if orient in ("FN", "MY"):
        x0, x1 = width - x1, width - x0
    elif orient in ("FS", "MX"):
        y0, y1 = height - y1, height - y0
    elif orient in ("S", "R180"):
        x0, x1, y0, y1 = width - x1, width - x0, height - y1, height - y0
    elif orient not in ("N", "R0"):
        raise SystemExit(f"check_macro_pads: orientation {orient} is not handled")
    return x + x0, y + y0, x + x1, y + y1


def inside(box, rect):
    return (box[0] >= rect[0] - TOLERANCE and box[2] <= rect[2] + TOLERANCE
            and box[1] >= rect[1] - TOLERANCE and box[3] <= rect[3] + TOLERANCE)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("violations", help="the top's sign-off drc/violations.txt")
    parser.add_argument("top_def")
    parser.add_argument("--partition", action="append", default=[], metavar="NAME=DEF",
                        help="a partition master and its routed DEF")
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of a register file macro")
    arguments = parser.parse_args()

    views = {}
    for lef in arguments.macro_lef:
        name = Path(lef).stem
        views[name] = macro_pins(lef)
    missing = [name for name in MACROS if name not in views]
    if missing:
        raise SystemExit(f"check_macro_pads: no LEF given for {', '.join(missing)}")

    # Every M4 pin of every register file, in the top's frame.
    partitions = dict(entry.split("=", 1) for entry in arguments.partition)
    top = layout_reader.read_def(arguments.top_def)
    pins, macros = [], 0
    for component in top.components.values():
        if component.master not in partitions:
            continue
        if component.orient not in ("N", "R0"):
            raise SystemExit(f"check_macro_pads: partition {component.name} is not R0")
        inner = layout_reader.read_def(partitions[component.master])
        for macro in inner.components.values():
            if macro.master not in views:
                continue
            width, height, rects = views[macro.master]
            macros += 1
            for rect in rects:
                x0, y0, x1, y1 = placed(rect, macro.x, macro.y, width, height, macro.orient)
                pins.append((x0 + component.x, y0 + component.y, x1 + component.x, y1 + component.y))
    if not macros:
        raise SystemExit("check_macro_pads: no register file macro found in the partitions")

    # Each marker of the rule, an edge given as two corners.
    markers, unread = [], []
    for line in Path(arguments.violations).read_text().splitlines():
        words = line.split()
        if not words or words[0] != RULE:
            continue
        try:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
        except ValueError:
            unread.append(line)
            continue
        markers.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    if unread:
        raise SystemExit(f"check_macro_pads: {len(unread)} lines of {RULE} not read, such as {unread[0]!r}")

    outside = [box for box in markers if not any(inside(box, pin) for pin in pins)]
    print(f"macro_pads: {len(markers)} {RULE} markers, {len(markers) - len(outside)} on the M4 pins "
          f"of {macros} register file macros")
    for box in outside[:5]:
        print(f"macro_pads: marker at ({box[0]:.3f}, {box[1]:.3f}) lies on no register file pin")
    return 1 if outside else 0


if __name__ == "__main__":
    sys.exit(main())
