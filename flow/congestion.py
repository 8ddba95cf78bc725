#!/usr/bin/env python3
"""Congestion map of a global route, drawn from its routing guides (KLayout).

Each guide box adds one track to every gcell that it covers on its layer. A
bin's colour is the larger of its horizontal and vertical use, as a share of
the tracks that its layers offer there. Over a lane only M7 is open, because
the lane's abstract blocks M1 to M6. Tracks under the power straps count as
open, so the map reads a little lower than the router's own report.
"""

import argparse
import json
import re
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

# Layers the top routes on: direction and track pitch (um)
LAYERS = {
    "M2": ("h", 0.039), "M3": ("v", 0.036), "M4": ("h", 0.048),
    "M5": ("v", 0.048), "M6": ("h", 0.064), "M7": ("v", 0.064),
}
BLOCK_OPEN = {"M7"}
# Colour of each tenth of use, white to red; the last also takes overflow
COLOURS = ["#ffffff", "#fff5cc", "#ffe699", "#ffd966", "#ffc000", "#ff9900",
           "#ff6600", "#ff3300", "#e60000", "#b30000", "#660000"]


def read_guides(path):
    boxes = []
    for line in open(path):
        fields = line.split()
        if len(fields) == 5 and fields[4] in LAYERS:
            boxes.append((*map(int, fields[:4]), fields[4]))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--plan", required=True, help="floorplan.json of the slot")
    parser.add_argument("--dbu", type=int, default=1000, help="database units per um in the guides")
    parser.add_argument("--bin", type=int, default=4, help="gcells along each side of a bin")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    die = [round(value * args.dbu) for value in plan["die"]]
    blocks = [[round(lane["x"] * args.dbu), round(lane["y"] * args.dbu),
               round((lane["x"] + lane["width"]) * args.dbu), round((lane["y"] + lane["height"]) * args.dbu)]
              for lane in plan["macros"]]
    boxes = read_guides(args.guide)
    gcell = min(min(x1 - x0, y1 - y0) for x0, y0, x1, y1, _ in boxes)
    size = gcell * args.bin

    # Demand in tracks, summed over each bin's gcells
    demand = defaultdict(float)
    for x0, y0, x1, y1, layer in boxes:
        direction = LAYERS[layer][0]
        for gx in range(x0 // gcell, (x1 - 1) // gcell + 1):
            for gy in range(y0 // gcell, (y1 - 1) // gcell + 1):
                demand[(gx * gcell // size, gy * gcell // size, direction)] += 1

    def inside_block(x, y):
        return any(b[0] <= x < b[2] and b[1] <= y < b[3] for b in blocks)

    # Capacity in tracks of each bin and direction, from its gcells' centres
    columns = (die[2] - die[0] + size - 1) // size
    rows = (die[3] - die[1] + size - 1) // size
    use = {}
    worst = 0.0
    for bx in range(columns):
        for by in range(rows):
            capacity = {"h": 0.0, "v": 0.0}
            for gx in range(bx * args.bin, (bx + 1) * args.bin):
                for gy in range(by * args.bin, (by + 1) * args.bin):
                    centre = ((gx + 0.5) * gcell, (gy + 0.5) * gcell)
                    if centre[0] >= die[2] or centre[1] >= die[3]:
                        continue
                    blocked = inside_block(*centre)
                    for layer, (direction, pitch) in LAYERS.items():
                        if not blocked or layer in BLOCK_OPEN:
                            capacity[direction] += gcell / args.dbu / pitch
            share = max((demand[(bx, by, d)] / capacity[d]) if capacity[d] else 0.0 for d in "hv")
            use[(bx, by)] = share
            worst = max(worst, share)

    picture = db.Layout()
    picture.dbu = 1.0 / args.dbu
    top = picture.create_cell("congestion")
    levels = [picture.layer(index + 1, 0) for index in range(len(COLOURS))]
    outline = picture.layer(100, 0)
    for (bx, by), share in use.items():
        level = min(int(share * 10), len(COLOURS) - 1)
        box = db.Box(bx * size, by * size, min((bx + 1) * size, die[2]), min((by + 1) * size, die[3]))
        top.shapes(levels[level]).insert(box)
    top.shapes(outline).insert(db.Box(*die))
    for block in blocks:
        top.shapes(outline).insert(db.Box(*block))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(picture, False)
    view.clear_layers()
    for number, colour in enumerate(COLOURS):
        node = lay.LayerPropertiesNode()
        node.source = f"{number + 1}/0"
        node.fill_color = node.frame_color = 0xff000000 | int(colour[1:], 16)
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    node = lay.LayerPropertiesNode()
    node.source = "100/0"
    node.frame_color = 0xff202020
    node.dither_pattern = 1
    node.width = 2
    view.insert_layer(view.end_layers(), node)
    view.max_hier()
    full = db.DBox(die[0] / args.dbu, die[1] / args.dbu, die[2] / args.dbu, die[3] / args.dbu)
    view.zoom_box(full.enlarged(full.width() * 0.005, full.height() * 0.005))
    height = int(args.width * full.height() / full.width())
    view.save_image(args.png, args.width, height)
    print(f"congestion: {len(boxes)} guide boxes, gcell {gcell / args.dbu:.3f} um, "
          f"busiest bin {100 * worst:.0f}% of its tracks; wrote {args.png}")


if __name__ == "__main__":
    main()
