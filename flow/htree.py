#!/usr/bin/env python3
"""Geometry of the slot's clock trees, from the floorplan record and the lane LEF.

clk runs as an H-tree from its northeast pin along the north margin, down the
channel between the lane columns to the middle of the rows, and out along the
row channels to every lane's clock pin, with the same number of buffers on
every path. The result is a Tcl file of buffer places that the clock tree
stage sources.
"""

import argparse
import json
import math
import re
import sys
from pathlib import Path

# Longest wire between two buffers of the tree (um). At 120 um the slew at a
# BUFx16f input stays near 50 ps at SS, and the lane pins see their clock
# about 50 ps sooner than with a buffer every 70 um.
SEGMENT = 120.0
# The root stands this far inside the die's east edge
CLEARANCE = 2.0


def lane_clock_pin(lef_path, master):
    text = Path(lef_path).read_text()
    macro = re.search(r"^MACRO " + re.escape(master) + r"\b(.*?)^END " + re.escape(master), text, re.S | re.M)
    if not macro:
        sys.exit(f"htree: {lef_path} has no macro {master}")
    pin = re.search(r"^\s*PIN clk\b(.*?)^\s*END clk", macro.group(1), re.S | re.M)
    if not pin:
        sys.exit(f"htree: {master} has no clk pin")
    rect = re.search(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", pin.group(1))
    x0, y0, x1, y1 = map(float, rect.groups())
    return (x0 + x1) / 2, (y0 + y1) / 2


def along(points, count):
    """Places of count buffers spread evenly along a polyline, the last at its end."""
    lengths = [abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:])]
    total = sum(lengths)
    places = []
    for index in range(1, count + 1):
        distance = total * index / count
        for (a, b), length in zip(zip(points, points[1:]), lengths):
            if distance <= length + 1e-9 or (a, b) == (points[-2], points[-1]):
                share = distance / length if length else 1.0
                places.append((a[0] + (b[0] - a[0]) * share, a[1] + (b[1] - a[1]) * share))
                break
            distance -= length
    return places


def path_length(points):
    return sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:]))


class Tree:
    def __init__(self):
        self.buffers = []

    def leg(self, prefix, points, count, parent):
        """Adds count buffers along points, fed by parent; returns the last one."""
        for index, (x, y) in enumerate(along(points, count)):
            name = f"{prefix}_{index}"
            self.buffers.append({"name": name, "x": round(x, 3), "y": round(y, 3), "parent": parent})
            parent = name
        return parent


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True, help="floorplan.json of the slot")
    parser.add_argument("--lef", required=True, help="LEF of the lane")
    parser.add_argument("--segment", type=float, default=SEGMENT)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    plan = json.loads(Path(args.plan).read_text())
    die_x0, die_y0, die_x1, die_y1 = plan["die"]
    lanes = plan["macros"]
    master = lanes[0]["master"]
    pin_dx, pin_dy = lane_clock_pin(args.lef, master)
    ports = {pin["port"]: pin for pin in plan["pins"]}

    # Columns and rows of lanes
    columns = sorted({lane["x"] for lane in lanes})
    if len(columns) != 2:
        sys.exit("htree: the tree is drawn for two columns of lanes")
    west_right = max(lane["x"] + lane["width"] for lane in lanes if lane["x"] == columns[0])
    spine_x = (west_right + columns[1]) / 2
    rows = sorted({lane["y"] for lane in lanes}, reverse=True)
    top_edge = max(lane["y"] + lane["height"] for lane in lanes)
    north_y = (top_edge + die_y1) / 2

    # Each row's branch runs in the channel below it, where the clock pins
    # are. The trunk ends midway between the outer rows' branches.
    branch_y = {}
    for row in rows:
        below = [lane["y"] + lane["height"] for lane in lanes if lane["y"] + lane["height"] <= row + 1e-6]
        branch_y[row] = (row + (max(below) if below else die_y0)) / 2
    centre_y = (max(branch_y.values()) + min(branch_y.values())) / 2

    # Legs of each level get the buffers of the longest one, so every lane
    # pin sees the same count.
    clk = ports["clk"]
    root = (min(clk["x"], die_x1 - CLEARANCE), north_y)
    trunk = [root, (spine_x, north_y), (spine_x, centre_y)]
    row_legs = {row: [(spine_x, centre_y), (spine_x, branch_y[row])] for row in rows}
    lane_legs = {}
    for lane in lanes:
        pin = (lane["x"] + pin_dx, lane["y"] + pin_dy)
        lane_legs[lane["name"]] = [(spine_x, branch_y[lane["y"]]), (pin[0], branch_y[lane["y"]])]
    row_count = max(1, math.ceil(max(path_length(leg) for leg in row_legs.values()) / args.segment))
    lane_count = max(1, math.ceil(max(path_length(leg) for leg in lane_legs.values()) / args.segment))
    trunk_count = max(1, math.ceil(path_length(trunk) / args.segment))

    tree = Tree()
    tree.buffers.append({"name": "htree_root", "x": round(root[0], 3), "y": round(root[1], 3),
                         "parent": "clk"})
    trunk_end = tree.leg("htree_trunk", trunk, trunk_count, "htree_root")
    sinks = []
    for number, row in enumerate(rows):
        row_end = tree.leg(f"htree_row{number}", row_legs[row], row_count, trunk_end)
        for lane in (lane for lane in lanes if lane["y"] == row):
            side = "west" if lane["x"] == columns[0] else "east"
            leaf = tree.leg(f"htree_row{number}_{side}", lane_legs[lane["name"]], lane_count, row_end)
            sinks.append({"instance": lane["name"], "pin": "clk", "buffer": leaf, "row": row_end})

    lines = ["# H-tree of clk in vfpu_slot, written by flow/htree.py", ""]
    lines.append("# name x y driver; the driver is the clk port or another buffer")
    lines.append("set clock_buffers {")
    for buffer in tree.buffers:
        lines.append(f"    {{{buffer['name']} {buffer['x']} {buffer['y']} {buffer['parent']}}}")
    lines.append("}")
    lines.append("")
    lines.append("# Lane clock pins, the buffer that drives each, and its row's branch buffer")
    lines.append("set lane_clock_sinks {")
    for sink in sinks:
        lines.append(f"    {{{{{sink['instance']}}} {sink['pin']} {sink['buffer']} {sink['row']}}}")
    lines.append("}")
    lines.append("")
    lines.append(f"# Wire from the clk pin to each lane pin: {path_length(trunk) + max(path_length(leg) for leg in row_legs.values()) + max(path_length(leg) for leg in lane_legs.values()) + (die_y1 - north_y):.1f} um")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"htree: {len(tree.buffers)} buffers, {trunk_count} + {row_count} + {lane_count} to each lane pin, "
          f"wrote {args.out}")


if __name__ == "__main__":
    main()
