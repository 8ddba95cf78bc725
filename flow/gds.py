#!/usr/bin/env python3
"""Merge a routed DEF with the cell layouts into one GDS (KLayout)."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts")
    parser.add_argument("--black-box", default="", help="cells that have no layout (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's LEF list is relative to the folder the DEF is read
    # from, and a via that it misses is dropped with only a warning. The LEFs
    # are therefore given here in full.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"error: {args.def_file} has no cell {args.top}")

    # Cells come in from the LEF as outlines and pins. Their contents are
    # dropped, except the vias that the DEF placed, and the real layouts are
    # read over them by name.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    errors = 0
    black_box = re.compile(args.black_box) if args.black_box else None
    for cell in merged.each_cell():
        if cell.name == args.top:
            continue
        if cell.is_empty():
            if black_box and black_box.fullmatch(cell.name):
                print(f"black box: {cell.name}")
            else:
                print(f"error: cell {cell.name} has no layout")
                errors += 1
        if cell.parent_cells() == 0:
            print(f"error: cell {cell.name} is placed nowhere")
            errors += 1

    if errors:
        sys.exit(f"error: {errors} faults, {args.out} not written")
    # No timestamps, so that the same layout always gives the same file and
    # a sign-off run of a block still matches its rebuilt GDS.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(args.out, options)
    print(f"wrote {args.out}: {sum(1 for _ in merged.each_cell())} cells")


if __name__ == "__main__":
    main()
