import sys

import klayout.lay as lay

gds, picture, small = sys.argv[1:4]

# ASAP7 stream numbers of M2 to M9
metals = {20, 30, 40, 50, 60, 70, 80, 90}

# LAYOUT PICTURE
# Signal and supply metal only, each layer in its own colour, over the whole die.
view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.add_missing_layers()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_layer in metals and properties.source_datatype == 0
    layer.next()
view.zoom_fit()

width = 2400
bbox = view.active_cellview().cell.dbbox()
height = round(width * bbox.height() / bbox.width())
view.save_image(picture, width, height)
view.save_image(small, 800, round(800 * bbox.height() / bbox.width()))
