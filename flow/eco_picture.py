# Picture of an ECO: the start placement in grey, the cells that the ECO
# added in red and the places of those it removed in blue, drawn by KLayout
# Run as: klayout -zz -r flow/eco_picture.py -rd start=A.def -rd final=B.def -rd lefs="A.lef B.lef" -rd png=F.png
# Added and removed cells get a 3 um marker, since a cell is too small to
# see at the scale of the slot.

import os
import sys

import pya

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def  # noqa: E402
from floorplan import read_lef_masters  # noqa: E402

KINDS = [
    # name, fill, frame, stipple (0 solid, 1 hollow)
    ("die", "#ffffff", "#404040", 1),
    ("block", "#e4e4e4", "#808080", 0),
    ("cell", "#b8b8b8", "#b8b8b8", 0),
    ("removed", "#2f5fb3", "#2f5fb3", 0),
    ("added", "#d62728", "#d62728", 0),
]
MARKER = 1.5

masters = read_lef_masters(lefs.split())
_, die, before, *_ = read_def(start)
_, _, after, *_ = read_def(final)


def placed(components):
    return {name: value for name, value in components.items() if not value[0].startswith("FILLER")}


before = placed(before)
after = placed(after)
added = [name for name in after if name not in before]
removed = [name for name in before if name not in after]
if not added:
    sys.exit("eco_picture: the final DEF adds no cell to the start")

picture = pya.Layout()
picture.dbu = 0.001
cell = picture.create_cell("eco")
layer = {name: picture.layer(index + 1, 0) for index, (name, *_) in enumerate(KINDS)}
cell.shapes(layer["die"]).insert(pya.DBox(*die))
for name, (master, x, y, orient) in after.items():
    width, height = masters[master]["width"], masters[master]["height"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    kind = "block" if masters[master]["class"].startswith("BLOCK") else "cell"
    cell.shapes(layer[kind]).insert(pya.DBox(x, y, x + width, y + height))
for kind, names, components in (("removed", removed, before), ("added", added, after)):
    for name in names:
        _, x, y, _ = components[name]
        cell.shapes(layer[kind]).insert(pya.DBox(x - MARKER, y - MARKER, x + MARKER, y + MARKER))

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
width = 1200
height = int(width * box.height() / box.width())
view.zoom_box(box.enlarged(box.width() * 0.005, box.height() * 0.005))
view.save_image(png, width, height)
print(f"eco_picture: {len(added)} cells added, {len(removed)} removed, {png}")
