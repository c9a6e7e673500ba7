# ----------------------------------------------------------------------------
# eco_image.py : PNG of a routed DEF with the ECO's cells marked
# ----------------------------------------------------------------------------

import klayout.db as db
import klayout.lay as lay

config = db.LEFDEFReaderConfiguration()
config.lef_files = lefs.split()
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1000/0)"
options = db.LoadLayoutOptions()
options.lefdef_config = config

view = lay.LayoutView(True)
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false")):
    view.set_config(key, value)
view.load_layout(globals()["def"], options, True)
view.max_hier()

layout = view.active_cellview().layout()
for cell in layout.each_cell():
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        for shape in list(shapes.each(db.Shapes.STexts)):
            shapes.erase(shape)

# Fill would cover the rows at this scale
top = layout.top_cell()
fill = [instance for instance in top.each_inst() if instance.cell.name.startswith("FILLER")]
for instance in fill:
    instance.delete()

# Added cells as marks of at least 1.2 um, on a layer of their own
marks = layout.layer(db.LayerInfo(2000, 0, "ECO"))
added = 0
with open(report) as lines:
    for line in lines:
        fields = line.split()
        if not fields or fields[0] != "added":
            continue
        xmin, ymin, xmax, ymax = (float(value) for value in fields[3:7])
        cx, cy = (xmin + xmax) / 2, (ymin + ymax) / 2
        half_width = max(xmax - xmin, 1.2) / 2
        half_height = max(ymax - ymin, 1.2) / 2
        top.shapes(marks).insert(db.DBox(cx - half_width, cy - half_height, cx + half_width, cy + half_height))
        added += 1

shown = {
    "OUTLINE": (0x404040, 1),
    "LVTN.OBS": (0x9DB4D8, 0),
    "RVTN.OBS": (0xE0C088, 0),
    "SLVTN.OBS": (0xD89A9A, 0),
    "M3.OBS": (0x909090, 0),
    "M4.PIN": (0x000000, 0),
    "ECO": (0xE00000, 0),
}
view.add_missing_layers()
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current().dup()
    name = node.source.split()[0].split("@")[0]
    node.visible = name in shown
    if name in shown:
        color, pattern = shown[name]
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = pattern
    view.set_layer_properties(iterator, node)
    iterator.next()

box = top.dbbox()
view.zoom_box(box.enlarged(box.width() * 0.02, box.height() * 0.02))
width = 1200
view.save_image(png, width, int(width * box.height() / box.width()))
print("eco_image: %d fill cells hidden, %d added cells marked in %s" % (len(fill), added, png))
