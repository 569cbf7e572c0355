# ----------------------------------------------------------------
# clock_picture.py  -  clock tree flylines and cells by domain
# ----------------------------------------------------------------

import re
import sys

import klayout.db as db
import klayout.lay as lay

# ----------------------------------------------------------------
# Domains
# ----------------------------------------------------------------

# Gated domains keep the unit colours of the layout picture. The MAC stream
# shares the deframer's unit there, so it takes a colour of its own here.
domains = {
    # key          legend                    colour
    "front_end":  ("Front end gate",         0xe07b00),
    "search":     ("Search gate",            0x2f6fc0),
    "tracking":   ("Tracking gate",          0x2e9e45),
    "deframer":   ("Deframer gate",          0x8e44ad),
    "mac_stream": ("MAC stream gate",        0xd6549b),
    "core_clk":   ("core_clk ungated",       0x202020),
    "adc_clk":    ("adc_clk ungated",        0x8a4b00),
    "fab_clk":    ("fab_clk",                0xd02b2b),
}

segment_file, png_file, width, title = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]

# ----------------------------------------------------------------
# Segments
# ----------------------------------------------------------------

die = None
macros = []
loads = []
cells = []
for number, line in enumerate(open(segment_file), 1):
    words = line.split()
    if not words or words[0].startswith("#"):
        continue
    try:
        if words[0] == "die":
            die = db.DBox(*map(float, words[1:5]))
        elif words[0] == "macro":
            macros.append(db.DBox(*map(float, words[2:6])))
        elif words[0] == "load":
            domain, kind = words[1:3]
            x0, y0, x1, y1 = map(float, words[3:7])
            loads.append((domain, kind, db.DEdge(x0, y0, x1, y1)))
        elif words[0] == "cell":
            domain, kind, master = words[1:4]
            cells.append((domain, kind, master, float(words[4]), float(words[5])))
        else:
            raise ValueError(words[0])
        if words[1] not in domains and words[0] in ("load", "cell"):
            raise ValueError(f"domain {words[1]}")
    except (ValueError, IndexError) as error:
        sys.exit(f"clock_picture: {segment_file} line {number} not understood ({error}): {line.strip()}")

if die is None or len(macros) != 6 or not loads:
    sys.exit(f"clock_picture: {segment_file} has no die, {len(macros)} SRAMs or no clock load")

# ----------------------------------------------------------------
# Counts by domain
# ----------------------------------------------------------------

def drive(master):
    found = re.search(r"_(\d+)$", master)
    return int(found.group(1)) if found else 0

buffers = {key: {} for key in domains}
gates = dict.fromkeys(domains, 0)
sinks = dict.fromkeys(domains, 0)
for domain, kind, master, x, y in cells:
    if kind == "gate":
        gates[domain] += 1
    else:
        buffers[domain][drive(master)] = buffers[domain].get(drive(master), 0) + 1
for domain, kind, edge in loads:
    if kind == "sink":
        sinks[domain] += 1

drives = sorted({size for counts in buffers.values() for size in counts}, reverse=True)
buffer_total = sum(sum(counts.values()) for counts in buffers.values())
totals = {size: sum(counts.get(size, 0) for counts in buffers.values()) for size in drives}
mix = ", ".join(f"{totals[size]:,} of drive {size}" for size in drives)

for key, (legend, colour) in domains.items():
    print(f"clock_picture: {legend:18s} {sum(buffers[key].values()):5d} buffers  {gates[key]:3d} gates  "
          f"{sinks[key]:5d} sinks  by drive {dict(sorted(buffers[key].items(), reverse=True))}")
print(f"clock_picture: {buffer_total} buffers and inverters, {mix}")

# ----------------------------------------------------------------
# Picture layout
# ----------------------------------------------------------------

picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("clock_tree")
styles = []

def layer(fill, frame=None, line_width=1):
    index = picture.layer(len(styles) + 1, 0)
    styles.append((f"{len(styles) + 1}/0", fill, fill if frame is None else frame, line_width))
    return canvas.shapes(index)

def tint(colour, share):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    mixed = [round(channel + (255 - channel) * share) for channel in channels]
    return (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]

# Capitals of KLayout's own font are 0.7 units tall
def text(string, height, x, y, anchor="left"):
    region = db.TextGenerator.default_generator().text(string, picture.dbu, height / 0.7)
    box = region.bbox()
    shift = {"left": 0, "centre": -box.width() // 2, "right": -box.width()}[anchor]
    return region.moved(round(x / picture.dbu) + shift - box.left, round(y / picture.dbu) - box.bottom)

# The view draws each layer over the ones before it. Flylines to registers
# and SRAMs are pale and thin, so that the tree's own branches stand out.
order = sorted(domains, key=lambda key: key == "core_clk")
die_shapes = layer(0xffffff, 0x404040)
macro_shapes = layer(0xd4d4d4, 0x9a9a9a)
leaf_shapes = {key: layer(tint(domains[key][1], 0.55)) for key in order}
branch_shapes = {key: layer(domains[key][1], line_width=2) for key in order}
buffer_shapes = {key: layer(domains[key][1], 0x202020) for key in order}
gate_shapes = {key: layer(domains[key][1], 0x000000, 2) for key in order}
key_shapes = layer(0xa0a0a0, 0x202020)
dark_text = layer(0x202020)

die_shapes.insert(die)
for box in macros:
    macro_shapes.insert(box)

# Flylines
for domain, kind, edge in loads:
    if kind in ("buffer", "inverter", "gate"):
        branch_shapes[domain].insert(edge)
    else:
        leaf_shapes[domain].insert(edge)

# Buffers and inverters grow with their drive, gates are larger still
gate_size = 24.0

def buffer_size(size):
    return 4.0 + 0.5 * size

for domain, kind, master, x, y in cells:
    size = gate_size if kind == "gate" else buffer_size(drive(master))
    shapes = gate_shapes if kind == "gate" else buffer_shapes
    shapes[domain].insert(db.DBox(x, y, x, y).enlarged(size / 2, size / 2))

# Caption over the die
title_size = 34.0
note_size = 24.0
note = f"{buffer_total:,} buffers and inverters, {sum(gates.values())} gates, {sum(sinks.values()):,} sinks"
dark_text.insert(text(title, title_size, die.left, die.top + 30.0 + note_size + 20.0))
dark_text.insert(text(note, note_size, die.left, die.top + 30.0))
frame_top = die.top + 30.0 + note_size + 20.0 + title_size + 25.0

# Table under the die, one row a domain. The font's zero looks like an
# eight at this size, so a zero count is left blank.
row_size = 24.0
row_pitch = 40.0
swatch = 24.0
name_width = 380.0
header_size = 20.0
columns = ["buffers"] + [f"drive {size}" for size in drives] + ["gates", "sinks"]
column_pitch = min(200.0, (die.width() - name_width) / len(columns))
column_right = [die.left + name_width + (index + 1) * column_pitch for index in range(len(columns))]
y = die.bottom - 30.0 - row_pitch
for label, right in zip(columns, column_right):
    dark_text.insert(text(label, header_size, right, y, "right"))
for key in domains:
    y -= row_pitch
    counts = buffers[key]
    values = [sum(counts.values())] + [counts.get(size, 0) for size in drives] + [gates[key], sinks[key]]
    buffer_shapes[key].insert(db.DBox(die.left, y - 1.0, die.left + swatch, y - 1.0 + swatch))
    dark_text.insert(text(domains[key][0], row_size, die.left + swatch * 1.6, y))
    for value, right in zip(values, column_right):
        if value:
            dark_text.insert(text(f"{value:,}", row_size, right, y, "right"))

# Key to the marks
y -= row_pitch * 1.5
x = die.left
for size in (4, 8, 16):
    side = buffer_size(size)
    key_shapes.insert(db.DBox(x, y + row_size / 2, x, y + row_size / 2).enlarged(side / 2, side / 2))
    dark_text.insert(text(f"drive {size}", row_size, x + side / 2 + 10.0, y))
    x += 220.0
key_shapes.insert(db.DBox(x, y + row_size / 2, x, y + row_size / 2).enlarged(gate_size / 2, gate_size / 2))
dark_text.insert(text("gate", row_size, x + gate_size / 2 + 10.0, y))
dark_text.insert(text("thick lines feed clock cells", row_size, x + 200.0, y))
frame_bottom = y - 25.0

# ----------------------------------------------------------------
# View
# ----------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for source, fill, frame, line_width in styles:
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0
    node.width = line_width
    view.insert_layer(view.end_layers(), node)

frame = db.DBox(die.left - 30.0, frame_bottom, die.right + 30.0, frame_top)
height = round(width * frame.height() / frame.width())
view.save_image_with_options(png_file, width, height, 0, 1, 0, frame, False)
print(f"clock_picture: {png_file}, {width} x {height} px")
