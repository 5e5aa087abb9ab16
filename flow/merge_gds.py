#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its cells."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--cells", action="append", default=[], help="GDS files of the cells")
    parser.add_argument("--empty", default="^$", help="cells that may have no layout")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    # READ THE DEF
    # LEF paths are given in full, because the technology file counts them from the DEF's
    # folder and a missing technology LEF drops every via with only a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file} has no cell {args.top}")

    # CELL LAYOUTS
    library = {}
    sources = []
    for path in args.cells:
        source = db.Layout()
        sources.append(source)
        source.read(path)
        if abs(source.dbu - layout.dbu) > 1e-9:
            sys.exit(f"{path} has a unit of {source.dbu} um, the DEF {layout.dbu} um")
        for cell in source.each_cell():
            library.setdefault(cell.name, cell)

    # Each placed master keeps its name and is filled from the cell library, so the cells stay
    # instances. Via cells from the DEF are left as they are.
    masters = set()
    for path in args.lef:
        with open(path) as lef:
            masters.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    empty = re.compile(args.empty)
    missing = []
    filled = 0
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name not in masters:
            continue
        if cell.name in library:
            cell.clear()
            cell.copy_tree(library[cell.name])
            filled += 1
        elif empty.search(cell.name):
            cell.clear()
        else:
            missing.append(cell.name)
    if missing:
        sys.exit(f"no layout for {len(missing)} cells, first {sorted(missing)[:5]}")

    layout.write(args.gds_file)
    print(f"{args.gds_file}: {filled} cells from the libraries, top {args.top}")


if __name__ == "__main__":
    main()
