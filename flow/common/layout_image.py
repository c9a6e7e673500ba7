# ----------------------------------------------------------------------------
# layout_image.py : PNG of a placed DEF through KLayout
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

# Cell names clutter a whole-block view
layout = view.active_cellview().layout()
for cell in layout.each_cell():
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        for shape in list(shapes.each(db.Shapes.STexts)):
            shapes.erase(shape)

# Cells by threshold voltage, SRAMs, blockages, M5 straps and pins
shown = {
    "LVTN.OBS": (0x3060C0, 0),
    "RVTN.OBS": (0xE09020, 0),
    "SLVTN.OBS": (0xD03030, 0),
    "M3.OBS": (0x707070, 0),
    "PLACEMENT_BLK": (0x909090, 5),
    "M5": (0x30A030, 0),
    "M4.PIN": (0x000000, 0),
    "OUTLINE": (0x000000, 1),
}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current().dup()
    name = node.source.split()[0]
    node.visible = name in shown
    if name in shown:
        color, pattern = shown[name]
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = pattern
    view.set_layer_properties(iterator, node)
    iterator.next()

box = layout.top_cell().dbbox()
view.zoom_box(box.enlarged(box.width() * 0.02, box.height() * 0.02))
width = 1600
view.save_image(png, width, int(width * box.height() / box.width()))
