# Layout and density pictures

import sys

import klayout.db as kdb
import klayout.lay as lay
import numpy
import odb

database, picture = sys.argv[1], sys.argv[2]
density_picture = sys.argv[3] if len(sys.argv) > 3 else ""

# Read the database
print(f"layout_picture: reading {database}", flush=True)
db = odb.dbDatabase.create()
odb.read_db(db, database)
if db.getChip() is None or db.getChip().getBlock() is None:
    sys.exit(f"layout_picture: no block in {database}")
block = db.getChip().getBlock()
scale = 1.0 / block.getDefUnits()


def box(rect):
    return kdb.DBox(rect.xMin() * scale, rect.yMin() * scale, rect.xMax() * scale, rect.yMax() * scale)


die = box(block.getDieArea())
core = box(block.getCoreArea())

# Sort instances into macros, logic, spare clusters and filler
macros = []
cells = []
spares = {}
filler = 0
for inst in block.getInsts():
    master = inst.getMaster()
    rect = box(inst.getBBox())
    if inst.getName().startswith("spare_"):
        cluster = inst.getName().split("_")[1]
        spares[cluster] = spares.get(cluster, kdb.DBox()) + rect
    if master.isBlock():
        parts = inst.getName().split(".")
        label = next((part[6:] for part in parts if part.startswith("u_mem_")), parts[-1])
        macros.append((label, rect))
    elif master.isFiller():
        filler += 1
    else:
        cells.append(rect)
pins = [box(term.getBBox()) for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]
print(f"layout_picture: {len(macros)} macros, {len(cells)} cells, {len(spares)} spare clusters, "
      f"{filler} fillers left out, {len(pins)} pins", flush=True)
if not macros or not cells:
    sys.exit("layout_picture: the database holds no placed macros or cells")

# Collect the TopMetal1 straps
straps = []
for net in block.getNets():
    if net.isSpecial():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia() and wire.getTechLayer().getName() == "TopMetal1":
                    straps.append(box(wire))

# Build a layout of the shapes to draw
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell(block.getName())
font = kdb.TextGenerator.default_generator()


def shapes(number, boxes):
    index = layout.layer(number, 0)
    for rect in boxes:
        top.shapes(index).insert(rect)


def text(number, string, height, x, y, centre=True):
    region = font.text(string, layout.dbu, height / (font.height() * font.dbu()))
    if centre:
        region.move(-region.bbox().center().x, -region.bbox().center().y)
    region.move(round(x / layout.dbu), round(y / layout.dbu))
    top.shapes(layout.layer(number, 0)).insert(region)


shapes(1, [die])
shapes(2, straps)
shapes(3, cells)
shapes(4, [rect for label, rect in macros])
shapes(6, [kdb.DBox(pin.center(), pin.center()).enlarged(20, 20) for pin in pins])
shapes(8, [kdb.DBox(rect.center(), rect.center()).enlarged(18, 18) for rect in spares.values()])
for label, rect in macros:
    text(5, label, 150, rect.center().x, rect.center().y)


# Draw selected layers into a picture
def draw(path, styles, target):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout.dup(), False)
    view.clear_layers()
    for number, fill, frame, width, hollow in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0"
        node.fill_color = fill
        node.frame_color = frame
        node.width = width
        node.dither_pattern = 1 if hollow else 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.save_image_with_options(path, 1000, 680, 0, 2, 0, target, False)
    print(f"layout_picture: wrote {path}", flush=True)


# Draw the placement
draw(picture, [
    (2, 0xe4e4e4, 0xe4e4e4, 1, True),
    (3, 0x5a9a5a, 0x5a9a5a, 0, False),
    (4, 0xb8cce4, 0x1f3a68, 2, False),
    (5, 0x1f3a68, 0x1f3a68, 0, False),
    (6, 0xd62728, 0xd62728, 0, False),
    (8, 0xff7f0e, 0x7f3f00, 1, False),
    (1, 0x000000, 0x000000, 2, True),
], die.enlarged(die.width() * 0.02, die.height() * 0.02))
if not density_picture:
    sys.exit(0)

# Sum site and cell area per tile
tile = 40.0
columns = numpy.arange(core.left, core.right + tile, tile)
rows = numpy.arange(core.bottom, core.top + tile, tile)


def overlap(low, high, edges):
    return numpy.clip(numpy.minimum(high, edges[1:]) - numpy.maximum(low, edges[:-1]), 0, None)


sites = numpy.zeros((len(columns) - 1, len(rows) - 1))
for row in block.getRows():
    rect = box(row.getBBox())
    sites += numpy.outer(overlap(rect.left, rect.right, columns), overlap(rect.bottom, rect.top, rows))
centres = numpy.array([(rect.center().x, rect.center().y, rect.area()) for rect in cells])
area, _, _ = numpy.histogram2d(centres[:, 0], centres[:, 1], bins=(columns, rows), weights=centres[:, 2])

# Leave out tiles that are mostly blocked, because a few cells there read as a false peak
placeable = sites >= 0.25 * tile * tile
density = numpy.where(placeable, area / numpy.maximum(sites, 1.0), numpy.nan)
peak = numpy.unravel_index(numpy.nanargmax(density), density.shape)
print(f"layout_picture: {numpy.count_nonzero(placeable)} tiles of {tile:g} um, "
      f"mean {100 * area[placeable].sum() / sites[placeable].sum():.1f}%, "
      f"highest {100 * density[peak]:.1f}% at ({columns[peak[0]]:.0f}, {rows[peak[1]]:.0f}) um, "
      f"tiles at 70% or more {numpy.count_nonzero(density >= 0.7)}", flush=True)

# Put each tile on the layer of its tenth
for i, j in zip(*numpy.nonzero(placeable)):
    level = min(int(density[i, j] * 10), 9)
    shapes(10 + level, [kdb.DBox(columns[i], rows[j], columns[i + 1], rows[j + 1])])

# Add the scale and the title
legend = die.right + 120
for level in range(10):
    bottom = die.bottom + die.height() * (0.1 + 0.07 * level)
    shapes(10 + level, [kdb.DBox(legend, bottom, legend + 120, bottom + die.height() * 0.07)])
    if level % 2 == 0:
        text(7, f"{level / 10:.1f}", 70, legend + 170, bottom, False)
text(7, "1.0", 70, legend + 170, die.bottom + die.height() * 0.8, False)
text(7, f"Standard-cell area over site area per {tile:g} um tile, fillers left out", 80,
     die.left, die.top + 60, False)

# Draw the density map
colours = [0xffffcc, 0xffeda0, 0xfed976, 0xfeb24c, 0xfd8d3c, 0xfc4e2a, 0xe31a1c, 0xbd0026, 0x800026, 0x4d0013]
styles = [(10 + level, colour, colour, 0, False) for level, colour in enumerate(colours)]
styles += [
    (4, 0xd9d9d9, 0x000000, 2, False),
    (5, 0x1f3a68, 0x1f3a68, 0, False),
    (8, 0x1f77b4, 0x08306b, 1, False),
    (1, 0x000000, 0x000000, 1, True),
    (7, 0x000000, 0x000000, 0, False),
]
target = kdb.DBox(die.left - 60, die.bottom - 120, die.right + 700, die.top + 260)
draw(density_picture, styles, target)
