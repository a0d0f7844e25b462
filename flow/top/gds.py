#!/usr/bin/env python3
# ============================================================================
# gds.py : top GDS merged with cell and partition layouts
# ============================================================================

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def read_def(def_file, lef_files, layer_map):
    technology = db.Technology()
    technology.load(layer_map)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def masters(def_file):
    """Names of the cells that the DEF places as components."""
    names, inside = set(), False
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                names.add(line.split()[2])
    return names


class Merger:
    """Fills the LEF abstracts of a layout with the cells of GDS libraries.

    A library cell whose name the layout already uses for something else (a
    via of the top's wiring) is copied under the library's name as a prefix.
    """

    def __init__(self, layout, libraries, placed):
        self.layout = layout
        self.libraries = libraries
        self.protected = {cell.name for cell in layout.each_cell()} - placed
        self.done = {}

    def find(self, name):
        for tag, library in self.libraries:
            if library.cell(name) is not None:
                return tag, library
        return None, None

    def fill(self, tag, library, name):
        key = (tag, name) if name in self.protected else name
        if key in self.done:
            return self.done[key]
        if name in self.protected:
            target = self.layout.create_cell(f"{tag}_{name}")
        else:
            target = self.layout.cell(name) or self.layout.create_cell(name)
            target.clear_shapes()
            target.clear_insts()
        self.done[key] = target.cell_index()

        # A library drawn on another grid is scaled to the layout's.
        scale = db.ICplxTrans(library.dbu / self.layout.dbu)
        source = library.cell(name)
        for index in library.layer_indexes():
            info = library.get_info(index)
            target.shapes(self.layout.layer(info.layer, info.datatype)).insert(source.shapes(index), scale)
        for instance in source.each_inst():
            array = instance.cell_inst.dup()
            array.transform(scale)
            array.cell_index = self.fill(tag, library, library.cell(instance.cell_index).name)
            target.insert(array)
        return target.cell_index()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True, help="cell libraries, the partitions' own last")
    parser.add_argument("--layer-map", required=True, help="the platform's KLayout technology")
    parser.add_argument("--allow-empty", action="append", default=[], help="cells that no library holds")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    layout = read_def(arguments.def_file, arguments.lef, arguments.layer_map)
    top = layout.top_cell()
    placed = masters(arguments.def_file)

    # The partitions are searched first, so that their cells come from their
    # own layouts.
    libraries = []
    for path in reversed(arguments.gds):
        library = db.Layout()
        library.read(path)
        tag = path.rsplit("/", 1)[-1].split(".")[0]
        libraries.append((tag, library))

    merger = Merger(layout, libraries, placed)
    missing = []
    for name in sorted(placed):
        tag, library = merger.find(name)
        if library is None:
            if not any(fnmatch.fnmatch(name, pattern) for pattern in arguments.allow_empty):
                missing.append(name)
            continue
        merger.fill(tag, library, name)

    if missing:
        print(f"gds: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}", file=sys.stderr)
        return 1

    layout.write(arguments.output)
    print(f"gds: {top.name} with {len(merger.done)} cells from {len(libraries)} libraries to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
