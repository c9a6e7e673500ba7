# ----------------------------------------------------------------------------
# gds.py : GDS from the final DEF and the kit's cell layouts
# ----------------------------------------------------------------------------

import re
import sys

import pya

# ============================================================================
# Layout from the DEF
# ============================================================================
# The technology's own LEF list counts from the DEF's folder, so every LEF is
# given here by its full path, or the DEF would lose its vias with only a
# warning.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(layout_def, options)
top_index = layout.cell(top).cell_index()

# Cell views from the LEFs are emptied and filled again from the kit's GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for stream in gds.split():
    layout.read(stream)

# ============================================================================
# Checks
# ============================================================================
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

errors = 0
allowed = re.compile(allow_empty) if allow_empty else None
for cell in result.each_cell():
    if cell.name == top:
        continue
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout in the kit and stays empty")
        else:
            print(f"gds: {cell.name} has no layout")
            errors += 1
    if cell.parent_cells() == 0:
        print(f"gds: {cell.name} is not placed in {top}")
        errors += 1

result.write(out)
print(f"gds: {out} written, {errors} errors")
sys.exit(1 if errors else 0)
