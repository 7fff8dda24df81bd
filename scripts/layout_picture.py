# Layout picture

import sys

import klayout.db as db
import klayout.lay as lay

# Read the DEF with the kit's LEF views
kit = sys.argv[1]
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.read_lef_with_def = False
config.lef_files = [
    kit + "/sg13g2_stdcell/lef/sg13g2_tech.lef",
    kit + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    kit + "/sg13g2_sram/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef",
]

# Draw the whole block
view = lay.LayoutView()
view.load_layout(sys.argv[2], options, True)
view.max_hier()
view.zoom_fit()
view.save_image(sys.argv[3], int(sys.argv[4]), int(sys.argv[5]))
print(f"picture: wrote {sys.argv[3]}")
