# Metal-only patch on the spare cells

import collections
import json
import math
import os
import re
import sys

import odb

base_path = os.environ["PATCH_BASE"]
cones_path = os.environ["PATCH_CONES"]
out = os.environ["PATCH_OUT"]
revision = os.environ["PATCH_REVISION"]
reuse = os.environ.get("PATCH_REUSE", "")
fanout_limit = 8
buffer_reach = float(os.environ.get("PATCH_BUFFER_REACH", "350"))


def log(message):
    print("patch: " + message, flush=True)


db = odb.dbDatabase.create()
odb.read_db(db, base_path)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
cones = json.load(open(cones_path))
log("read %s for rev %s, %d patch gates, %d added registers, %d changed pins"
    % (base_path, revision, len(cones["gates"]), len(cones["added"]), len(cones["changed"])))


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units)


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def signal(iterm):
    net = iterm.getNet()
    return net is not None and net.getSigType() not in ("POWER", "GROUND")


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()] + list(net.getBTerms())


def driver_position(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return centre(iterm.getInst())
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        return ((box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units)
    return None


def find_inst(name):
    inst = block.findInst(name)
    if inst is None:
        inst = block.findInst(re.sub(r"([\[\]])", r"\\\1", name))
    if inst is None:
        sys.exit("patch: no instance %s in the base" % name)
    return inst


def find_net(name):
    net = block.findNet(name)
    if net is None:
        net = block.findNet(re.sub(r"([\[\]])", r"\\\1", name))
    if net is None:
        sys.exit("patch: no net %s in the base" % name)
    return net


# Spare clusters and their free cells
clusters = collections.OrderedDict()
ties = {}
for inst in block.getInsts():
    match = re.match(r"(spare_\d+)_(.*)_\d+$", inst.getName())
    if not match:
        continue
    cluster, kind = match.groups()
    entry = clusters.setdefault(cluster, {"cells": [], "position": None})
    if kind.startswith("tie_"):
        for iterm in inst.getITerms():
            if signal(iterm):
                ties.setdefault(cluster, {})[iterm.getNet().getName()] = "high" if kind == "tie_high" else "low"
        continue
    entry["cells"].append(inst)
for cluster, entry in clusters.items():
    points = [centre(inst) for inst in entry["cells"]]
    entry["position"] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
log("%d spare clusters" % len(clusters))
used = {}

# Leave out spares whose output pin is covered by another net's wire
# An unused spare's output had no access point to keep free, so the base routing may run Metal2 across it, and the
# patch route can't move that wire.
def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            yield shape.shape


# Place a master's pin shape in the block
def placed(inst, geometry):
    master = inst.getMaster()
    x, y = inst.getLocation()
    width, height = master.getWidth(), master.getHeight()
    x0, y0, x1, y1 = geometry.xMin(), geometry.yMin(), geometry.xMax(), geometry.yMax()
    orient = inst.getOrient()
    if orient in ("MX", "R180"):
        y0, y1 = height - y1, height - y0
    if orient in ("MY", "R180"):
        x0, x1 = width - x1, width - x0
    return (x + x0, y + y0, x + x1, y + y1)


# Find the access points of each spare's output, where a Metal2 track crosses a Metal1 track on the pin
tech = db.getTech()
vertical = block.findTrackGrid(tech.findLayer("Metal2")).getGridX()
horizontal = block.findTrackGrid(tech.findLayer("Metal1")).getGridY()
clearance = int(0.3 * units)
margin = int(0.05 * units)
access_points = {}
grid = 10 * units
for entry in clusters.values():
    for inst in entry["cells"]:
        for iterm in inst.getITerms():
            if iterm.getIoType() != "OUTPUT":
                continue
            for mpin in iterm.getMTerm().getMPins():
                for geometry in mpin.getGeometry():
                    if geometry.getTechLayer() is None or geometry.getTechLayer().getName() != "Metal1":
                        continue
                    x0, y0, x1, y1 = placed(inst, geometry)
                    for x in vertical:
                        if x < x0 + margin or x > x1 - margin:
                            continue
                        for y in horizontal:
                            if y0 + margin <= y <= y1 - margin:
                                access_points.setdefault(inst.getName(), set()).add((x, y))
cells_at = {}
for name, spots in access_points.items():
    for x, y in spots:
        cells_at.setdefault((x // grid, y // grid), []).append((x, y, name))
outputs_at = {}
for entry in clusters.values():
    for inst in entry["cells"]:
        for iterm in inst.getITerms():
            if iterm.getIoType() == "OUTPUT":
                box = iterm.getBBox()
                for gx in range(box.xMin() // grid, box.xMax() // grid + 1):
                    for gy in range(box.yMin() // grid, box.yMax() // grid + 1):
                        outputs_at.setdefault((gx, gy), []).append((box, inst.getName()))
blocked = {}
crossing = {}
for net in block.getNets():
    wire = net.getWire()
    if wire is None:
        continue
    for shape in wire_shapes(wire):
        if shape.isVia() or shape.getTechLayer() is None or shape.getTechLayer().getName() != "Metal2":
            continue
        box = shape.getBox()
        for gx in range((box.xMin() - clearance) // grid, (box.xMax() + clearance) // grid + 1):
            for gy in range((box.yMin() - clearance) // grid, (box.yMax() + clearance) // grid + 1):
                for x, y, name in cells_at.get((gx, gy), []):
                    if box.xMin() - clearance < x < box.xMax() + clearance and \
                            box.yMin() - clearance < y < box.yMax() + clearance:
                        blocked.setdefault((x, y, name), set()).add(net.getName())
                for pin, name in outputs_at.get((gx, gy), []):
                    if pin.xMin() - clearance < box.xMax() and box.xMin() < pin.xMax() + clearance and \
                            pin.yMin() - clearance < box.yMax() and box.yMin() < pin.yMax() + clearance:
                        crossing.setdefault(name, set()).add(net.getName())
covered = {name for name, spots in access_points.items() if all((x, y, name) in blocked for x, y in spots)}
covered |= {inst.getName() for entry in clusters.values() for inst in entry["cells"]
            if inst.getName() not in access_points and any(i.getIoType() == "OUTPUT" for i in inst.getITerms())}
# Clock wires are never released, so a spare gate whose output a clock net crosses is left out in any case. A
# spare flop's output pin is long enough to leave the router a clear access point, so the flops stay in use.
clocked = {name for name, names in crossing.items()
           if any(block.findNet(other).getSigType() == "CLOCK" for other in names) and "_dfrbp_" not in name}
log("%d spare gates with a clock wire across their output, left out" % len(clocked))
if os.environ.get("PATCH_USE_COVERED", "0") == "1":
    log("%d spares whose output has no access point clear of other nets' Metal2, used with those nets released"
        % len(covered))
    covered = set(clocked)
else:
    covered |= clocked
    log("%d spares whose output has no access point clear of other nets' Metal2, left out" % len(covered))
# A buffer stage for a branch that has no clear spare within reach may still take a covered one: the nets whose
# Metal2 crosses its output are released and routed again with the patch, as for every used spare, and a clock
# wire across it still rules it out.
stage_fallback = covered - clocked


def take_spare(master, position, avoid=()):
    best = None
    for cluster, entry in clusters.items():
        if cluster in avoid:
            continue
        for inst in entry["cells"]:
            if inst.getMaster().getName() == master and inst.getName() not in used and inst.getName() not in covered:
                score = distance(entry["position"], position)
                if best is None or score < best[0]:
                    best = (score, inst, cluster)
                break
    if best is None:
        sys.exit("patch: no free spare %s" % master)
    return best[1], best[2]


def spare_cluster(inst):
    return re.match(r"(spare_\d+)_", inst.getName()).group(1)


# Clock trees: root port and gating of each clock net
def clock_root(net, seen=0):
    gated = False
    while seen < 64:
        seen += 1
        for bterm in net.getBTerms():
            return bterm.getName(), gated
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None, gated
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if re.match(r"sg13g2_s?lgcp", master):
            gated = True
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"sg13g2_(buf|inv|clkbuf)", master):
            net = inst.findITerm("A").getNet()
        else:
            return None, gated
    return None, gated


leaf_nets = collections.defaultdict(list)
flop_domain = {}
for net in block.getNets():
    sinks = [iterm for iterm in net.getITerms() if iterm.isInputSignal() and iterm.getMTerm().getName() == "CLK"]
    if not sinks:
        continue
    root, gated = clock_root(net)
    for iterm in sinks:
        flop_domain[iterm.getInst().getName()] = root
    if root and not gated and not any(spare_cluster_name.startswith("spare_") for spare_cluster_name in
                                      [iterm.getInst().getName() for iterm in sinks]):
        leaf_nets[root].append(net)
log("ungated leaf nets: %s" % ", ".join("%s %d" % (root, len(nets)) for root, nets in sorted(leaf_nets.items())))


def nearest_net(nets, position, room=True):
    best = None
    for net in nets:
        points = [centre(iterm.getInst()) for iterm in net.getITerms()]
        point = driver_position(net)
        if point is None:
            continue
        if room and len(loads(net)) >= fanout_limit:
            continue
        score = min(distance(other, position) for other in points + [point])
        if best is None or score < best[0]:
            best = (score, net)
    if best is None and room:
        return nearest_net(nets, position, room=False)
    return best[1] if best else None


def leaf_near(root, position):
    best = None
    for net in leaf_nets[root]:
        if len(loads(net)) >= fanout_limit:
            continue
        points = [centre(iterm.getInst()) for iterm in net.getITerms() if iterm.isInputSignal()]
        score = min(distance(point, position) for point in points)
        if best is None or score < best[0]:
            best = (score, net)
    return best[1]


# Homes of the added registers
# Each added register goes beside a register of the same unit that carries a neighbouring bit.
homes = {
    "u_axis_in.line_error$_DFF_PN0_": "u_axis_in.frame_error$_DFF_PN0_",
    "u_shadow.pulse[3]$_SDFF_PN0_": "u_shadow.pulse[1]$_SDFF_PN0_",
    "u_shadow.pulse_first[3]$_SDFF_PN0_": "u_shadow.pulse_first[1]$_SDFF_PN0_",
    "u_regs.irq_status[2]$_SDFF_PN0_": "u_regs.irq_status[1]$_SDFF_PN0_",
    "u_regs.irq_enable[2]$_SDFF_PN0_": "u_regs.irq_enable[1]$_SDFF_PN0_",
}
reuse_record = json.load(open(reuse)) if reuse else None
record = {"revision": revision, "base": os.path.relpath(base_path), "spares_used": {}, "rewired_pins": [], "nets": [],
          "registers": {}, "gates": [], "buffers": []}
net_count = [0]


def new_net(name=None):
    net_count[0] += 1
    net = odb.dbNet_create(block, name or "patch_net_%d" % net_count[0])
    record["nets"].append(net.getName())
    return net


touched = set()


# Connect a pin, lifting dont_touch for the edit alone
def connect(iterm, net):
    inst = iterm.getInst()
    held = [item for item in (inst, iterm.getNet(), net) if item is not None and item.isDoNotTouch()]
    for item in held:
        item.setDoNotTouch(False)
    old = iterm.getNet()
    if old is not None:
        touched.add(old.getName())
        iterm.disconnect()
    iterm.connect(net)
    touched.add(net.getName())
    for item in held:
        item.setDoNotTouch(True)


def use(inst, role):
    used[inst.getName()] = role
    record["spares_used"][inst.getName()] = {"master": inst.getMaster().getName(), "cluster": spare_cluster(inst),
                                             "role": role}


def reused(role):
    if reuse_record is None:
        return None
    for name, entry in reuse_record["spares_used"].items():
        if entry["role"] == role:
            return block.findInst(name)
    sys.exit("patch: rev A1's record has no spare for %s" % role)


# Place the added registers on spare flops, each with its scan mux
flops = {}
# A register whose reset comes from the reset tree goes where a copy of that tree with a free load is also near,
# since a long branch from a leaf buffer of that tree is too slow for rev B's transition limit.
def reset_points(register):
    reset = cones["added"][register]["pins"].get("RESET_B")
    cut = cones["direct"].get(reset) or cones["cuts"].get(reset) or {}
    points = []
    for name in cut.get("base_nets", []):
        net = find_net(name)
        if len(loads(net)) < fanout_limit:
            points += [centre(iterm.getInst()) for iterm in net.getITerms()]
    return points


def flop_site(register, position):
    points = reset_points(register)
    best = None
    for cluster, entry in clusters.items():
        for inst in entry["cells"]:
            if inst.getMaster().getName() != "sg13g2_dfrbp_1" or inst.getName() in used or inst.getName() in covered:
                continue
            score = distance(entry["position"], position)
            if points:
                score += 2 * min(distance(entry["position"], point) for point in points)
            if best is None or score < best[0]:
                best = (score, inst)
    if best is None:
        sys.exit("patch: no free spare flop for %s" % register)
    return best[1]


for register in sorted(cones["added"]):
    position = centre(find_inst(homes[register]))
    flop = reused("register " + register)
    if flop is None:
        flop = flop_site(register, position)
    use(flop, "register " + register)
    mux = reused("scan mux " + register)
    if mux is None:
        mux, _ = take_spare("sg13g2_mux2_1", centre(flop))
    use(mux, "scan mux " + register)
    flops[register] = (flop, mux)
    log("%s on %s, scan mux %s, %.0f um from %s" % (register, flop.getName(), mux.getName(),
                                                    distance(centre(flop), position), homes[register]))

# Name the registers' outputs as the patched netlist does
outputs_by_register = {register: net for net, register in cones["flop_outputs"].items()}
q_nets = {}
for register, (flop, mux) in flops.items():
    name = outputs_by_register.get(register, "patch_q_" + re.sub(r"\W", "_", register))
    q_nets[register] = new_net(name.replace("\\", ""))
    connect(flop.findITerm("Q"), q_nets[register])
    data = new_net()
    connect(mux.findITerm("X"), data)
    connect(flop.findITerm("D"), data)

# Map the patch's nets to the database
nets = {}
for net_name, register in cones["flop_outputs"].items():
    nets[net_name] = q_nets[register]
targets = {}
for net_name, pins in cones["outputs"].items():
    for register, pin in pins:
        if register in flops:
            flop, mux = flops[register]
            iterm = mux.findITerm("A0") if pin == "D" else flop.findITerm(pin)
        else:
            iterm = find_inst(register).findITerm(pin)
            record["rewired_pins"].append([iterm.getInst().getName(), pin])
        targets.setdefault(net_name, []).append(iterm)

# Estimate where each gate should sit
gates = cones["gates"]
positions = {}
driver_of = {}
for index, gate in enumerate(gates):
    for pin, connection in gate["pins"].items():
        if "net" in connection and pin in ("Y", "X"):
            driver_of[connection["net"]] = index


def fixed_points(net_name, position):
    points = []
    if net_name in cones["cuts"] and "base_nets" in cones["cuts"][net_name]:
        chosen = nearest_net([find_net(n) for n in cones["cuts"][net_name]["base_nets"]], position, room=False)
        points.append(driver_position(chosen))
    if net_name in nets:
        points.append(centre(nets[net_name].getITerms()[0].getInst()) if nets[net_name].getITerms() else position)
    for iterm in targets.get(net_name, []):
        points.append(centre(iterm.getInst()))
    return [p for p in points if p]


for index, gate in enumerate(gates):
    anchor = []
    for pin, connection in gate["pins"].items():
        if "net" in connection:
            anchor += fixed_points(connection["net"], (2100, 1400))
    positions[index] = (sum(p[0] for p in anchor) / len(anchor), sum(p[1] for p in anchor) / len(anchor)) \
        if anchor else (2100.0, 1400.0)
for _ in range(30):
    for index, gate in enumerate(gates):
        points = []
        for pin, connection in gate["pins"].items():
            if "net" not in connection:
                continue
            name = connection["net"]
            points += fixed_points(name, positions[index])
            if name in driver_of and driver_of[name] != index:
                points.append(positions[driver_of[name]])
            for other, gate2 in enumerate(gates):
                if other != index and any(c.get("net") == name for p, c in gate2["pins"].items() if p not in ("X", "Y")):
                    points.append(positions[other])
        if points:
            positions[index] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

# Give each gate a free spare in the cluster nearest its pins
order = sorted(range(len(gates)), key=lambda index: positions[index])
gate_insts = {}
for index in order:
    gate = gates[index]
    role = "gate %d %s" % (index, gate["master"])
    inst = reused(role)
    if inst is None:
        inst, _ = take_spare(gate["master"], positions[index])
    gate_insts[index] = inst
    used[inst.getName()] = role


# Wire length of the patch, as half perimeters
# A base net that gains a load counts from its nearest pin, since the new branch joins the tree there.
def net_points(name, spot):
    points = []
    for index, gate in enumerate(gates):
        if any(connection.get("net") == name for connection in gate["pins"].values()):
            points.append(spot.get(index) or centre(gate_insts[index]))
    if name in cones["cuts"] and "base_nets" in cones["cuts"][name] and points:
        pins = [centre(iterm.getInst()) for n in cones["cuts"][name]["base_nets"] for iterm in find_net(n).getITerms()]
        if pins:
            points.append(min(pins, key=lambda point: distance(point, points[0])))
    if name in nets and nets[name].getITerms():
        points += [centre(iterm.getInst()) for iterm in nets[name].getITerms()]
    points += [centre(iterm.getInst()) for iterm in targets.get(name, [])]
    return points


def half_perimeter(points):
    if len(points) < 2:
        return 0.0
    return max(p[0] for p in points) - min(p[0] for p in points) + max(p[1] for p in points) - min(p[1] for p in points)


gate_nets = {index: sorted({c["net"] for c in gate["pins"].values() if "net" in c}) for index, gate in enumerate(gates)}
point_cache = {}


# A branch from a base net counts three times its length, since the base net's driver was sized for its old wire
# and can't pass a long branch within rev B's transition limit, while a spare's own net can be buffered.
branch_weight = float(os.environ.get("PATCH_BRANCH_WEIGHT", "3.0"))
cut_pins = {}


# Length that a spare of each master drives within rev B's 0.75 ns transition limit at the slow corner, from
# the patch runs' extracted transitions, with a tenth to spare
REACH = {"sg13g2_buf_4": 900.0, "sg13g2_buf_1": 400.0, "sg13g2_inv_1": 290.0, "sg13g2_nand2_1": 270.0,
         "sg13g2_nor2_1": 250.0, "sg13g2_a21oi_1": 250.0, "sg13g2_mux2_1": 220.0, "sg13g2_o21ai_1": 140.0,
         "sg13g2_xor2_1": 140.0, "sg13g2_dfrbp_1": 320.0}
overreach_weight = 5.0


def net_cost(name, spot):
    cut = cones["cuts"].get(name)
    if cut is None or "base_nets" not in cut:
        length = half_perimeter(net_points(name, spot))
        if name in driver_of:
            length += overreach_weight * max(0.0, length - REACH[gates[driver_of[name]]["master"]])
        return length
    if name not in cut_pins:
        cut_pins[name] = [centre(iterm.getInst()) for n in cut["base_nets"] for iterm in find_net(n).getITerms()]
    total = 0.0
    for index, gate in enumerate(gates):
        if any(connection.get("net") == name for connection in gate["pins"].values()):
            point = spot.get(index) or centre(gate_insts[index])
            total += branch_weight * min(distance(point, pin) for pin in cut_pins[name])
    return total


def cost(indexes, spot):
    names = sorted({name for index in indexes for name in gate_nets[index]})
    return sum(net_cost(name, spot) for name in names)


# Improve the choice by moves and swaps, while the wire length falls
log("gates placed greedily, %.0f um of half perimeters" % cost(range(len(gates)), {}))
if reuse_record is None:
    taken = {inst.getName() for inst in gate_insts.values()} | set(used)
    improved = True
    rounds = 0
    while improved and rounds < 20:
        improved = False
        rounds += 1
        for index in range(len(gates)):
            master = gates[index]["master"]
            here = gate_insts[index]
            before = cost([index], {})
            best = (before, None, None)
            for cluster, entry in clusters.items():
                if distance(entry["position"], centre(here)) > 600:
                    continue
                for inst in entry["cells"]:
                    if inst.getMaster().getName() != master or inst.getName() == here.getName():
                        continue
                    if inst.getName() in covered:
                        continue
                    owner = [other for other, placed in gate_insts.items() if placed.getName() == inst.getName()]
                    if inst.getName() in taken and not owner:
                        continue
                    if owner:
                        other = owner[0]
                        spot = {index: centre(inst), other: centre(here)}
                        delta = cost([index, other], spot) - cost([index, other], {})
                        score = before + delta
                    else:
                        score = cost([index], {index: centre(inst)})
                    if score < best[0] - 0.5:
                        best = (score, inst, owner[0] if owner else None)
            if best[1] is not None:
                score, inst, other = best
                if other is not None:
                    gate_insts[other] = here
                else:
                    taken.discard(here.getName())
                    del used[here.getName()]
                    used[inst.getName()] = "moved"
                    taken.add(inst.getName())
                gate_insts[index] = inst
                improved = True
    total = cost(range(len(gates)), {})
    log("gates placed after %d rounds of moves and swaps, %.0f um of half perimeters" % (rounds, total))

for index in order:
    gate = gates[index]
    role = "gate %d %s" % (index, gate["master"])
    use(gate_insts[index], role)
    record["gates"].append({"index": index, "instance": gate_insts[index].getName(), "master": gate["master"]})

# A buffer stage: a spare buffer, or a cluster's two spare inverters in series
# Spare cells that pass a signal with one input, their other inputs staying on their ties
# A NAND2, NOR2 or OR-AND with the rest of its inputs at their tied levels is an inverter, and a MUX2 or XOR2 with
# its select or other input tied low is a buffer.
BUFFERS = {"sg13g2_buf_4": ("A", "X", 0), "sg13g2_buf_1": ("A", "X", 30), "sg13g2_mux2_1": ("A0", "X", 50),
           "sg13g2_xor2_1": ("A", "X", 60)}
INVERTERS = {"sg13g2_inv_1": ("A", "Y", 0), "sg13g2_nand2_1": ("A", "Y", 10), "sg13g2_nor2_1": ("A", "Y", 10),
             "sg13g2_o21ai_1": ("B1", "Y", 15)}


# The stage's last cell drives the rest of the wire, so its reach must cover the length that it drives (need): of
# two inverters, the one with the longer reach goes second.
def find_stage(spot, reach, fallback=False, need=0.0):
    best = None
    for cluster, entry in clusters.items():
        gap = distance(entry["position"], spot)
        if gap > reach:
            continue
        free = [inst for inst in entry["cells"] if inst.getName() not in used and
                (inst.getName() not in covered or (fallback and inst.getName() in stage_fallback))]
        for inst in free:
            master = inst.getMaster().getName()
            if REACH.get(master, 0.0) < need:
                continue
            if master in BUFFERS and (best is None or gap + BUFFERS[master][2] < best[0]):
                best = (gap + BUFFERS[master][2], [inst])
        inverters = sorted((INVERTERS[inst.getMaster().getName()][2], inst.getName(), inst) for inst in free
                           if inst.getMaster().getName() in INVERTERS)
        if len(inverters) >= 2:
            second = max(inverters, key=lambda item: (REACH[item[2].getMaster().getName()], -item[0], item[1]))
            first = [item for item in inverters if item is not second][0]
            score = gap + 40 + first[0] + second[0]
            if REACH[second[2].getMaster().getName()] >= need and (best is None or score < best[0]):
                best = (score, [first[2], second[2]])
    return best[1] if best else None


def reused_stage(role):
    names = {entry["role"]: name for name, entry in reuse_record["spares_used"].items()}
    if role in names:
        return [block.findInst(names[role])]
    if role + " first" in names:
        return [block.findInst(names[role + " first"]), block.findInst(names[role + " second"])]
    return None


def insert_stage(stage, source, sink, role):
    if len(stage) == 1:
        use(stage[0], role)
        pin_in, pin_out, _ = BUFFERS[stage[0].getMaster().getName()]
        connect(stage[0].findITerm(pin_in), source)
        connect(stage[0].findITerm(pin_out), sink)
        return
    first, second = stage
    use(first, role + " first")
    use(second, role + " second")
    middle = new_net()
    first_in, first_out, _ = INVERTERS[first.getMaster().getName()]
    second_in, second_out, _ = INVERTERS[second.getMaster().getName()]
    connect(first.findITerm(first_in), source)
    connect(first.findITerm(first_out), middle)
    connect(second.findITerm(second_in), middle)
    connect(second.findITerm(second_out), sink)


# Join a pin to the nearest copy of a base net
# A long new branch on a base net slows the edge of its driver, which was sized for the old wire, so a branch
# longer than the reach starts at a spare buffer beside the net's nearest pin.
branch_reach = float(os.environ.get("PATCH_BRANCH_REACH", "100"))
branch_buffer_reach = float(os.environ.get("PATCH_BRANCH_BUFFER_REACH", "140"))


def branch(iterm, candidates):
    position = centre(iterm.getInst())
    net = nearest_net(candidates, position)
    if len(loads(net)) >= fanout_limit:
        log("%s is at the fanout limit" % net.getName())
    pins = [centre(other.getInst()) for other in net.getITerms()]
    if net.getBTerms():
        pins.append(driver_position(net))
    spot = min(pins, key=lambda point: distance(point, position))
    if distance(spot, position) <= branch_reach and reuse_record is None:
        return net
    role = "branch to %s/%s" % (iterm.getInst().getName(), iterm.getMTerm().getName())
    if reuse_record is not None:
        stage = reused_stage(role)
        if stage is None:
            return net
    else:
        need = distance(spot, position)
        stage = find_stage(spot, branch_buffer_reach, need=need)
        if stage is None:
            stage = find_stage(spot, branch_buffer_reach, fallback=True, need=need)
            if stage is not None:
                log("%s: only covered spares near %s, %s taken and the nets over its output released"
                    % (role, net.getName(), " and ".join(inst.getName() for inst in stage)))
        if stage is None:
            log("%s: no spare buffer near %s for the %.0f um branch" % (role, net.getName(), distance(spot, position)))
            return net
    out = new_net()
    insert_stage(stage, net, out, role)
    record["buffers"].append({"net": net.getName(), "stage": [inst.getName() for inst in stage], "branch": role})
    log("%s: %.0f um branch of %s from %s, %.0f um from the net" % (role, distance(spot, position), net.getName(),
        " and ".join(inst.getName() for inst in stage), distance(centre(stage[0]), spot)))
    return out


# Connect the gates
for index, gate in enumerate(gates):
    inst = gate_insts[index]
    for pin, connection in gate["pins"].items():
        if pin in ("X", "Y"):
            continue
        iterm = inst.findITerm(pin)
        if "constant" in connection:
            level = "high" if connection["constant"] else "low"
            cluster = spare_cluster(inst)
            net = find_net([name for name, kind in ties[cluster].items() if kind == level][0])
            if iterm.getNet() is None or iterm.getNet().getName() != net.getName():
                connect(iterm, net)
            continue
        name = connection["net"]
        if name in nets:
            connect(iterm, nets[name])
            continue
        if name in cones["cuts"]:
            cut = cones["cuts"][name]
            if "constant" in cut:
                level = "high" if cut["constant"] else "low"
                net = find_net([n for n, kind in ties[spare_cluster(inst)].items() if kind == level][0])
            else:
                net = branch(iterm, [find_net(n) for n in cut["base_nets"]])
            connect(iterm, net)
            continue
        if name not in driver_of:
            sys.exit("patch: net %s has no driver in the patch" % name)
    for pin, connection in gate["pins"].items():
        if pin not in ("X", "Y"):
            continue
        name = connection["net"]
        if name not in nets:
            nets[name] = new_net()
        connect(inst.findITerm(pin), nets[name])
# Inputs that read another gate's output
for index, gate in enumerate(gates):
    inst = gate_insts[index]
    for pin, connection in gate["pins"].items():
        if pin in ("X", "Y") or "net" not in connection:
            continue
        name = connection["net"]
        if name in driver_of and name in nets:
            connect(inst.findITerm(pin), nets[name])

# Tie a pin from the cluster's own ties
# A tie-high that already drives eight pins has no room within the fanout limit, so a spare inverter of the
# cluster, whose input stays on its tie-low, gives the high level instead.
def constant_net(inst, constant, role):
    cluster = spare_cluster(inst)
    level = "high" if constant else "low"
    for name, kind in ties[cluster].items():
        net = find_net(name)
        if kind == level and len(loads(net)) < fanout_limit:
            return net
    if constant:
        inverter = reused("high level " + role)
        if inverter is None:
            inverter, _ = take_spare("sg13g2_inv_1", centre(inst))
        use(inverter, "high level " + role)
        net = new_net()
        connect(inverter.findITerm("Y"), net)
        return net
    sys.exit("patch: no tie-low with room in %s" % cluster)


def register_role(iterm):
    return "%s/%s" % (iterm.getInst().getName(), iterm.getMTerm().getName())


# Connect the register inputs
for net_name, iterms in targets.items():
    for iterm in iterms:
        if net_name in nets:
            connect(iterm, nets[net_name])
        elif net_name in cones["aliases"]:
            alias = cones["aliases"][net_name]
            connect(iterm, nets[alias["net"]] if alias["net"] in nets else
                    nearest_net([find_net(n) for n in cones["cuts"][alias["net"]]["base_nets"]], centre(iterm.getInst())))
        elif net_name in cones["direct"]:
            cut = cones["direct"][net_name]
            inst = iterm.getInst()
            if "constant" in cut:
                net = constant_net(inst, cut["constant"], register_role(iterm))
            else:
                net = branch(iterm, [find_net(n) for n in cut["base_nets"]])
            connect(iterm, net)
        else:
            sys.exit("patch: nothing drives %s" % net_name)

# Splice each added register into a chain of its own clock, beside a flop on an ungated leaf
# The register takes the clock leaf of the flop after it, so that the scan path from its output to that flop's
# scan input sees no skew. The flop before it keeps its load count, since its scan net trades that scan input for
# the mux.
for register, (flop, mux) in sorted(flops.items()):
    root = cones["added"][register]["pins"]["CLK"]
    leaves = {net.getName() for net in leaf_nets[root]}
    best = None
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith("sg13g2_sdf") or flop_domain.get(inst.getName()) != root:
            continue
        clock_net = inst.findITerm("CLK").getNet()
        if clock_net.getName() not in leaves or len(loads(clock_net)) >= fanout_limit:
            continue
        scan_net = inst.findITerm("SCD").getNet()
        drivers = [iterm for iterm in scan_net.getITerms() if iterm.isOutputSignal()]
        if not drivers or not drivers[0].getInst().getMaster().getName().startswith("sg13g2_sdf"):
            continue
        if flop_domain.get(drivers[0].getInst().getName()) != root:
            continue
        score = distance(centre(inst), centre(flop))
        if best is None or score < best[0]:
            best = (score, inst, scan_net, drivers[0].getInst(), clock_net)
    if best is None:
        sys.exit("patch: no chain neighbour on an ungated %s leaf with room" % root)
    _, following, scan_net, previous, leaf = best
    connect(flop.findITerm("CLK"), leaf)
    enable = nearest_net([net for net in block.getNets() if any(
        iterm.getMTerm().getName() == "SCE" for iterm in net.getITerms() if iterm.isInputSignal())], centre(mux))
    connect(mux.findITerm("S"), enable)
    connect(mux.findITerm("A1"), scan_net)
    connect(following.findITerm("SCD"), q_nets[register])
    record["rewired_pins"].append([following.getName(), "SCD"])
    record["registers"][register] = {"flop": flop.getName(), "scan_mux": mux.getName(), "clock": root,
                                     "clock_net": leaf.getName(), "scan_enable_net": enable.getName(),
                                     "chain_after": previous.getName(), "chain_before": following.getName()}
    log("%s clocked from %s (%s), chain %s -> it -> %s, %.0f um away" % (register, leaf.getName(), root,
        previous.getName(), following.getName(), best[0]))


# Buffer the long nets that a spare drives
# A spare gate or flop of the lowest strength can't drive more than about 100 um within rev B's 0.75 ns transition
# limit at the slow corner, so a spare buffer of four times the strength, in the driver's own cluster where it
# is free, takes over the net.
def span(net):
    points = [centre(iterm.getInst()) for iterm in net.getITerms()]
    return half_perimeter(points)


# Take the driver's own cluster's buffer, the strong one first, else a free strong one close by
def own_buffer(driver):
    return find_stage(centre(driver), min(buffer_reach_near, REACH[driver.getMaster().getName()] / 2))


buffer_span = float(os.environ.get("PATCH_BUFFER_SPAN", "150"))
buffer_reach_near = float(os.environ.get("PATCH_BUFFER_NEAR", "180"))
buffered = {entry["net"] for entry in reuse_record["buffers"] if "driver" in entry} if reuse_record else None
for name in sorted(set(record["nets"])):
    net = block.findNet(name)
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if not drivers or not drivers[0].getInst().getName().startswith("spare_"):
        continue
    if drivers[0].getInst().getMaster().getName().startswith("sg13g2_buf") or \
            (drivers[0].getInst().getName() in used and used[drivers[0].getInst().getName()].startswith(("branch", "buffer"))):
        continue
    reach = REACH.get(drivers[0].getInst().getMaster().getName(), buffer_span)
    if (buffered is None and span(net) <= reach) or (buffered is not None and name not in buffered):
        continue
    driver = drivers[0]
    role = "buffer " + name
    if reuse_record is not None:
        stage = reused_stage(role)
    else:
        stage = own_buffer(driver.getInst())
    if stage is None:
        log("%s (%.0f um) driven by %s has no spare buffer near its driver" % (name, span(net),
            driver.getInst().getName()))
        continue
    inner = new_net()
    connect(driver, inner)
    insert_stage(stage, inner, net, role)
    record["buffers"].append({"net": name, "stage": [inst.getName() for inst in stage],
                              "driver": driver.getInst().getName()})
    log("%s (%.0f um) driven by %s through %s, %.0f um from it" % (name, span(net), driver.getInst().getName(),
        " and ".join(inst.getName() for inst in stage), distance(centre(stage[0]), centre(driver.getInst()))))

# Release the wires that cross the used spares' outputs
# The router takes one access point of a pin and can't move held wiring off it, so every other net whose Metal2
# crosses a used spare's output pin is rerouted with the patch.
released = set()
for name in used:
    released |= crossing.get(name, set())
released -= touched
released = {name for name in released if block.findNet(name).getSigType() != "CLOCK"}
touched |= released
record["released"] = sorted(released)
log("%d nets released from the used spares' outputs" % len(released))

# Report the spans of the patch nets
for name in sorted(set(record["nets"])):
    net = block.findNet(name)
    points = [centre(iterm.getInst()) for iterm in net.getITerms()]
    if len(points) < 2:
        continue
    span = max(distance(a, b) for a in points for b in points)
    if span > buffer_reach:
        log("net %s spans %.0f um" % (name, span))

record["touched"] = sorted(touched)
os.makedirs(out, exist_ok=True)
with open(os.path.join(out, "patch.json"), "w") as handle:
    json.dump(record, handle, indent=1, sort_keys=True)
with open(os.path.join(out, "patch_nets.txt"), "w") as handle:
    handle.write("\n".join(sorted(touched)) + "\n")
# Keep what a DEF read back loses: the core area, which it would take from the rows, and the locked placement
# of the macros, which it reads back as firm
core = block.getCoreArea()
with open(os.path.join(out, "core_area.txt"), "w") as handle:
    handle.write("%d %d %d %d\n" % (core.xMin(), core.yMin(), core.xMax(), core.yMax()))
    for inst in block.getInsts():
        if inst.getPlacementStatus() == "LOCKED":
            handle.write("locked %s\n" % inst.getName())
with open(os.path.join(out, "dont_touch.txt"), "w") as handle:
    for inst in block.getInsts():
        if inst.isDoNotTouch():
            handle.write("inst %s\n" % inst.getName())
    for net in block.getNets():
        if net.isDoNotTouch():
            handle.write("net %s\n" % net.getName())
odb.write_db(db, os.path.join(out, "patched.odb"))
log("%d spares used, %d nets touched, wrote %s" % (len(used), len(touched), os.path.join(out, "patched.odb")))
