#!/usr/bin/env python3
# GDS merge

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF with the cells' layouts into one GDS file.")
    parser.add_argument("--tech", required=True, help="KLayout technology file, whose layer map is used")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cells' and macros'")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that have no layout, such as the SRAM macros")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the platform's layer map
    # The LEF paths are given in full, since those of the technology file count from the DEF's folder
    # and a GDS streamed from elsewhere would lose its vias.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(lef) for lef in args.lef]
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge: no cell {args.top} in {args.def_file}")
    print(f"merge: read {args.def_file}")

    # Empty the cells that the LEF views made, keeping the vias, and read the cells' layouts into them
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)
        print(f"merge: read {gds}")

    # Keep the design's own tree alone, with each cell as an instance
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    # Check that every cell has a layout, but those allowed to be empty
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in merged.each_cell():
        if cell.name != args.top and cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"merge: {cell.name} has no layout and stays empty")
            else:
                print(f"merge: ERROR {cell.name} has no layout")
                errors += 1
        elif cell.name != args.top and cell.parent_cells() == 0:
            print(f"merge: ERROR {cell.name} is not placed in {args.top}")
            errors += 1
    if errors:
        sys.exit(f"merge: {errors} errors, no GDS written")

    merged.write(args.out)
    print(f"merge: wrote {args.out} with {merged.cells()} cells")


if __name__ == "__main__":
    main()
