# Small layouts for the strict antenna check's test
#
# klayout -b -r tests/antenna_strict/make_case.py -rd case=NAME -rd out=FOLDER
# writes FOLDER/NAME.gds and FOLDER/NAME.def: an inverter of the kit, whose input A joins a wire, and for one case
# a diode. The cases:
#   short        A joins 20 um of Metal2: far below the ratio, passes
#   marginal     A joins 170 um of Metal2: a ratio of about 211, over the rule's 200 and within the 220 that
#                stands under the strict form
#   long         A joins 400 um of Metal2, with no diode: fails Ant.b on Metal2
#   high_diode   A joins 400 um of Metal3, and a diode joins that wire only through Metal4: the kit's deck takes
#                the diode as protection, and the strict deck fails Ant.b on Metal3

import os

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")
METAL1, VIA1, METAL2, VIA2, METAL3, VIA3, METAL4 = (8, 0), (19, 0), (10, 0), (29, 0), (30, 0), (49, 0), (50, 0)
DIODE_X = 450.0

layout = pya.Layout()
layout.read(kit)
layout.dbu = 0.001
top = layout.create_cell("ife_top")
gate = layout.cell("sg13g2_inv_1")
diode = layout.cell("sg13g2_antennanp")
if gate is None or diode is None:
    raise SystemExit("make_case: the kit's GDS lacks sg13g2_inv_1 or sg13g2_antennanp")
top.insert(pya.CellInstArray(gate.cell_index(), pya.Trans(0, 0)))


def box(layer, x0, y0, x1, y1):
    top.shapes(layout.layer(*layer)).insert(pya.DBox(x0, y0, x1, y1))


def via(layer, x, y):
    box(layer, x - 0.095, y - 0.095, x + 0.095, y + 0.095)


# The inverter's pin A is Metal1 from (0.31, 1.52) to (0.625, 1.85)
pin_x, pin_y = 0.47, 1.685
via(VIA1, pin_x, pin_y)
if case == "short":
    box(METAL2, pin_x - 0.15, pin_y - 0.15, 20.0, pin_y + 0.15)
elif case == "marginal":
    box(METAL2, pin_x - 0.15, pin_y - 0.15, 170.0, pin_y + 0.15)
elif case == "long":
    box(METAL2, pin_x - 0.15, pin_y - 0.15, 400.0, pin_y + 0.15)
elif case == "high_diode":
    box(METAL2, pin_x - 0.15, pin_y - 0.15, pin_x + 0.15, pin_y + 0.15)
    via(VIA2, pin_x, pin_y)
    box(METAL3, pin_x - 0.15, pin_y - 0.15, 400.0, pin_y + 0.15)
    # The diode's pin A is Metal1 around (0.5, 1.9); it rises to Metal3 apart from the wire
    top.insert(pya.CellInstArray(diode.cell_index(), pya.Trans(pya.Point(int(DIODE_X * 1000), 0))))
    diode_x, diode_y = DIODE_X + 0.505, 1.9
    via(VIA1, diode_x, diode_y)
    box(METAL2, diode_x - 0.15, diode_y - 0.15, diode_x + 0.15, diode_y + 0.15)
    via(VIA2, diode_x, diode_y)
    box(METAL3, diode_x - 0.15, diode_y - 0.15, diode_x + 0.15, diode_y + 0.15)
    # Metal4 joins the diode's Metal3 to the end of the wire
    via(VIA3, diode_x, diode_y)
    via(VIA3, 399.5, pin_y)
    box(METAL4, 399.35, pin_y - 0.15, diode_x + 0.15, diode_y + 0.15)
else:
    raise SystemExit(f"make_case: no case {case}")

options = pya.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(os.path.join(out, f"{case}.gds"), options)

components = ["- u_gate sg13g2_inv_1 + PLACED ( 0 0 ) N ;"]
if case == "high_diode":
    components.append(f"- u_diode sg13g2_antennanp + PLACED ( {int(DIODE_X * 1000)} 0 ) N ;")
with open(os.path.join(out, f"{case}.def"), "w") as handle:
    handle.write("VERSION 5.8 ;\nDESIGN ife_top ;\nUNITS DISTANCE MICRONS 1000 ;\n")
    handle.write(f"COMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\nEND DESIGN\n")
print(f"make_case: wrote {case}.gds and {case}.def in {out}")
