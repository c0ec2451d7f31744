# ==============================================================================
# layout_picture.py    PNG picture of a placed or routed DEF
# ==============================================================================
#
# klayout -zz -r scripts/layout_picture.py -rd def=DEF -rd png=PNG [-rd width=1200]

import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

def_path = globals().get("def")
png_path = globals().get("png")
if not def_path or not png_path or not os.path.exists(def_path):
    sys.exit(f"layout_picture: missing DEF '{def_path}' or PNG name")
width = int(globals().get("width", "1200"))

# ------------------------------------------------------------------------------
# Read the DEF with the kit's LEF views
# ------------------------------------------------------------------------------

lefs = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(sram_lef, "RM_IHPSG13_1P_256x48_c2_bm_bist.lef"),
    os.path.join(sram_lef, "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"),
]

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(def_path, options, True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# ------------------------------------------------------------------------------
# Picture with the die's aspect ratio
# ------------------------------------------------------------------------------

box = view.active_cellview().layout().top_cell().dbbox()
height = max(200, int(width * box.height() / max(box.width(), 1e-9)))
view.zoom_box(box)
view.save_image(png_path, width, height)
print(f"layout_picture: wrote {png_path} ({width} x {height})")
