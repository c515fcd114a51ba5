# ----------------------------------------------------------------------------
# layout_picture.py : PNG of a placed level from its DEF
# ----------------------------------------------------------------------------
# Usage: [ROUTING=1] $PYTHON_EXE scripts/layout_picture.py DEF PNG WIDTH HEIGHT [LEF ...]

import os
import sys

import klayout.db as db
import klayout.lay as lay

PLATFORM = "/opt/orfs/flow/platforms/asap7/lef/"
KIT_LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram7_64x256.lef",
]

def_path, png_path, width, height = sys.argv[1:5]
extra_lefs = sys.argv[5:]

# Cell outlines and macros; the signal wiring too with ROUTING=1
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [PLATFORM + name for name in KIT_LEFS] + extra_lefs
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.produce_placement_blockages = True
config.produce_via_geometry = False
config.produce_routing = os.environ.get("ROUTING") == "1"
config.produce_pins = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(def_path, options, True)
view.max_hier()
view.add_missing_layers()
view.zoom_fit()
view.save_image(png_path, int(width), int(height))
