# GDS stream-out

import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
sram = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
top_name = "ife_top"

# Read the DEF with the platform's layer map
# The LEF paths are given whole, since the technology file would look for them next to the DEF and
# drop every via that it can't find with only a warning.
print(f"gds: reading {in_def}")
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", f"{sram}.lef"),
]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(in_def, options)
top = layout.cell(top_name)

# Replace the cell abstracts with their layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in [os.path.join(platform, "gds", "sg13g2_stdcell.gds"), os.path.join(kit, "sg13g2_sram", "gds", f"{sram}.gds")]:
    print(f"gds: reading {gds}")
    layout.read(gds)

# Copy the design's tree alone
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top_name).copy_tree(top)

# Check that every cell has a layout
# The SRAM library has a few empty placeholder cells of its own, which are allowed.
errors = 0
for cell in output.each_cell():
    if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT_"):
        print(f"gds: ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"gds: ERROR cell {cell.name} is not used")
        errors += 1

# Count the vias and pin labels
# Every routed via is an instance of a via cell in the top cell, and every DEF pin must come with a label.
vias = sum(1 for instance in output.top_cell().each_inst() if instance.cell.name.startswith("VIA"))
labels = 0
for index in output.layer_indexes():
    labels += sum(1 for shape in output.top_cell().shapes(index).each() if shape.is_text())
with open(in_def) as stream:
    pins = next(int(line.split()[1]) for line in stream if line.startswith("PINS "))
print(f"gds: {vias} via instances, {labels} pin labels for {pins} DEF pins")
if vias == 0 or labels < pins:
    print("gds: ERROR vias or pin labels are missing")
    errors += 1

output.write(out_gds)
print(f"gds: wrote {out_gds} with {output.cells()} cells")
sys.exit(1 if errors else 0)
