# ----------------------------------------------------------------
# eco2_picture.py  -  layout picture with the used spares marked
# ----------------------------------------------------------------

import os
import runpy
import sys

import klayout.db as db
import klayout.lay as lay

# The project's layout picture is drawn first, unchanged, and the spares that
# the change connected are then ringed on top of it
if len(sys.argv) < 5:
    sys.exit("usage: eco2_picture.py DEF PNG WIDTH LEF...")
drawn = runpy.run_path(sys.argv[0].replace("eco2_picture.py", "picture.py"), run_name="__main__")

# A later release rings its own change's spares
prefix = os.environ.get("ECO_NET_PREFIX", "eco2_")
release = os.environ.get("ECO_RELEASE", "1.4")

components = drawn["components"]
used = sorted({member for name, members in drawn["nets"] if name.startswith(prefix)
               for member in members if member.startswith("spare_")})
if not used:
    sys.exit(f"eco2_picture: no spare cell sits on an {prefix} net")

# ----------------------------------------------------------------
# Markers and legend entry
# ----------------------------------------------------------------

ring_colour = 0x00b4d8
rings = drawn["layer"](0xffffff, ring_colour)
labels = drawn["layer"](ring_colour)
ring_size = 40.0
for name in used:
    box = drawn["box_of"](*components[name])
    rings.insert(db.DBox(box.center().x, box.center().y, box.center().x, box.center().y).enlarged(ring_size / 2, ring_size / 2))

legend_size = drawn["legend_size"]
die = drawn["die"]
x = die.left + die.width() / 2
y = drawn["legend_top"] - (drawn["rows"] + 1) * drawn["row_pitch"]
rings.insert(db.DBox(x, y, x + legend_size, y + legend_size))
labels.insert(drawn["text"](f"spare used by release {release} ({len(used)} cells)", legend_size * 0.8,
                            x + legend_size * 1.5, y + legend_size * 0.1))

view = drawn["view"]
for (source, fill, frame), dither, line_width in zip(drawn["styles"][-2:], (1, 0), (3, 1)):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = line_width
    view.insert_layer(view.end_layers(), node)

frame = drawn["frame"]
frame = db.DBox(frame.left, frame.bottom - drawn["row_pitch"], frame.right, frame.top)
width = drawn["width"]
height = round(width * frame.height() / frame.width())
view.save_image_with_options(drawn["png_file"], width, height, 0, 1, 0, frame, False)
print(f"eco2_picture: {len(used)} used spares ringed: {' '.join(used)}")
