#!/usr/bin/env python3
# ============================================================================
# gds_picture.py : small picture of the merged block GDS
# ============================================================================

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# ---------------------------------------------------------------- layers
# Cells show by their diffusion, and the local wiring by M2. The upper
# layers, with the supply straps, would cover the whole block at this size.
LAYERS = [
    ("M2", 20, 0, 0x3060c0),
    ("active", 1, 0, 0xb8d8b8),
]

# The kit's register files have no layout, so each instance is drawn as a
# filled box of its LEF size on a layer of the picture's own.
MACRO_LAYER = (235, 0)

# The outline of each partition is drawn as a frame on another such layer.
FRAME_LAYER = (236, 0)
PARTITIONS = ("regbank_decoder", "regbank_slice")


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        with open(path) as stream:
            text = stream.read()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    sizes = macro_sizes(args.macro_lef)
    if not sizes:
        sys.exit("gds_picture: no macro size read from the LEF files")

    # ---------------------------------------------------------------- macros
    macro_index = layout.layer(*MACRO_LAYER)
    drawn = 0
    for name, (width, height) in sizes.items():
        cell = layout.cell(name)
        if cell is None:
            continue
        box = db.DBox(0, 0, width, height)
        cell.shapes(macro_index).insert(box)
    frame_index = layout.layer(*FRAME_LAYER)
    for name in PARTITIONS:
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"gds_picture: no partition {name} in the GDS")
        cell.shapes(frame_index).insert(cell.bbox())
    for instance in top.begin_instances_rec():
        if instance.inst_cell().name in sizes:
            drawn += 1
    if drawn == 0:
        sys.exit("gds_picture: no register file instance in the GDS")

    # ---------------------------------------------------------------- view
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.max_hier()

    properties = lay.LayerPropertiesNode()
    properties.source = f"{MACRO_LAYER[0]}/{MACRO_LAYER[1]}@{index + 1}"
    properties.fill_color = 0x303030
    properties.frame_color = 0x000000
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{FRAME_LAYER[0]}/{FRAME_LAYER[1]}@{index + 1}"
    properties.frame_color = 0x000000
    properties.width = 3
    properties.transparent = True
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
    for name, number, datatype, colour in LAYERS:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/{datatype}@{index + 1}"
        properties.name = name
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1
        view.insert_layer(view.end_layers(), properties)

    box = top.dbbox()
    view.zoom_box(box)
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image(args.png, args.width, height)
    print(f"gds_picture: {args.png}, {args.width} x {height} pixels, {drawn} register files")


if __name__ == "__main__":
    main()
