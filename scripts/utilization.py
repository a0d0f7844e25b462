#!/usr/bin/env python3
# ============================================================================
# utilization.py : utilization of every level and of the block
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import layout_reader  # noqa: E402

PARTITIONS = ["regbank_slice", "regbank_decoder"]
TOP = "regbank"
TARGET = 53.0
NOT_COUNTED = re.compile(r"^(FILLER|DECAP)\w*_ASAP7_75t_\w+$")


def areas(design, masters):
    """Cell area with taps, spare area, macro area, row area and core area, in um2."""
    cells = macros = spares = 0.0
    for name, component in design.components.items():
        master = masters.get(component.master)
        if master is None:
            raise SystemExit(f"utilization: no LEF gives {component.master}")
        area = master.width * master.height
        if master.kind.startswith("BLOCK"):
            macros += area
        elif not NOT_COUNTED.match(component.master):
            cells += area
            if name.startswith("spare_"):
                spares += area
    rows = sum((x1 - x0) * 0.27 for _, x0, _, x1 in design.rows)
    x0, y0, x1, y1 = design.die
    return {"cells": cells, "spares": spares, "macros": macros, "rows": rows, "core": (x1 - x0) * (y1 - y0)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--stage", default="5_place", help="the DEF of each level, such as 2_floorplan or 5_place")
    parser.add_argument("--top-folder", default=TOP, help="the top's folder, that of an ECO for its layout")
    arguments = parser.parse_args()
    build = Path(arguments.build)

    masters = layout_reader.kit_masters()
    layout_reader.read_lef([build / part / "views" / "routed" / f"{part}.lef" for part in PARTITIONS], masters)
    found = {}
    for level in PARTITIONS + [TOP]:
        folder = arguments.top_folder if level == TOP else level
        path = build / folder / f"{arguments.stage}.def"
        if not path.exists():
            raise SystemExit(f"utilization: {path} is missing")
        found[level] = (layout_reader.read_def(path), areas(layout_reader.read_def(path), masters))

    # Each partition counts with its own cells and macros, once an instance.
    top_design, top = found[TOP]
    inside = spares_inside = 0.0
    for component in top_design.components.values():
        if component.master in found:
            part = found[component.master][1]
            inside += part["cells"] + part["macros"]
            spares_inside += part["spares"]
    block = inside + top["cells"]
    block_spares = spares_inside + top["spares"]

    print(f"Utilization at {arguments.stage}, cells with taps, spares and macros, fill left out.")
    print()
    print(f"{'region':<30} {'cells (um2)':>12} {'spares (um2)':>13} {'macros (um2)':>13} {'area (um2)':>11} {'util':>7}")
    for level in PARTITIONS:
        part = found[level][1]
        share = 100 * (part["cells"] + part["macros"]) / part["core"]
        print(f"{level + ', die':<30} {part['cells']:>12.1f} {part['spares']:>13.1f} {part['macros']:>13.1f} "
              f"{part['core']:>11.1f} {share:>6.1f}%")
    print(f"{'regbank, own rows':<30} {top['cells']:>12.1f} {top['spares']:>13.1f} {0.0:>13.1f} {top['rows']:>11.1f} "
          f"{100 * top['cells'] / top['rows']:>6.1f}%")
    print(f"{'block, die':<30} {block:>12.1f} {block_spares:>13.1f} {'':>13} {top['core']:>11.1f} {100 * block / top['core']:>6.1f}%")
    print()
    print(f"Spares take {100 * block_spares / block:.2f}% of the block's cell and macro area and "
          f"{100 * block_spares / top['core']:.2f}% of its outline.")
    need = 100 * block / TARGET
    print(f"At {TARGET:g}% the block needs {need:.0f} um2, a 4:1 outline of {(4 * need) ** 0.5:.1f} x {(need / 4) ** 0.5:.1f} um.")


if __name__ == "__main__":
    main()
