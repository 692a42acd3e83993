# ============================================================================
# gds_picture.py : PNG of a level's streamed GDS
# ============================================================================

import sys

import klayout.lay as lay

gds_file, png_file = sys.argv[1], sys.argv[2]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, True)
view.max_hier()

# Signal layers M2 to M7 of the platform's layer map. The M8 and M9 straps
# cover the whole die and would hide the slices below them.
shown = {20, 30, 40, 50, 60, 70}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_layer in shown and properties.source_datatype == 0
    layer.next()

view.zoom_fit()
view.save_image(png_file, 1200, 620)
print("gds_picture: wrote", png_file)
