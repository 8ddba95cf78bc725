# Layout picture from a DEF and its LEFs, drawn by KLayout
# Run as: klayout -zz -r flow/picture.py -rd layout=F.def -rd lefs="A.lef B.lef" -rd png=F.png

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (0/0)"

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(png, 1600, int(1600 * view.box().height() / view.box().width()))
