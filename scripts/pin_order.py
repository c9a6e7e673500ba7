# ----------------------------------------------------------------------------
# pin_order.py : pin order of the routed pcs_top, edge by edge
# ----------------------------------------------------------------------------
# Run inside OpenROAD: openroad -python -no_init -exit scripts/pin_order.py ...

import argparse
import csv
import re
import sys
import textwrap

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--database", required=True)
parser.add_argument("--rst", required=True)
parser.add_argument("--csv", required=True)
parser.add_argument("--source", required=True, help="run that the database comes from")
args = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, args.database)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = (die.xMax() - die.xMin()) / dbu
height = (die.yMax() - die.yMin()) / dbu

# ============================================================================
# Pins by edge
# ============================================================================
directions = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
edges = {"south": [], "west": [], "east": [], "north": []}
supplies = []
errors = []
for bterm in block.getBTerms():
    name = bterm.getName()
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        errors.append(f"{name} has no pin shape")
        continue
    direction = directions.get(bterm.getIoType(), bterm.getIoType().lower())
    layers = sorted({box.getTechLayer().getName() for box in boxes})
    if bterm.getSigType() in ("POWER", "GROUND"):
        for box in boxes:
            if box.yMin() == die.yMin() and box.yMax() == die.yMax():
                supplies.append((name, direction, box.getTechLayer().getName(),
                                 (box.xMin() + box.xMax()) / 2 / dbu, (box.xMax() - box.xMin()) / dbu))
        continue
    if len(boxes) != 1:
        errors.append(f"{name} has {len(boxes)} pin shapes")
    box = boxes[0]
    x = (box.xMin() + box.xMax()) / 2 / dbu
    y = (box.yMin() + box.yMax()) / 2 / dbu
    touching = []
    if box.yMin() == die.yMin():
        touching.append(("south", x))
    if box.yMax() == die.yMax():
        touching.append(("north", x))
    if box.xMin() == die.xMin():
        touching.append(("west", y))
    if box.xMax() == die.xMax():
        touching.append(("east", y))
    if len(touching) != 1:
        errors.append(f"{name} touches {len(touching)} edges")
        continue
    edge, offset = touching[0]
    edges[edge].append({"pin": name, "direction": direction, "layer": layers[0], "x": x, "y": y, "offset": offset})

if errors:
    sys.exit("pin_order: " + "; ".join(errors))


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


for pins in edges.values():
    pins.sort(key=lambda pin: (pin["offset"], natural(pin["pin"])))
supplies.sort(key=lambda supply: supply[3])

# ============================================================================
# Groups of one port along an edge
# ============================================================================
groups = []
for edge, pins in edges.items():
    for pin in pins:
        port = re.sub(r"\[\d+\]$", "", pin["pin"])
        if groups and groups[-1]["edge"] == edge and groups[-1]["port"] == port:
            group = groups[-1]
            group["count"] += 1
            group["last"] = pin["offset"]
            group["last_pin"] = pin["pin"]
        else:
            groups.append({"edge": edge, "port": port, "direction": pin["direction"], "layer": pin["layer"],
                           "count": 1, "first": pin["offset"], "last": pin["offset"],
                           "first_pin": pin["pin"], "last_pin": pin["pin"]})

# ============================================================================
# CSV
# ============================================================================
with open(args.csv, "w", newline="") as out:
    writer = csv.writer(out)
    writer.writerow(["edge", "index", "pin", "direction", "layer", "x_um", "y_um"])
    for edge, pins in edges.items():
        for index, pin in enumerate(pins):
            writer.writerow([edge, index, pin["pin"], pin["direction"], pin["layer"], f"{pin['x']:.3f}", f"{pin['y']:.3f}"])
    for name, direction, layer, x, strap in supplies:
        writer.writerow(["supply", "", name, direction, layer, f"{x:.3f}", ""])


# ============================================================================
# reStructuredText
# ============================================================================
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def title(text, underline):
    return f"{text}\n{underline * len(text)}"


order = {"south": "west to east", "north": "west to east", "west": "south to north", "east": "south to north"}
lines = [
    f".. Generated by scripts/pin_order.py from {args.source}. Edit the script, not this file.",
    "",
    "=====================",
    "Totanar-PCS Pin Order",
    "=====================",
    "",
    title("1. Pins", "="),
    "",
    textwrap.fill(f"This file is generated by ``scripts/pin_order.py`` from {args.source}. "
                  f"It lists every pin of ``pcs_top`` in order along each edge of the "
                  f"{width:.3f} x {height:.3f} um outline. X and Y are the centre of the pin shape, "
                  f"measured from the outline's origin at its south-west corner.", 79),
    "",
    "The signal pins of each edge are counted below.",
    "",
    table(["Edge", "Pins", "Order"],
          [[edge.capitalize(), len(pins), order[edge]] for edge, pins in edges.items()]),
    "",
    title("2. Ports by Edge", "="),
    "",
    textwrap.fill("Each run of pins of one port along an edge is listed below, with the offset "
                  "along the edge of its first and last pin.", 79),
    "",
    table(["Edge", "Port", "Dir", "Layer", "Pins", "First pin", "Last pin", "From (um)", "To (um)"],
          [[group["edge"].capitalize(), f"``{group['port']}``", group["direction"], group["layer"], group["count"],
            group["first_pin"], group["last_pin"], f"{group['first']:.3f}", f"{group['last']:.3f}"]
           for group in groups]),
    "",
]
section = 3
for edge, pins in edges.items():
    if not pins:
        continue
    lines += [
        title(f"{section}. {edge.capitalize()} Edge", "="),
        "",
        f"The pins of the {edge} edge are listed below from {order[edge]}.",
        "",
        table(["#", "Pin", "Dir", "Layer", "X (um)", "Y (um)"],
              [[index, pin["pin"], pin["direction"], pin["layer"], f"{pin['x']:.3f}", f"{pin['y']:.3f}"]
               for index, pin in enumerate(pins)]),
        "",
    ]
    section += 1
lines += [
    title(f"{section}. Supply Pins", "="),
    "",
    textwrap.fill("The supply pins are straps over the whole height of the outline, listed below "
                  "from west to east.", 79),
    "",
    table(["Pin", "Dir", "Layer", "Centre X (um)", "Width (um)"],
          [[name, direction, layer, f"{x:.3f}", f"{strap:.3f}"] for name, direction, layer, x, strap in supplies]),
    "",
]
with open(args.rst, "w") as out:
    out.write("\n".join(lines))

counts = ", ".join(f"{edge} {len(pins)}" for edge, pins in edges.items())
print(f"pin_order: {args.rst}, {args.csv}: {counts}, supply {len(supplies)}")
