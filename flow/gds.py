#!/usr/bin/env python3
# ============================================================================
# gds.py : GDS of a routed partition from DEF and cell layouts
# ============================================================================

import fnmatch
import os
import sys

import klayout.db as db

level, def_file, gds_file = sys.argv[1:4]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# ---------------------------------------------------------------- reader setup
# The technology's reader options carry the layer map of the routing layers,
# pins and labels. Its LEF paths are relative, so every LEF is named here.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

lef_dir = os.path.join(platform, "lef")
lefdef.lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_128x64.lef",
    "fakeregfile_64x64.lef",
)]
lefdef.read_lef_with_def = False

# Cells come from the kit's layouts. A cell without one stays an empty shell
# of its name, which only the register file macros may be, because they have
# no layout in the kit.
gds_dir = os.path.join(platform, "gds")
lefdef.macro_layout_files = [os.path.join(gds_dir, name) for name in (
    "asap7sc7p5t_28_L_220121a.gds",
    "asap7sc7p5t_28_SL_220121a.gds",
)]
lefdef.macro_resolution_mode = 2
allowed_empty = ["fakeregfile_*"]

# ---------------------------------------------------------------- merge
layout = db.Layout()
layout.read(def_file, options)

top = layout.cell(level)
if top is None:
    sys.exit(f"gds: {def_file} has no cell {level}")

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# ---------------------------------------------------------------- checks
# The DEF's components against the cell instances of the top cell. Vias that
# the reader makes into cells of their own are left out of the count.
masters = {}
with open(def_file) as stream:
    inside = False
    for line in stream:
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            inside = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif inside and words[:1] == ["-"]:
            masters[words[2]] = masters.get(words[2], 0) + 1

used = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name in masters:
        used[name] = used.get(name, 0) + 1
if used != masters:
    differ = sorted(name for name in set(used) | set(masters) if used.get(name) != masters.get(name))
    sys.exit(f"gds: instance counts differ from the DEF for {', '.join(differ[:10])}")

empty = [name for name in used if layout.cell(name).is_empty()]
missing = [name for name in empty if not any(fnmatch.fnmatch(name, pattern) for pattern in allowed_empty)]
if missing:
    sys.exit(f"gds: no layout for {', '.join(sorted(missing))}")
placed = sum(used.values())

layout.write(gds_file)
print(f"gds: {gds_file}: {placed} instances of {len(used)} cells, "
      f"empty shells {', '.join(sorted(empty)) or 'none'}")
