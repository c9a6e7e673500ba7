# ----------------------------------------------------------------------------
# route_ties.py : spare tie nets routed with every other net held
# ----------------------------------------------------------------------------

import os
import re
import sys

import odb
from openroad import Design, Tech

environment = os.environ
threads = int(environment["THREADS"])
bottom_layer = environment["ROUTE_BOTTOM"]
top_layer = environment["ROUTE_TOP"]
work = environment["WORK"]


def is_tie(net):
    return net.getName().startswith("spare_")


# A refused site is kept out of the next placement, and only the spares that
# stood on refused sites are placed again; every other spare keeps its site.
def refuse(refused, flagged):
    with open(environment["FLAGGED_TIES"], "w") as output:
        for name in sorted(flagged):
            output.write(name + "\n")
    with open(environment["REFUSED_SITES"], "a") as output:
        for entry in sorted(refused):
            output.write(" ".join(str(value) for value in entry[1:]) + "\n")
    moved = sorted({entry[0] for entry in refused})
    with open(environment["MOVED_SPARES"], "w") as output:
        for name in moved:
            output.write(name + "\n")
    print(f"ties: {len(refused)} spare sites refused, {len(moved)} spares placed again")
    sys.exit(3)


# Patches follow the last point of their path. The decoder's getRect takes
# output arguments that Python cannot pass, so the four offsets are read from
# the wire's data after the opcode.
def wire_rects(wire):
    rects = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer, point = None, (0, 0)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
        elif opcode == odb.dbWireDecoder.POINT:
            point = tuple(decoder.getPoint())
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = tuple(decoder.getPoint_ext()[:2])
        elif opcode == odb.dbWireDecoder.RECT:
            index = decoder.getJunctionId()
            x0, y0, x1, y1 = (wire.getData(index + offset) for offset in range(4))
            rects.append((layer.getName(), point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1))
        opcode = decoder.next()
    return rects


def copy_wire(source_net, target_net, target):
    target_tech = target.getTech()
    source_wire = source_net.getWire()
    decoder = odb.dbWireDecoder()
    decoder.begin(source_wire)
    wire = odb.dbWire_create(target_net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode == odb.dbWireDecoder.PATH:
            layer = target_tech.findLayer(decoder.getLayer().getName())
            encoder.newPath(layer, decoder.getWireType())
        elif opcode == odb.dbWireDecoder.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = target_tech.findVia(decoder.getTechVia().getName())
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif opcode == odb.dbWireDecoder.VIA:
            via = target.findVia(decoder.getVia().getName())
            if via is None:
                sys.exit(f"ties: via {decoder.getVia().getName()} is not in the placed database")
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
        elif opcode == odb.dbWireDecoder.RECT:
            index = decoder.getJunctionId()
            encoder.addRect(*(source_wire.getData(index + offset) for offset in range(4)))
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            instance = target.findInst(iterm.getInst().getName())
            encoder.addITerm(instance.findITerm(iterm.getMTerm().getName()))
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(target.findBTerm(decoder.getBTerm().getName()))
        else:
            sys.exit(f"ties: wire opcode {opcode} of {source_net.getName()} is not copied")
        opcode = decoder.next()
    encoder.end()


def wire_shapes(wire):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            layer = shape.getTechVia().getName() if shape.isVia() and shape.getTechVia() else \
                shape.getTechLayer().getName() if shape.getTechLayer() else "via"
            shapes.append((layer, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return sorted(shapes)


# ============================================================================
# Scratch session from the DEF
# ============================================================================
tech = Tech()
for lef in environment["LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(environment["PLACED_DEF"])
block = design.getBlock()
design.evalTclString(f"set_thread_count {threads}")

# ============================================================================
# Scratch design cut down to the clusters
# ============================================================================
# Only cells and wiring near a cluster matter to its tie net, and the router's
# passes over the whole die are slow, so everything farther away goes.
ties = [net for net in block.getNets() if is_tie(net)]
margin = int(float(environment["ROUTE_MARGIN"]) * block.getDbUnitsPerMicron())
guard = int(0.2 * block.getDbUnitsPerMicron())
windows = []
for net in ties:
    xs, ys = [], []
    for iterm in net.getITerms():
        inst_box = iterm.getInst().getBBox()
        xs += [inst_box.xMin(), inst_box.xMax()]
        ys += [inst_box.yMin(), inst_box.yMax()]
    windows.append((min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin))


def near(x0, y0, x1, y1):
    return any(x1 >= w[0] and x0 <= w[2] and y1 >= w[1] and y0 <= w[3] for w in windows)


# ============================================================================
# Ties kept from the round before
# ============================================================================
# A tie that passed every check in the round before, and none of whose
# spares moved, keeps its route: rerouting it would give it new via pads,
# some of them too close to other nets' pads, which the router does not
# judge against the held special wiring.
moved = set()
if os.path.exists(environment["MOVED_SPARES"]):
    with open(environment["MOVED_SPARES"]) as listing:
        moved = {line.strip() for line in listing if line.strip()}
flagged = set()
if os.path.exists(environment["FLAGGED_TIES"]):
    with open(environment["FLAGGED_TIES"]) as listing:
        flagged = {line.strip() for line in listing if line.strip()}
previous_db = None
kept_ties = {}
if os.path.exists(environment["PREVIOUS_TIES"]):
    previous_db = odb.dbDatabase.create()
    odb.read_db(previous_db, environment["PREVIOUS_TIES"])
    previous = previous_db.getChip().getBlock()
    def members_of(net):
        return {(iterm.getInst().getName(), iterm.getMTerm().getName(), tuple(iterm.getInst().getLocation()),
                 iterm.getInst().getOrient(), iterm.getInst().getMaster().getName()) for iterm in net.getITerms()}

    for net in ties:
        old_net = previous.findNet(net.getName())
        if old_net is None or old_net.getWire() is None or net.getName() in flagged:
            continue
        members = members_of(net)
        if {member[0] for member in members} & moved:
            continue
        if members_of(old_net) == members:
            kept_ties[net.getName()] = old_net
print(f"ties: {len(kept_ties)} ties keep their routes from the round before")

# ============================================================================
# Existing wiring held as special wiring
# ============================================================================
# The router moves neighbours aside, clock trunks included, whatever their
# wire type. As special nets their shapes near a cluster are fixed, and
# routing obstructions in their place took the router past 47 GB on the lane.
block_tech = block.getTech()
held = 0
for net in block.getNets():
    if net.isSpecial() or (is_tie(net) and net.getName() not in kept_ties):
        continue
    wire = kept_ties[net.getName()].getWire() if is_tie(net) else net.getWire()
    if wire is None:
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if not near(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()):
                continue
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() or shape.getVia()
                odb.dbSBox_create(special, via, x, y, "NONE")
            else:
                odb.dbSBox_create(special, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
    for layer_name, x0, y0, x1, y1 in wire_rects(wire):
        if near(x0, y0, x1, y1):
            odb.dbSBox_create(special, block_tech.findLayer(layer_name), x0, y0, x1, y1, "NONE")
    if not is_tie(net):
        odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print(f"ties: {held} nets held as special wiring, {len(ties)} tie nets to route")

removed_cells = 0
for inst in list(block.getInsts()):
    box = inst.getBBox()
    if not near(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
        odb.dbInst_destroy(inst)
        removed_cells += 1
print(f"ties: {removed_cells} cells away from the clusters left out of the scratch design")

# ============================================================================
# Tie nets
# ============================================================================
design.evalTclString(f"set_routing_layers -signal {bottom_layer}-{top_layer}")
design.evalTclString(f"global_route -allow_congestion -congestion_report_file {work}/ties_congestion.rpt")
route_options = environment.get("ROUTE_OPTIONS", "")
design.evalTclString(f"detailed_route -output_drc {work}/ties_drc.rpt -verbose 1 {route_options}")
# Kept ties get their wires back as regular wiring, and every tie's route is
# kept for the round after.
for name, old_net in kept_ties.items():
    net = block.findNet(name)
    for special in list(net.getSWires()):
        odb.dbSWire_destroy(special)
    net.clearSpecial()
    copy_wire(old_net, net, block)
odb.write_db(block.getDataBase(), environment["PREVIOUS_TIES"])

# Markers without a tie net, such as the minimum area of an unread port's
# pin, stand in release 1.1 too and are reported apart.
with open(f"{work}/ties_drc.rpt") as report:
    markers = report.read().split("violation type: ")[1:]
tie_markers = [marker for marker in markers if "net:spare_" in marker]
violations = len(tie_markers)
print(f"ties: {violations} violations on tie nets after detailed routing, "
      f"{len(markers) - violations} on release 1.1 nets alone")

# The sites of the spares next to each violation are refused, so that the
# next placement takes other free sites.
if violations:
    spares = [inst for inst in block.getInsts() if inst.getName().startswith("spare_")]
    refused = set()
    reach = int(1.0 * block.getDbUnitsPerMicron())
    for marker in tie_markers:
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", marker)
        x0, y0, x1, y1 = (round(float(value) * block.getDbUnitsPerMicron()) for value in box.groups())
        near_spares = []
        for inst in spares:
            box = inst.getBBox()
            gap = max(box.xMin() - x1, x0 - box.xMax(), 0) + max(box.yMin() - y1, y0 - box.yMax(), 0)
            near_spares.append((gap, inst.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        near_spares.sort()
        for entry in near_spares:
            if entry[0] <= reach or entry is near_spares[0]:
                refused.add(entry[1:])
    marker_refused = refused
marker_flagged = {name for marker in tie_markers for name in re.findall(r"net:(spare_c\d+_\d+_lo)", marker)}
if not violations:
    marker_refused = set()

# ============================================================================
# Wires copied into the placed database
# ============================================================================
target_db = odb.dbDatabase.create()
odb.read_db(target_db, environment["PLACED_DB"])
target = target_db.getChip().getBlock()
target_tech = target_db.getTech()


copied = 0
escapes = []
for net in ties:
    if net.getWire() is None:
        if violations:
            marker_flagged.add(net.getName())
            continue
        sys.exit(f"ties: {net.getName()} has no wire")
    target_net = target.findNet(net.getName())
    if target_net is None or target_net.getWire() is not None:
        sys.exit(f"ties: {net.getName()} is missing or already routed in the placed database")
    copy_wire(net, target_net, target)
    shapes = wire_shapes(net.getWire()) + wire_rects(net.getWire())
    if shapes != wire_shapes(target_net.getWire()) + wire_rects(target_net.getWire()):
        sys.exit(f"ties: the copy of {net.getName()} differs from its route")

    # Wiring beyond the cut-down scratch design was not seen by the router.
    # Every cell and wire shape that reaches into a window is kept whole, so
    # a tie shape 0.2 um inside its window (more than any spacing rule of M2
    # to M4) clears everything that the router did not see.
    window = windows[ties.index(net)]
    inside = (window[0] + guard, window[1] + guard, window[2] - guard, window[3] - guard)
    outside = [shape for shape in shapes
               if shape[1] < inside[0] or shape[2] < inside[1] or shape[3] > inside[2] or shape[4] > inside[3]]
    if outside:
        print(f"ties: {net.getName()} leaves the part of the design kept around its cluster")
        escapes.append((net.getName(), outside))
    copied += 1

# A tie that leaves its part of the design may cross wiring that the router
# did not see: the spare of that tie nearest each such shape is refused.
if escapes:
    refused = set()
    for name, outside in escapes:
        members = [iterm.getInst() for iterm in target.findNet(name).getITerms()]
        for _, x0, y0, x1, y1 in outside:
            nearest = min(members, key=lambda inst: max(inst.getBBox().xMin() - x1, x0 - inst.getBBox().xMax(), 0)
                          + max(inst.getBBox().yMin() - y1, y0 - inst.getBBox().yMax(), 0))
            box = nearest.getBBox()
            refused.add((nearest.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    escape_refused = refused
else:
    escape_refused = set()

# ============================================================================
# Overlap with existing wiring
# ============================================================================
# The router does not see every held wire, as where one crosses a spare's pin
# under its access via. A spare next to an overlap gives up its site.
def all_shapes(wire):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() or shape.getVia()
                for box in via.getBoxes():
                    shapes.append((box.getTechLayer().getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
            else:
                shapes.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer, point = None, (0, 0)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION):
            layer = decoder.getLayer()
        elif opcode == odb.dbWireDecoder.POINT:
            point = tuple(decoder.getPoint())
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = tuple(decoder.getPoint_ext()[:2])
        elif opcode == odb.dbWireDecoder.RECT:
            index = decoder.getJunctionId()
            x0, y0, x1, y1 = (wire.getData(index + offset) for offset in range(4))
            shapes.append((layer.getName(), point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1))
        opcode = decoder.next()
    return shapes


layers = ("M1", "V1", "M2", "V2", "M3", "V3", "M4")
existing = {}
for net in target.getNets():
    if is_tie(net) or net.getWire() is None:
        continue
    for shape in all_shapes(net.getWire()):
        if shape[0] in layers:
            for column in range(shape[1] // 2000, shape[3] // 2000 + 1):
                existing.setdefault((shape[0], column), []).append(shape)


# Spare pins on M2, such as a flop's data and scan pins, are part of the tie.
def pin_shapes(net):
    shapes = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        x, y = inst.getLocation()
        height = inst.getMaster().getHeight()
        flipped = inst.getOrient() == "MX"
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is None or layer.getName() not in layers:
                    continue
                y0 = height - box.yMax() if flipped else box.yMin()
                y1 = height - box.yMin() if flipped else box.yMax()
                shapes.append((layer.getName(), x + box.xMin(), y + y0, x + box.xMax(), y + y1))
    return shapes



# Contact on any layer is a short. On M2 to M4 a tie must also keep the
# kit's spacing, side to side and corner to corner (M2 and M3 18 and 20 nm,
# M4 24 and 48 nm), which the scratch router did not check against the
# wiring that it overlooked.
SPACING = {"M2": (18, 20), "M3": (18, 20), "M4": (24, 48)}


def too_close(shape, other):
    dx = max(other[1] - shape[3], shape[1] - other[3], 0)
    dy = max(other[2] - shape[4], shape[2] - other[4], 0)
    if shape[0] not in SPACING:
        return other[1] <= shape[3] and other[3] >= shape[1] and other[2] <= shape[4] and other[4] >= shape[2]
    side, corner = SPACING[shape[0]]
    if dx > 0 and dy > 0:
        return dx * dx + dy * dy < corner * corner
    return max(dx, dy) < side

# Ties kept from an earlier round were special wiring while the others were
# routed, so ties are also checked against each other. A tie that comes too
# close refuses its nearest spare; of two ties, the one routed in this round
# (both, if both were kept).
tie_shapes = {}
tie_index = {}
for net in ties:
    target_net = target.findNet(net.getName())
    tie_shapes[net.getName()] = pin_shapes(target_net) + (all_shapes(target_net.getWire()) if target_net.getWire() else [])
    for shape in tie_shapes[net.getName()]:
        for column in range(shape[1] // 2000, shape[3] // 2000 + 1):
            tie_index.setdefault((shape[0], column), []).append((shape, net.getName()))

overlaps = []
for net in ties:
    name = net.getName()
    for shape in tie_shapes[name]:
        for column in range((shape[1] - 50) // 2000, (shape[3] + 50) // 2000 + 1):
            for other in existing.get((shape[0], column), []):
                if too_close(shape, other):
                    overlaps.append((shape[1:], name))
            for other, other_name in tie_index.get((shape[0], column), []):
                if other_name != name and too_close(shape, other) \
                        and (name not in kept_ties or other_name in kept_ties):
                    overlaps.append((shape[1:], name))
overlaps = sorted(set(overlaps))
print(f"ties: {len(overlaps)} tie shapes touch other nets' wiring")
if overlaps:
    spares = [inst for inst in target.getInsts() if inst.getName().startswith("spare_")]
    refused = set()
    for (x0, y0, x1, y1), _ in overlaps:
        nearest = min(spares, key=lambda inst: max(inst.getBBox().xMin() - x1, x0 - inst.getBBox().xMax(), 0)
                      + max(inst.getBBox().yMin() - y1, y0 - inst.getBBox().yMax(), 0))
        box = nearest.getBBox()
        refused.add((nearest.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    overlap_refused = refused
else:
    overlap_refused = set()

# Every failing tie is routed again in the next round, and the spares next to
# each failure are placed again.
if violations or escapes or overlaps:
    refuse(marker_refused | escape_refused | overlap_refused,
           marker_flagged | {name for name, _ in escapes} | {name for _, name in overlaps})

odb.write_db(target_db, environment["OUTPUT_DB"])
print(f"ties: {copied} tie nets routed and copied into {environment['OUTPUT_DB']}")
