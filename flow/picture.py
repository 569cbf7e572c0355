# ----------------------------------------------------------------
# picture.py  -  layout picture with the receiver's units shaded
# ----------------------------------------------------------------

import re
import sys

import klayout.db as db
import klayout.lay as lay

# ----------------------------------------------------------------
# Units and top-level instances
# ----------------------------------------------------------------

# Legend order follows the data flow. Clock-tree and repair cells carry no
# hierarchy, so they take a unit only where a word of their name shows it.
units = {
    # key         legend                                colour    words in clock and repair names
    "front_end": ("Front end and stream FIFO",           0xe07b00, r"front_end|fe_clock|adc_clk"),
    "search":    ("Search capture and correlators",      0x2f6fc0, r"search"),
    "tracking":  ("Tracking",                            0x2e9e45, r"track"),
    "deframer":  ("Deframer and MAC stream",             0x8e44ad, r"deframe|mac_stream|stream_clock"),
    "ahb":       ("AHB slave, registers, packet reader", 0xd02b2b, r"ahb|fab_clk"),
    "slot":      ("Slot control and crossings",          0xc9a100, r"slot_control"),
    "other":     ("Other logic, ties, repair buffers",   0xa8a8a8, None),
}

# The packet buffers' wrappers hold only the macros' tie cells
instances = {
    "u_adc_reset_sync":   "front_end",
    "u_fe_run_sync":      "front_end",
    "fe_gate_enable_reg": "front_end",
    "u_fe_gate":          "front_end",
    "u_front_end":        "front_end",
    "u_stream_fifo":      "front_end",
    "u_search_gate":      "search",
    "u_search":           "search",
    "u_track_gate":       "tracking",
    "u_tracking":         "tracking",
    "u_deframe_gate":     "deframer",
    "u_deframer":         "deframer",
    "u_stream_gate":      "deframer",
    "u_mac_stream":       "deframer",
    "u_buffer_owner":     "ahb",
    "u_release_sync":     "ahb",
    "u_full_sync":        "ahb",
    "u_ahb_slave":        "ahb",
    "u_packet_reader":    "ahb",
    "u_register_file":    "ahb",
    "u_core_reset_sync":  "slot",
    "u_config_sync":      "slot",
    "u_status_sync":      "slot",
    "u_slot_control":     "slot",
    "u_packet_buffer0":   "other",
    "u_packet_buffer1":   "other",
}

macro_names = [
    ("packet buffer 0", r"^u_packet_buffer0\.u_macro$"),
    ("packet buffer 1", r"^u_packet_buffer1\.u_macro$"),
    ("bank 0 low",      r"^u_search\.(.+\.)?u_bank0_low\.u_macro$"),
    ("bank 0 high",     r"^u_search\.(.+\.)?u_bank0_high\.u_macro$"),
    ("bank 1 low",      r"^u_search\.(.+\.)?u_bank1_low\.u_macro$"),
    ("bank 1 high",     r"^u_search\.(.+\.)?u_bank1_high\.u_macro$"),
]

edges = {
    # edge     label   colour
    "west":  ("ADC",  units["front_end"][1]),
    "east":  ("MAC",  units["deframer"][1]),
    "north": ("AHB",  units["ahb"][1]),
    "south": ("scan", 0x404040),
}

unshaded_classes = ("CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP", "ENDCAP")
synthesis_name = re.compile(r"^_\d+_$")

def_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
lef_files = sys.argv[4:]

# ----------------------------------------------------------------
# LEF sizes and classes
# ----------------------------------------------------------------

sizes = {}
classes = {}
for lef_file in lef_files:
    macro = None
    for line in open(lef_file):
        words = line.replace(";", " ").split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
        elif macro and len(words) >= 2 and words[0] == "CLASS":
            classes[macro] = " ".join(words[1:])

# ----------------------------------------------------------------
# DEF components, pins and net connections
# ----------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")

# A net is cut at its first "+", so that its routing is skipped
def statements(stream, whole):
    text = []
    cut = False
    for line in stream:
        stripped = line.strip()
        if stripped.startswith("END "):
            return
        if not cut:
            if not whole and "+" in stripped:
                stripped, cut = stripped.split("+", 1)[0], True
            text.append(stripped)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
            cut = False

location = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
dbu = 1000.0
die = None
components = {}
unplaced = []
pins = []
nets = []
with open(def_file) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            dbu = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) / dbu for word in re.findall(r"-?\d+", line)]
            die = db.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
        elif words[0] == "COMPONENTS":
            for text in statements(stream, True):
                name, master = text.split()[1:3]
                placed = location.search(text)
                if placed:
                    x, y = float(placed.group(2)) / dbu, float(placed.group(3)) / dbu
                    components[unescape(name)] = (master, x, y, placed.group(4))
                else:
                    unplaced.append(name)
        elif words[0] == "PINS":
            for text in statements(stream, True):
                placed = location.search(text)
                if placed and not re.search(r"USE (POWER|GROUND)", text):
                    pins.append((float(placed.group(2)) / dbu, float(placed.group(3)) / dbu))
        elif words[0] == "NETS":
            for text in statements(stream, False):
                members = [unescape(inst) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text) if inst != "PIN"]
                nets.append((unescape(text.split()[1]), members))

if die is None or not components or unplaced:
    sys.exit(f"picture: {def_file} has no die area, no placed component or {len(unplaced)} unplaced")

def box_of(master, x, y, orient):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)

# ----------------------------------------------------------------
# Unit of each cell
# ----------------------------------------------------------------

def unit_by_prefix(name):
    return instances.get(name.split(".", 1)[0])

def unit_by_words(name):
    for key, (legend, colour, words) in units.items():
        if words and re.search(words, name):
            return key
    return "other"

unit_of = {}
found = set()
unnamed = set()
for name, (master, x, y, orient) in components.items():
    if classes[master] == "BLOCK" or classes[master].startswith(unshaded_classes):
        continue
    unit = unit_by_prefix(name)
    if unit:
        unit_of[name] = unit
        found.add(name.split(".", 1)[0])
    elif synthesis_name.match(name):
        unnamed.add(name)
    else:
        unit_of[name] = unit_by_words(name)

missing = sorted(set(instances) - found)
if missing:
    sys.exit(f"picture: no placed cell under {', '.join(missing)}")

# Synthesis leaves the logic gates unnamed. Each takes the unit that most of
# its named neighbours have, in rounds outward from the named registers. A
# neighbour's vote is shared among the other cells of the net, and a net
# named in a unit's hierarchy votes for that unit. Nets of more than 64 cells
# (clocks, resets, scan enable) are left out, since they span units.
voting = [key for key in units if key != "other"]
neighbours = {name: [] for name in unnamed}
for net_name, members in nets:
    if len(members) < 2 or len(members) > 64:
        continue
    weight = 1.0 / (len(members) - 1)
    net_unit = unit_by_prefix(net_name)
    for member in members:
        if member in unnamed:
            neighbours[member].append((members, weight, net_unit))

pending = set(unnamed)
rounds = 0
while pending:
    rounds += 1
    decided = {}
    for name in pending:
        votes = dict.fromkeys(voting, 0.0)
        for members, weight, net_unit in neighbours[name]:
            if net_unit in votes:
                votes[net_unit] += 1.0
            for member in members:
                if unit_of.get(member) in votes:
                    votes[unit_of[member]] += weight
        best = max(votes, key=votes.get)
        if votes[best] > 0:
            decided[name] = best
    if not decided:
        break
    unit_of.update(decided)
    pending -= decided.keys()
unit_of.update(dict.fromkeys(pending, "other"))

print(f"picture: {len(components)} components, {len(unnamed)} unnamed logic cells "
      f"assigned in {rounds} rounds, {len(pending)} without a named neighbour")
for key, (legend, colour, words) in units.items():
    print(f"picture: {list(unit_of.values()).count(key):6d} cells  {legend}")

# ----------------------------------------------------------------
# Picture layout
# ----------------------------------------------------------------

picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("bbrx")
styles = []

def layer(fill, frame=None):
    index = picture.layer(len(styles) + 1, 0)
    styles.append((f"{len(styles) + 1}/0", fill, fill if frame is None else frame))
    return canvas.shapes(index)

# Capitals of KLayout's own font are 0.7 units tall
def text(string, height, x, y, anchor="left"):
    region = db.TextGenerator.default_generator().text(string, picture.dbu, height / 0.7)
    box = region.bbox()
    shift = {"left": 0, "centre": -box.width() // 2, "right": -box.width()}[anchor]
    return region.moved(round(x / picture.dbu) + shift - box.left, round(y / picture.dbu) - box.bottom)

# The view draws each layer over the ones before it
die_shapes = layer(0xffffff, 0x404040)
unit_shapes = {key: layer(units[key][1]) for key in sorted(units, key=lambda key: key != "other")}
macro_shapes = layer(0x585858, 0x303030)
edge_shapes = {edge: layer(colour) for edge, (label, colour) in edges.items()}
marker_shapes = layer(0xffffff, 0x202020)
dark_text = layer(0x202020)
light_text = layer(0xffffff)

die_shapes.insert(die)

# Cells
for name, unit in unit_of.items():
    unit_shapes[unit].insert(box_of(*components[name]))

# SRAMs and their names
for label, pattern in macro_names:
    matches = [name for name in components if re.match(pattern, name)]
    if len(matches) != 1:
        sys.exit(f"picture: SRAM {label} ({pattern}) matches {len(matches)} instances")
    box = box_of(*components[matches[0]])
    macro_shapes.insert(box)
    size = min(32.0, box.height() * 0.35)
    light_text.insert(text(label, size, box.center().x, box.center().y - size / 2, "centre"))

# Pin edges
tick_length = 14.0
gap = 6.0
spans = {}
for x, y in pins:
    distances = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
    edge = min(distances, key=distances.get)
    along = y if edge in ("west", "east") else x
    low, high = spans.get(edge, (along, along))
    spans[edge] = (min(low, along), max(high, along))
    if edge == "west":
        tick = db.DBox(die.left - gap - tick_length, y - 1.5, die.left - gap, y + 1.5)
    elif edge == "east":
        tick = db.DBox(die.right + gap, y - 1.5, die.right + gap + tick_length, y + 1.5)
    elif edge == "south":
        tick = db.DBox(x - 1.5, die.bottom - gap - tick_length, x + 1.5, die.bottom - gap)
    else:
        tick = db.DBox(x - 1.5, die.top + gap, x + 1.5, die.top + gap + tick_length)
    edge_shapes[edge].insert(tick)

if set(spans) != set(edges):
    sys.exit(f"picture: pins found on {sorted(spans)}, expected {sorted(edges)}")

label_size = 36.0
outside = gap + tick_length + 10.0
for edge, (low, high) in spans.items():
    label = edges[edge][0]
    middle = (low + high) / 2
    if edge == "west":
        dark_text.insert(text(label, label_size, die.left - outside, middle - label_size / 2, "right"))
    elif edge == "east":
        dark_text.insert(text(label, label_size, die.right + outside, middle - label_size / 2))
    elif edge == "south":
        dark_text.insert(text(label, label_size, middle, die.bottom - outside - label_size, "centre"))
    else:
        dark_text.insert(text(label, label_size, middle, die.top + outside, "centre"))

# Unit numbers, each where its unit has most area and least company
bin_size = 80.0
areas = {key: {} for key in voting}
totals = {}
for name, unit in unit_of.items():
    master, x, y, orient = components[name]
    square = (int((x - die.left) / bin_size), int((y - die.bottom) / bin_size))
    area = sizes[master][0] * sizes[master][1]
    totals[square] = totals.get(square, 0.0) + area
    if unit in areas:
        areas[unit][square] = areas[unit].get(square, 0.0) + area

def around(table, square):
    return sum(table.get((square[0] + i, square[1] + j), 0.0) for i in (-1, 0, 1) for j in (-1, 0, 1))

marker_size = 40.0
for number, key in enumerate(voting, 1):
    column, row = max(areas[key], key=lambda square: around(areas[key], square) ** 2 / around(totals, square))
    x = die.left + (column + 0.5) * bin_size
    y = die.bottom + (row + 0.5) * bin_size
    marker_shapes.insert(db.DBox(x, y, x, y).enlarged(marker_size / 2, marker_size / 2))
    dark_text.insert(text(str(number), marker_size * 0.6, x, y - marker_size * 0.3, "centre"))

# Legend in two columns under the die
legend_size = 26.0
row_pitch = 42.0
entries = [(f"{number} {units[key][0]}", unit_shapes[key]) for number, key in enumerate(voting, 1)]
entries += [(units["other"][0], unit_shapes["other"]), ("SRAM", macro_shapes)]
legend_top = die.bottom - outside - label_size - 40.0
rows = (len(entries) + 1) // 2
for index, (label, shapes) in enumerate(entries):
    x = die.left + (index // rows) * die.width() / 2
    y = legend_top - (index % rows + 1) * row_pitch
    shapes.insert(db.DBox(x, y, x + legend_size, y + legend_size))
    dark_text.insert(text(label, legend_size * 0.8, x + legend_size * 1.5, y + legend_size * 0.1))

# ----------------------------------------------------------------
# View
# ----------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for source, fill, frame in styles:
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)

frame = db.DBox(die.left - 130.0, legend_top - rows * row_pitch - 25.0,
                die.right + 130.0, die.top + outside + label_size + 25.0)
height = round(width * frame.height() / frame.width())
view.save_image_with_options(png_file, width, height, 0, 1, 0, frame, False)
print(f"picture: {png_file}, {width} x {height} px")
