# ----------------------------------------------------------------
# picture.py  -  layout picture of a placed or routed DEF
# ----------------------------------------------------------------

import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
lef_files = sys.argv[4:]

# ----------------------------------------------------------------
# Layout from LEF and DEF
# ----------------------------------------------------------------

config = db.LEFDEFReaderConfiguration()
config.lef_files = lef_files
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "BLOCKAGE"
config.macro_resolution_mode = 1
options = db.LoadLayoutOptions()
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ----------------------------------------------------------------
# Picture layout: boxes of cells and macros, blockages, straps, pins
# ----------------------------------------------------------------

picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("layout")
die_layer = picture.layer(1, 0)
cell_layer = picture.layer(2, 0)
blockage_layer = picture.layer(3, 0)
macro_layer = picture.layer(4, 0)
strap_layer = picture.layer(5, 0)
pin_layer = picture.layer(6, 0)
label_layer = picture.layer(7, 0)

canvas.shapes(die_layer).insert(top.bbox())
macros = ("RM_IHPSG13",)
fillers = ("sg13g2_fill_", "sg13g2_decap_")
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA") or name.startswith(fillers):
        continue
    if name.startswith(macros):
        canvas.shapes(macro_layer).insert(instance.bbox())
    else:
        canvas.shapes(cell_layer).insert(instance.bbox())

copies = [("BLOCKAGE", blockage_layer), ("TopMetal1", strap_layer),
          ("Metal2.PIN", pin_layer), ("Metal3.PIN", pin_layer)]
for name, target in copies:
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            canvas.shapes(target).insert(top.shapes(index))

# ----------------------------------------------------------------
# View
# ----------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()

styles = [
    ("1/0", 0x404040, 0xffffff, 1, False),
    ("2/0", 0x3070c0, 0x3070c0, 0, False),
    ("3/0", 0xe0a000, 0xe0a000, 5, False),
    ("4/0", 0x202020, 0xa0a0a0, 0, False),
    ("5/0", 0xe8b0b0, 0xe8b0b0, 1, True),
    ("6/0", 0xd00000, 0xd00000, 0, False),
]
for source, frame, fill, pattern, transparent in styles:
    node = lay.LayerPropertiesNode()
    node.source = source
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = pattern
    node.transparent = transparent
    node.width = 1
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
height = round(width * top.dbbox().height() / top.dbbox().width())
view.save_image_with_options(png_file, width, height, 0, 0, 0, top.dbbox().enlarged(5, 5), False)
