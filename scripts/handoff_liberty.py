# ----------------------------------------------------------------------------
# handoff_liberty.py : hand-off timing view with its SRAM estimate marked
# ----------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lib", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--sram-arcs", required=True)
parser.add_argument("--latency", required=True, help="report_clock_latency of the same session")
parser.add_argument("--sram", default="fakeregfile_64x64")
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.lib).read()

# ============================================================================
# Ports whose arcs rest on the SRAM
# ============================================================================
marked = []
for line in open(args.sram_arcs):
    if line.strip() and not line.startswith("#"):
        marked.append(line.split()[0])

pins = set(re.findall(r'^\s*pin\("([^"]+)"\)', text, re.M))
unknown = [name for name in marked if name not in pins and re.sub(r"\[\d+\]$", "", name) not in pins]
if unknown:
    sys.exit(f"handoff_liberty: {args.lib} has no pin {', '.join(unknown)}")

if marked:
    arcs = (f"The arcs of {', '.join(marked)} start or end at a {args.sram} pin, "
            f"whose view is typical only, and are estimates.")
else:
    arcs = (f"No arc of this model starts or ends at a {args.sram} pin. "
            f"Paths inside the macro through its SRAMs, whose view is typical only, "
            f"were timed with 10% derates and are estimates.")
arcs += (" The clock tree arcs hold the latency to every register, the partitions' own included, "
         "as report_clock_latency gives it.")

# ============================================================================
# Comment and area
# ============================================================================
# write_timing_model gives the cells' area; a hard macro's view takes its
# outline, as in its abstract.
abstract = open(args.lef).read()
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", abstract, re.M)
if not size:
    sys.exit(f"handoff_liberty: no SIZE in {args.lef}")
area = float(size.group(1)) * float(size.group(2))

# The chip's tools match the two views pin by pin
lef_pins = set(re.findall(r"^\s*PIN\s+(\S+)", abstract, re.M))
if lef_pins != pins:
    sys.exit(f"handoff_liberty: pins only in {args.lib}: {sorted(pins - lef_pins)[:5]}, "
             f"only in {args.lef}: {sorted(lef_pins - pins)[:5]}")

text, comments = re.subn(r'^(\s*comment\s*:\s*)"[^"]*"\s*;', lambda m: f'{m.group(1)}"{arcs}";', text, count=1, flags=re.M)
text, areas = re.subn(r"^(\s*area\s*:\s*)[\d.]+", lambda m: f"{m.group(1)}{area:.3f}", text, count=1, flags=re.M)
if comments != 1 or areas != 1:
    sys.exit(f"handoff_liberty: {args.lib} has no library comment or cell area")

# ============================================================================
# Insertion delays
# ============================================================================
# write_timing_model takes the partitions' clock pins as the tree's sinks, so
# its clock tree arcs leave out the partitions' own tree, and the minimum can
# exceed the maximum. They are replaced by the session's latency to every
# register, the partitions' internal latency included.
latency = {}
clock = None
edge = None
for line in open(args.latency):
    match = re.match(r"^Clock (\S+)", line)
    if match:
        clock = match.group(1)
    match = re.match(r"^(rise|fall) -> ", line)
    if match:
        edge = match.group(1)
    match = re.match(r"^\s*([-\d.]+)\s+([-\d.]+)\s+latency\s*$", line)
    if match and clock and edge:
        latency.setdefault(clock, {})[edge] = (float(match.group(1)), float(match.group(2)))


def tree_arc(match, delays):
    low_high = 0 if match.group(1) == "min" else 1
    body = re.sub(r'(cell_rise\(scalar\)\s*\{\s*values\(")[-\d.]+', lambda m: f"{m.group(1)}{delays['rise'][low_high]:.5f}", match.group(0))
    return re.sub(r'(cell_fall\(scalar\)\s*\{\s*values\(")[-\d.]+', lambda m: f"{m.group(1)}{delays['fall'][low_high]:.5f}", body)


insertion = []
for clock, delays in sorted(latency.items()):
    if set(delays) != {"rise", "fall"}:
        sys.exit(f"handoff_liberty: {args.latency} lacks an edge of {clock}")
    block = re.search(r'^\s*pin\("' + re.escape(clock) + r'"\)\s*\{.*?(?=^\s*(pin|bus)\(|\Z)', text, re.M | re.S)
    if not block:
        sys.exit(f"handoff_liberty: {args.lib} has no pin {clock}")
    tree_arcs = r"timing\(\)\s*\{\s*timing_sense\s*:\s*\w+;\s*timing_type\s*:\s*(min|max)_clock_tree_path;.*?cell_fall\(scalar\)\s*\{[^}]*\}"
    new_block, count = re.subn(tree_arcs, lambda m: tree_arc(m, delays), block.group(0), flags=re.S)
    if count != 2:
        sys.exit(f"handoff_liberty: {args.lib} pin {clock} has {count} clock tree arcs, not 2")
    text = text[:block.start()] + new_block + text[block.end():]
    insertion.append(f"{clock} rise {delays['rise'][0]:.1f} to {delays['rise'][1]:.1f} ps, "
                     f"fall {delays['fall'][0]:.1f} to {delays['fall'][1]:.1f} ps")
if not insertion:
    sys.exit(f"handoff_liberty: no clock latency in {args.latency}")

with open(args.out, "w") as out:
    out.write(text)
print(f"handoff: {args.out}, {len(marked)} ports on SRAM arcs, area {area:.3f} um2")
for line in insertion:
    print(f"handoff: {args.out} insertion {line}")

