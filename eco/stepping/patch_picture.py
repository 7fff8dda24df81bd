# Layout picture of a stepping with its patch marked

import json
import sys

import klayout.db as kdb
import klayout.lay as lay
import odb

database, record_path, picture, detail = sys.argv[1:5]

print(f"patch_picture: reading {database}", flush=True)
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
scale = 1.0 / block.getDefUnits()
record = json.load(open(record_path))
used = set(record["spares_used"])
patch_nets = set(record["nets"]) | set(record["touched"])


def box(rect):
    return kdb.DBox(rect.xMin() * scale, rect.yMin() * scale, rect.xMax() * scale, rect.yMax() * scale)


die = box(block.getDieArea())

# Sort the instances
macros = []
cells = []
spares = []
patch_cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    rect = box(inst.getBBox())
    if master.isBlock():
        macros.append(rect)
    elif master.isFiller():
        continue
    elif inst.getName() in used:
        patch_cells.append(rect)
    elif inst.getName().startswith("spare_"):
        spares.append(rect)
    else:
        cells.append(rect)

# Collect the wires of the patch nets
wires = []
for name in sorted(patch_nets):
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    segment = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(segment):
            if not segment.shape.isVia():
                wires.append(box(segment.shape.getBox()))
print(f"patch_picture: {len(patch_cells)} spares used, {len(wires)} wire segments on {len(patch_nets)} nets",
      flush=True)
if not patch_cells or not wires:
    sys.exit("patch_picture: no patch found in the database")

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell(block.getName())


def shapes(number, boxes):
    index = layout.layer(number, 0)
    for rect in boxes:
        top.shapes(index).insert(rect)


shapes(1, [die])
shapes(3, cells)
shapes(4, macros)
shapes(5, spares)
shapes(6, wires)
shapes(7, patch_cells)
around = kdb.DBox()
for rect in patch_cells:
    around += rect


def draw(path, target, marks):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    local = layout.dup()
    cell = local.top_cell()
    index = local.layer(8, 0)
    for rect in patch_cells:
        cell.shapes(index).insert(kdb.DBox(rect.center(), rect.center()).enlarged(marks, marks))
    view.show_layout(local, False)
    view.clear_layers()
    for number, fill, frame, width, hollow in [
        (3, 0xd0d8d0, 0xd0d8d0, 0, False),
        (4, 0xe8eef6, 0x1f3a68, 1, False),
        (5, 0xffbf80, 0xff7f0e, 0, False),
        (6, 0xd62728, 0xd62728, 1, False),
        (8, 0x1f5fbf, 0x1f5fbf, 1, False),
        (7, 0x1f5fbf, 0x1f5fbf, 1, False),
        (1, 0x000000, 0x000000, 2, True),
    ]:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0"
        node.fill_color = fill
        node.frame_color = frame
        node.width = width
        node.dither_pattern = 1 if hollow else 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.save_image_with_options(path, 1000, 680, 0, 2, 0, target, False)
    print(f"patch_picture: wrote {path}", flush=True)


# Draw the whole die, then the patch's area
draw(picture, die.enlarged(die.width() * 0.02, die.height() * 0.02), 14)
window = around.enlarged(60, 60)
width = max(window.width(), window.height() * 1000 / 680)
window = kdb.DBox(window.center().x - width / 2, window.center().y - width * 0.34,
                  window.center().x + width / 2, window.center().y + width * 0.34)
draw(detail, window, 2)
