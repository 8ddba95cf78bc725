#!/usr/bin/env python3
"""Put a hardened block's GDS into the top's GDS, where the top holds it as an empty cell (KLayout)."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-gds", required=True, help="the top, with the block as an empty cell")
    parser.add_argument("--block-gds", required=True)
    parser.add_argument("--block", required=True, help="the block's top cell")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top = db.Layout()
    top.read(args.top_gds)
    block = db.Layout()
    block.read(args.block_gds)
    if abs(top.dbu - block.dbu) > 1e-12:
        sys.exit(f"error: database units differ ({top.dbu} against {block.dbu})")
    holder = top.cell(args.block)
    source = block.cell(args.block)
    if holder is None or source is None:
        sys.exit(f"error: {args.block} is missing from one of the layouts")
    if not holder.is_empty():
        sys.exit(f"error: {args.block} already has a layout in {args.top_gds}")

    # Library cells and black boxes that the top has already are shared. Any
    # other cell of the block, such as a via array of its own grid, gets a
    # name of its own, since the top may hold a different cell of that name.
    mapping = {}
    copied = renamed = 0
    for index in block.each_cell_bottom_up():
        cell = block.cell(index)
        if index == source.cell_index():
            mapping[index] = holder.cell_index()
        else:
            existing = top.cell(cell.name)
            if existing is not None and not cell.name.startswith("VIA_"):
                mapping[index] = existing.cell_index()
                continue
            name = cell.name if existing is None else f"{cell.name}_{args.block}"
            renamed += existing is not None
            mapping[index] = top.add_cell(name)
        target = top.cell(mapping[index])
        for layer in block.layer_indexes():
            shapes = cell.shapes(layer)
            if not shapes.is_empty():
                target.shapes(top.layer(block.get_info(layer))).insert(shapes)
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapping[array.cell_index]
            target.insert(array)
        copied += 1

    # No timestamps, so that the same layout always gives the same file and
    # a sign-off run of a block still matches its rebuilt GDS.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    top.write(args.out, options)
    print(f"wrote {args.out}: {args.block} from {args.block_gds}, {copied} cells copied, {renamed} renamed")


if __name__ == "__main__":
    main()
