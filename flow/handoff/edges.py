"""Distance from each edge of a block's outline to its nearest shape, by layer.

Run in KLayout's Python: python edges.py --gds B.gds --lyp T.lyp --lef B.lef --report R.rpt
"""
import argparse
import re
import sys

import klayout.db as db


def fail(message):
    print(f"handoff edges: FAIL {message}")
    sys.exit(1)


def layer_names(path):
    names = {}
    text = open(path).read()
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<]*)</source>", text):
        match = re.match(r"(\d+)/(\d+)@", source)
        words = name.split()
        if match and len(words) >= 4 and words[-1] == "drawing":
            names[(int(match.group(1)), int(match.group(2)))] = " ".join(words[3:-1])
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyp", required=True)
    parser.add_argument("--lef", required=True, help="the block's LEF, whose SIZE is its outline")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    names = layer_names(args.lyp)
    if not names:
        fail(f"no drawing layers named in {args.lyp}")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"{args.gds} could not be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{args.gds} has {len(tops)} top cells")
    top = tops[0]
    size = re.search(rf"MACRO {re.escape(top.name)}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(args.lef).read(), re.S)
    if size is None:
        fail(f"{args.lef} gives no SIZE of {top.name}")
    width, height = float(size.group(1)), float(size.group(2))

    # Drawing layers only, with the gap to the west, south, east and north
    # edges; a negative gap is a shape beyond the outline.
    rows = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = names.get((info.layer, info.datatype))
        if name is None:
            continue
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        rows.append((info.layer, name, box.left, box.bottom, width - box.right, height - box.top))
    if not rows:
        fail(f"{args.gds} has no shape on a drawing layer")

    lines = [f"Nearest shape to each edge of {top.name} ({width:.3f} x {height:.3f} um), by layer (um)", ""]
    lines.append(f"{'layer':10} {'west':>8} {'south':>8} {'east':>8} {'north':>8}")
    for _, name, west, south, east, north in sorted(rows):
        lines.append(f"{name:10} {west:8.3f} {south:8.3f} {east:8.3f} {north:8.3f}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff edges {top.name}: {len(rows)} layers, nearest shape {min(min(row[2:]) for row in rows):.3f} um from an edge")


if __name__ == "__main__":
    main()
