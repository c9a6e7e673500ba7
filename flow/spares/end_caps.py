# ----------------------------------------------------------------------------
# end_caps.py : M2 end-caps on the tie nets' lone V1 cuts
# ----------------------------------------------------------------------------

import os
import sys

import odb

environment = os.environ
target_db = odb.dbDatabase.create()
odb.read_db(target_db, environment["INPUT_DB"])
target = target_db.getChip().getBlock()
target_tech = target_db.getTech()
ties = [net for net in target.getNets() if net.getName().startswith("spare_")]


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
# M2 end-caps on lone V1 cuts
# ============================================================================
# The router stacks V1 and V2 on a pin with only the vias' own M2 pads, 5 nm
# beyond the cut, and the kit's deck wants M2 past that on one side. Such a
# pad is lengthened along its track to the side with more room.
end_cap = int(environment["END_CAP"])
clearance = int(environment["END_CAP_CLEARANCE"])
m2 = target_tech.findLayer("M2")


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


bins = {}


def add_m2(rect, owner):
    for column in range(rect[0] // 1000, rect[2] // 1000 + 1):
        bins.setdefault(column, []).append((rect, owner))


for net in target.getNets():
    for special in net.getSWires():
        for box in special.getWires():
            if not box.isVia() and box.getTechLayer() == m2:
                add_m2((box.xMin(), box.yMin(), box.xMax(), box.yMax()), net.getName())
    wire = net.getWire()
    if wire is None:
        continue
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
                    if box.getTechLayer() == m2:
                        add_m2((x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()), net.getName())
            elif shape.getTechLayer() == m2:
                add_m2((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), net.getName())
    for layer_name, x0, y0, x1, y1 in wire_rects(wire):
        if layer_name == "M2":
            add_m2((x0, y0, x1, y1), net.getName())


def gap(a, b):
    return max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3], 0)


patched = 0
for net in ties:
    target_net = net
    caps = []
    via_points = []
    paths = odb.dbWirePathItr()
    paths.begin(target_net.getWire())
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia() and shape.getTechVia() and shape.getTechVia().getName() == "VIA12":
                via_points.append(tuple(shape.getViaXY()))
    for cx, cy in via_points:
        cut = next(box for box in target_tech.findVia("VIA12").getBoxes() if box.getTechLayer().getType() == "CUT")
        cut = (cx + cut.xMin(), cy + cut.yMin(), cx + cut.xMax(), cy + cut.yMax())
        own = [rect for column in range(cut[0] // 1000 - 1, cut[2] // 1000 + 2) for rect, owner in bins.get(column, [])
               if owner == net.getName() and rect[1] <= cut[1] and rect[3] >= cut[3] and rect[0] <= cut[2] and rect[2] >= cut[0]]
        reach = max([max(rect[2] - cut[2], cut[0] - rect[0]) for rect in own] or [0])
        if reach >= end_cap:
            continue
        # The cap may come no nearer another net's M2 than the pad already is,
        # unless it keeps the clearance.
        pad = (cut[0] - 5, cut[1] - 5, cut[2] + 5, cut[3] + 5)
        best = None
        for side in (1, -1):
            patch = (cut[0] - 5, cut[1] - 5, cut[2] + end_cap, cut[3] + 5) if side > 0 else \
                    (cut[0] - end_cap, cut[1] - 5, cut[2] + 5, cut[3] + 5)
            others = [rect for column in range(patch[0] // 1000 - 1, patch[2] // 1000 + 2)
                      for rect, owner in bins.get(column, []) if owner != net.getName()]
            closer = [rect for rect in others if gap(patch, rect) < min(clearance, gap(pad, rect))]
            room = min([gap(patch, rect) for rect in others] or [10 ** 6])
            if not closer and (best is None or room > best[0]):
                best = (room, patch)
        if best is None:
            sys.exit(f"ties: no room for an M2 end-cap at V1 ({cx}, {cy}) of {net.getName()}")
        caps.append((cx, cy, best[1]))
        add_m2(best[1], net.getName())
    if caps:
        encoder = odb.dbWireEncoder()
        encoder.append(target_net.getWire())
        for cx, cy, patch in caps:
            encoder.newPath(m2, "ROUTED")
            encoder.addPoint(cx, cy)
            encoder.addRect(patch[0] - cx, patch[1] - cy, patch[2] - cx, patch[3] - cy)
        encoder.end()
        patched += len(caps)
print(f"ties: {patched} lone V1 cuts given an M2 end-cap of {end_cap} nm")


# ============================================================================
# Overlap with existing wiring
# ============================================================================
# A tie shape that touches another net's wiring on M1 to M4, edges included,
# is a short that
# the scratch route did not see, and the step fails on it.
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
    if net.getName().startswith("spare_") or net.getWire() is None:
        continue
    for shape in all_shapes(net.getWire()):
        if shape[0] in layers:
            for column in range(shape[1] // 2000, shape[3] // 2000 + 1):
                existing.setdefault((shape[0], column), []).append((shape, net.getName()))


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

overlaps = []
for net in ties:
    for shape in pin_shapes(target.findNet(net.getName())) + all_shapes(net.getWire()):
        for column in range((shape[1] - 50) // 2000, (shape[3] + 50) // 2000 + 1):
            for other, owner in existing.get((shape[0], column), []):
                if too_close(shape, other):
                    overlaps.append(f"{net.getName()} and {owner} on {shape[0]} at ({shape[1]}, {shape[2]})")
print(f"ties: {len(overlaps)} tie shapes touch other nets' wiring")
if overlaps:
    sys.exit("ties: " + "; ".join(sorted(set(overlaps))[:10]))

odb.write_db(target_db, environment["OUTPUT_DB"])
