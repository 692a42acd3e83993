# ============================================================================
# layout_picture.py : PNG of a placed level from its DEF
# ============================================================================

import os
import sys

import klayout.db as db
import klayout.lay as lay

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def_file, png_file = sys.argv[1], sys.argv[2]
extra_lefs = sys.argv[3:]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")

lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
lefs += sorted(os.path.join(platform, name) for name in os.listdir(platform)
               if name.endswith(".lef") and name != "asap7_tech_1x_201209.lef")
lefs += extra_lefs

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()

# ----------------------------------------------------------------------------
# Layers shown
# ----------------------------------------------------------------------------
# Cell and macro outlines give the floorplan, and M4 the macro pins; the
# supply straps would hide both.
shown = {"OUTLINE", "M4"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name or ""
    properties.visible = any(name.startswith(item) for item in shown) or "OUTLINE" in properties.source
    layer.next()

view.zoom_fit()
view.save_image(png_file, 1200, 620)
print("layout_picture: wrote", png_file)
