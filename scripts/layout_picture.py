# Layout picture

import sys

import klayout.db as db
import klayout.lay as lay

# Read a GDS with the platform's layer colours, or a DEF with the kit's LEF views
layout, picture, width, height = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
platform = sys.argv[5]
kit = sys.argv[6]
view = lay.LayoutView()
if layout.endswith(".gds"):
    view.load_layout(layout, True)
    view.load_layer_props(platform + "/sg13g2.lyp")
else:
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.macro_resolution_mode = 1
    config.read_lef_with_def = False
    config.lef_files = [
        kit + "/sg13g2_stdcell/lef/sg13g2_tech.lef",
        kit + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
        kit + "/sg13g2_sram/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef",
    ]
    view.load_layout(layout, options, True)

# Draw the whole block
view.max_hier()
view.zoom_fit()
view.save_image(picture, width, height)
print(f"picture: wrote {picture}")
