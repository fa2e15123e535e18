#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with each cell's drawn layout in place of its LEF view."""

import argparse
import os
import re
import sys

import klayout.db as db


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as lef:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="KLayout technology file that holds the DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cells' LEFs")
    parser.add_argument("--gds", action="append", default=[], help="drawn layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="cells that may stay without a layout (regular expression)")
    parser.add_argument("--top", required=True)
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()

    # The LEF paths are given whole, because those of the technology file count from the DEF's folder and
    # a miss there loses the vias with only a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    if not layout.has_cell(args.top):
        sys.exit(f"{args.def_file} has no cell {args.top}")

    # cells from the GDS files in place of their LEF views
    macros = macro_names(args.lef)
    for cell in layout.each_cell():
        if cell.name in macros:
            cell.clear()
    for path in args.gds:
        layout.read(path)

    # only the design's tree is written
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(layout.cell(args.top))

    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in merged.each_cell():
        if cell.name == args.top:
            continue
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"{cell.name} has no layout and stays empty")
            else:
                print(f"error: {cell.name} has no layout")
                errors += 1
        if cell.parent_cells() == 0:
            print(f"error: {cell.name} is placed nowhere")
            errors += 1
    if errors:
        sys.exit(f"{errors} errors, no GDS written")

    # The time stamps of the library and its structures are written as zero, so that a rebuild from the same
    # DEF gives the same bytes.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(args.output, options)
    print(f"wrote {args.output}: {merged.cells()} cells")


if __name__ == "__main__":
    main()
