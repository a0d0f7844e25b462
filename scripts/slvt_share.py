#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : threshold flavours of every level and the block
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from scan_shift import parse  # noqa: E402

LIMIT = 25.0
FLAVOUR = re.compile(r"^\w+_ASAP7_75t_(L|SL|R)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_\w+$")
NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


def count(module, macros):
    """Cells of each flavour, fill and tap cells, macros and partitions."""
    counts = {"L": 0, "SL": 0, "R": 0, "physical": 0, "macro": 0}
    partitions = {}
    unknown = set()
    for cell, _ in module.instances.values():
        if PHYSICAL.match(cell):
            counts["physical"] += 1
        elif match := FLAVOUR.match(cell):
            counts[match.group(1)] += 1
        elif cell in macros:
            counts["macro"] += 1
        else:
            partitions[cell] = partitions.get(cell, 0) + 1
            unknown.add(cell)
    return counts, partitions, unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, type=Path, help="netlist of the top level")
    parser.add_argument("--partition", action="append", default=[], type=Path,
                        help="netlist of a partition that the top holds")
    parser.add_argument("--macro", action="append", default=[], help="macro cell, not counted")
    arguments = parser.parse_args()

    # ---------------------------------------------------------------- each level
    modules = {}
    for path in [arguments.top] + arguments.partition:
        parsed = parse(path)
        if len(parsed) != 1:
            raise SystemExit(f"slvt_share: {path} holds {len(parsed)} modules, not one")
        modules.update(parsed)
    top_name = next(iter(modules))

    levels = {}
    for name, module in modules.items():
        counts, partitions, unknown = count(module, set(arguments.macro))
        missing = unknown - set(modules)
        if missing:
            raise SystemExit(f"slvt_share: {name} holds cells of no known flavour: {', '.join(sorted(missing))}")
        if partitions and name != top_name:
            raise SystemExit(f"slvt_share: the partition {name} holds partitions")
        levels[name] = (counts, partitions)

    # ---------------------------------------------------------------- block
    # Each partition counts once for every instance of it in the top.
    block = dict(levels[top_name][0])
    for partition, copies in levels[top_name][1].items():
        for key, value in levels[partition][0].items():
            block[key] += copies * value
    rows = [(name, counts) for name, (counts, _) in levels.items()]
    rows.append(("block", block))

    # ---------------------------------------------------------------- report
    print(f"slvt_share: {'level':<16} {'cells':>7} {'LVT':>7} {'SLVT':>7} {'RVT':>5} {'SLVT share':>11}")
    for name, counts in rows:
        cells = counts["L"] + counts["SL"] + counts["R"]
        share = 100.0 * counts["SL"] / cells if cells else 0.0
        print(f"slvt_share: {name:<16} {cells:>7} {counts['L']:>7} {counts['SL']:>7} {counts['R']:>5} "
              f"{share:>10.1f}%")
    if len(levels[top_name][1]):
        copies = ", ".join(f"{copies} x {name}" for name, copies in levels[top_name][1].items())
        print(f"slvt_share: the block counts {top_name} and {copies}")
    print(f"slvt_share: macros ({block['macro']}) and fill, tap and decap cells "
          f"({block['physical']} in these netlists) are not counted")

    cells = block["L"] + block["SL"] + block["R"]
    if cells == 0:
        print("slvt_share: FAIL, no cells counted")
        sys.exit(1)
    share = 100.0 * block["SL"] / cells
    if share > LIMIT:
        print(f"slvt_share: FAIL, SLVT is {share:.1f}% of the block's cells, over {LIMIT:.0f}%")
        sys.exit(1)
    print(f"slvt_share: pass, SLVT is {share:.1f}% of the block's cells, at most {LIMIT:.0f}%")


if __name__ == "__main__":
    main()
