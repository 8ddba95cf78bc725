# Placement picture from a DEF and its LEFs, drawn by KLayout
# Run as: klayout -zz -r flow/picture.py -rd layout=F.def -rd lefs="A.lef B.lef" -rd png=F.png
# Each instance is drawn as a box coloured by kind, over the placement
# blockages. Wires and the power grid are left out.

import os
import re
import sys

import pya

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def  # noqa: E402
from floorplan import read_lef_masters  # noqa: E402

KINDS = [
    # name, fill, frame, stipple (0 solid, 1 hollow, 5 hatched)
    ("die", "#ffffff", "#404040", 1),
    ("blockage", "#f4c7c3", "#d05040", 5),
    ("block", "#d9d9d9", "#404040", 0),
    ("tap", "#c8c8c8", "#c8c8c8", 0),
    ("logic", "#3c9a4a", "#3c9a4a", 0),
    ("buffer", "#f29b1d", "#f29b1d", 0),
    ("flop", "#2f5fb3", "#2f5fb3", 0),
]


def kind_of(master):
    if masters[master]["class"].startswith("BLOCK"):
        return "block"
    if master.startswith("TAPCELL"):
        return "tap"
    if re.match(r"(SDF|DFF|ICG)", master):
        return "flop"
    if re.match(r"(BUF|INV|HB)", master):
        return "buffer"
    return "logic"


masters = read_lef_masters(lefs.split())
units, die, components, *_ = read_def(layout)
text = open(layout).read()
section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
blockages = re.findall(r"PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                       section.group(1) if section else "")

picture = pya.Layout()
picture.dbu = 1 / units
cell = picture.create_cell(os.path.basename(layout).split(".")[0])
layer = {name: picture.layer(index + 1, 0) for index, (name, *_) in enumerate(KINDS)}

cell.shapes(layer["die"]).insert(pya.DBox(*die))
for box in blockages:
    cell.shapes(layer["blockage"]).insert(pya.Box(*map(int, box)))
for master, x, y, orient in components.values():
    width, height = masters[master]["width"], masters[master]["height"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    cell.shapes(layer[kind_of(master)]).insert(pya.DBox(x, y, x + width, y + height))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for index, (name, fill, frame, stipple) in enumerate(KINDS):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index + 1}/0"
    properties.fill_color = 0xff000000 | int(fill[1:], 16)
    properties.frame_color = 0xff000000 | int(frame[1:], 16)
    properties.dither_pattern = stipple
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

box = pya.DBox(*die)
width = 1600
height = int(width * box.height() / box.width())
view.zoom_box(box.enlarged(box.width() * 0.005, box.height() * 0.005))
view.save_image(png, width, height)
