#!/usr/bin/env python3
# ------------------------------------------------------------------
# pin_table.py  -  pin and supply tables from the abstract LEF
# ------------------------------------------------------------------

import argparse
import collections
import re
import sys
import textwrap

EDGES = ("west", "north", "east", "south")

# Shapes closer than this to the outline touch it
EDGE_TOLERANCE = 0.005


class PinTableError(Exception):
    pass


Rect = collections.namedtuple("Rect", "layer x1 y1 x2 y2")


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = ""
        self.use = "SIGNAL"
        self.rects = []


# ------------------------------------------------------------------
# LEF reader
# ------------------------------------------------------------------

def statement(line):
    words = line.split()
    if words[-1] != ";":
        if words[-1].endswith(";"):
            words[-1] = words[-1][:-1]
        else:
            return None
    else:
        words = words[:-1]
    return words


def read_lef(path):
    """One macro of an abstract LEF: its size, pins and obstruction layers."""
    with open(path) as handle:
        lines = handle.read().split("\n")

    macro = None
    size = None
    pins = []
    obstruction_layers = collections.OrderedDict()
    state = "top"
    pin = None
    layer = None

    def fail(number, text):
        raise PinTableError("%s:%d: %s" % (path, number, text))

    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        keyword = words[0]

        if state == "top":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE") and statement(line):
                continue
            if line == "UNITS":
                state = "units"
            elif keyword == "MACRO" and len(words) == 2:
                if macro is not None:
                    fail(number, "second macro %s after %s" % (words[1], macro))
                macro = words[1]
                state = "macro"
            elif line == "END LIBRARY":
                state = "done"
            else:
                fail(number, "line not read: %r" % raw)

        elif state == "units":
            if line == "END UNITS":
                state = "top"
            elif keyword == "DATABASE" and statement(line):
                continue
            else:
                fail(number, "line not read in UNITS: %r" % raw)

        elif state == "macro":
            words = statement(line) if line.endswith(";") else words
            if keyword in ("CLASS", "FOREIGN", "SYMMETRY", "SITE") and line.endswith(";"):
                continue
            if keyword == "ORIGIN" and line.endswith(";"):
                if [float(value) for value in words[1:3]] != [0.0, 0.0]:
                    fail(number, "origin %s %s: only an origin of 0 0 is read" % tuple(words[1:3]))
            elif keyword == "SIZE" and line.endswith(";") and len(words) == 4 and words[2] == "BY":
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN" and len(words) == 2:
                pin = Pin(words[1])
                pins.append(pin)
                state = "pin"
            elif line == "OBS":
                state = "obs"
                layer = None
            elif line == "END " + macro:
                state = "after_macro"
            else:
                fail(number, "line not read in macro %s: %r" % (macro, raw))

        elif state == "pin":
            words = statement(line) if line.endswith(";") else words
            if keyword == "DIRECTION" and words and len(words) >= 2:
                pin.direction = words[1]
            elif keyword == "USE" and words and len(words) == 2:
                pin.use = words[1]
            elif (keyword == "SHAPE" or keyword.startswith("ANTENNA")) and line.endswith(";"):
                continue
            elif line == "PORT":
                state = "port"
                layer = None
            elif line == "END " + pin.name:
                state = "macro"
            else:
                fail(number, "line not read in pin %s: %r" % (pin.name, raw))

        elif state == "port":
            words = statement(line)
            if line == "END":
                state = "pin"
            elif keyword == "LAYER" and words and len(words) >= 2:
                layer = words[1]
            elif keyword == "RECT" and words:
                values = words[1:]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if len(values) != 4 or layer is None:
                    fail(number, "rectangle not read in pin %s: %r" % (pin.name, raw))
                x1, y1, x2, y2 = (float(value) for value in values)
                pin.rects.append(Rect(layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            else:
                fail(number, "shape not read in pin %s (only LAYER and RECT are): %r" % (pin.name, raw))

        elif state == "obs":
            if line == "END":
                state = "macro"
            elif keyword == "LAYER" and statement(line) and len(words) >= 2:
                layer = statement(line)[1]
                obstruction_layers.setdefault(layer, False)
            elif keyword == "RECT" and statement(line) and len(statement(line)) == 5 and layer is not None:
                x1, y1, x2, y2 = (float(value) for value in statement(line)[1:])
                if size and min(x1, x2) <= EDGE_TOLERANCE and min(y1, y2) <= EDGE_TOLERANCE \
                        and max(x1, x2) >= size[0] - EDGE_TOLERANCE and max(y1, y2) >= size[1] - EDGE_TOLERANCE:
                    obstruction_layers[layer] = True
            elif keyword in ("RECT", "POLYGON", "VIA", "WIDTH") and line.endswith(";"):
                continue
            else:
                fail(number, "line not read in OBS: %r" % raw)

        elif state == "after_macro":
            if line == "END LIBRARY":
                state = "done"
            else:
                fail(number, "line not read after the macro: %r" % raw)

        else:
            fail(number, "line after END LIBRARY: %r" % raw)

    if state != "done":
        raise PinTableError("%s: ends inside %s, without END LIBRARY" % (path, state))
    if macro is None:
        raise PinTableError("%s: no macro" % path)
    if size is None:
        raise PinTableError("%s: macro %s has no SIZE" % (path, macro))
    return macro, size, pins, obstruction_layers


# ------------------------------------------------------------------
# Signal pins
# ------------------------------------------------------------------

def rect_edges(rect, size):
    width, height = size
    edges = set()
    if rect.x1 <= EDGE_TOLERANCE:
        edges.add("west")
    if rect.x2 >= width - EDGE_TOLERANCE:
        edges.add("east")
    if rect.y1 <= EDGE_TOLERANCE:
        edges.add("south")
    if rect.y2 >= height - EDGE_TOLERANCE:
        edges.add("north")
    return edges


def place_pin(pin, size):
    """Edge, layers, position along the edge, and width along and depth into the outline."""
    if not pin.rects:
        raise PinTableError("pin %s has no shape" % pin.name)
    edges = set()
    for rect in pin.rects:
        edges |= rect_edges(rect, size)
    if not edges:
        raise PinTableError("pin %s touches no edge of the outline" % pin.name)
    if len(edges) > 1:
        raise PinTableError("pin %s touches the %s edges, so it has no single edge" % (pin.name, " and ".join(sorted(edges))))
    edge = edges.pop()
    x1 = min(rect.x1 for rect in pin.rects)
    y1 = min(rect.y1 for rect in pin.rects)
    x2 = max(rect.x2 for rect in pin.rects)
    y2 = max(rect.y2 for rect in pin.rects)
    layers = sorted({rect.layer for rect in pin.rects})
    if edge in ("west", "east"):
        return edge, layers, (y1 + y2) / 2, (round(y2 - y1, 3), round(x2 - x1, 3))
    return edge, layers, (x1 + x2) / 2, (round(x2 - x1, 3), round(y2 - y1, 3))


BUS_BIT = re.compile(r"^(?P<base>.+)\[(?P<index>\d+)\]$")


def index_ranges(indices):
    indices = sorted(indices)
    ranges = []
    start = previous = indices[0]
    for index in indices[1:]:
        if index != previous + 1:
            ranges.append((start, previous))
            start = index
        previous = index
    ranges.append((start, previous))
    return ranges


def signal_rows(pins, size):
    """One row per single pin and per bus on an edge."""
    groups = collections.OrderedDict()
    shapes = collections.Counter()
    for pin in pins:
        edge, layers, along, shape = place_pin(pin, size)
        shapes[shape] += 1
        match = BUS_BIT.match(pin.name)
        base = match.group("base") if match else pin.name
        index = int(match.group("index")) if match else None
        key = (edge, base, pin.direction, tuple(layers), index is None)
        groups.setdefault(key, []).append((index, along))

    rows = []
    for (edge, base, direction, layers, single), members in groups.items():
        positions = sorted(along for _, along in members)
        if single:
            name = base
        else:
            ranges = index_ranges([index for index, _ in members])
            name = ", ".join("%s[%d:%d]" % (base, last, first) if last != first else "%s[%d]" % (base, first)
                             for first, last in reversed(ranges))
        pitch = min(b - a for a, b in zip(positions, positions[1:])) if len(positions) > 1 else None
        rows.append({
            "edge": edge,
            "name": name,
            "pins": len(members),
            "direction": {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}.get(direction, direction.lower() or "none"),
            "layer": ", ".join(layers),
            "first": positions[0],
            "last": positions[-1],
            "pitch": pitch,
        })
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["first"]))
    return rows, shapes


# ------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------

def pitch_text(steps):
    if not steps:
        return ""
    if steps[0] == steps[-1]:
        return "%.2f" % steps[0]
    return "%.2f to %.2f" % (steps[0], steps[-1])


def supply_rows(pins, size):
    """Straps of each supply pin: full-length shapes, grouped by layer and direction."""
    width, height = size
    rows = []
    for pin in pins:
        if not pin.rects:
            raise PinTableError("supply pin %s has no shape" % pin.name)
        straps = collections.defaultdict(set)
        for rect in pin.rects:
            if rect.y2 - rect.y1 >= 0.9 * height:
                straps[(rect.layer, "north to south")].add((rect.x1, rect.x2))
            elif rect.x2 - rect.x1 >= 0.9 * width:
                straps[(rect.layer, "west to east")].add((rect.y1, rect.y2))
        if not straps:
            raise PinTableError("supply pin %s has no strap across the block" % pin.name)
        for (layer, runs), spans in sorted(straps.items()):
            centres = sorted((low + high) / 2 for low, high in spans)
            widths = sorted({round(high - low, 3) for low, high in spans})
            steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
            rows.append({
                "net": pin.name,
                "use": pin.use.lower(),
                "layer": layer,
                "runs": runs,
                "straps": len(centres),
                "width": " or ".join("%.2f" % value for value in widths),
                "pitch": pitch_text(steps),
                "first": centres[0],
                "last": centres[-1],
            })
    rows.sort(key=lambda row: row["use"] != "power")
    return rows


# ------------------------------------------------------------------
# reStructuredText
# ------------------------------------------------------------------

def simple_table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def word_list(words):
    return words[0] if len(words) == 1 else "%s and %s" % (", ".join(words[:-1]), words[-1])


def paragraph(text):
    return textwrap.fill(text, 78) + "\n\n"


def micron(value):
    return "%.2f" % value


def write_pins(path, lef, macro, size, rows, shapes):
    table = []
    for row in rows:
        position = micron(row["first"]) if row["pins"] == 1 else "%s to %s" % (micron(row["first"]), micron(row["last"]))
        table.append([row["edge"].capitalize(), "``%s``" % row["name"], str(row["pins"]), row["direction"],
                      row["layer"], position, micron(row["pitch"]) if row["pitch"] is not None else ""])
    count = sum(row["pins"] for row in rows)
    shape_text = " or ".join("%.2f um wide along the edge and %.2f um deep" % shape for shape, _ in shapes.most_common())
    with open(path, "w") as handle:
        handle.write(".. Generated by scripts/pin_table.py from %s (make pin-table).\n\n" % lef)
        handle.write(paragraph(
            "The %d signal pins of the abstract of ``%s`` (%.2f x %.2f um) are listed below by edge. A position "
            "is the pin's centre in um from the lower left corner of the outline, y on the west and east edges "
            "and x on the north and south edges. A bus takes one row, with the positions of its first and last "
            "pin and the smallest spacing between its pins. Every pin is a rectangle %s, touching the outline."
            % (count, macro, size[0], size[1], shape_text)))
        handle.write(simple_table(["Edge", "Ports", "Pins", "Dir.", "Layer", "Position (um)", "Pitch (um)"], table))
        handle.write("\n")


def write_supply(path, lef, macro, rows, obstruction_layers):
    table = []
    for row in rows:
        table.append(["``%s``" % row["net"], row["use"], row["layer"], row["runs"], str(row["straps"]), row["width"],
                      row["pitch"], "%s to %s" % (micron(row["first"]), micron(row["last"]))])
    with open(path, "w") as handle:
        handle.write(".. Generated by scripts/pin_table.py from %s (make pin-table).\n\n" % lef)
        handle.write(paragraph(
            "The supply pins of the abstract of ``%s`` are the straps below. A centre is an x position for "
            "straps that run north to south and a y position for straps that run west to east, in um from "
            "the lower left corner of the outline." % macro))
        handle.write(simple_table(["Net", "Use", "Layer", "Runs", "Straps", "Width (um)", "Pitch (um)",
                                   "Centres (um)"], table))
        whole = [layer for layer, covered in obstruction_layers.items() if covered]
        part = [layer for layer, covered in obstruction_layers.items() if not covered]
        text = []
        if whole:
            text.append("The abstract obstructs %s over the whole outline." % word_list(whole))
        if part:
            text.append("It has obstructions on parts of %s." % word_list(part))
        if not text:
            text.append("The abstract has no obstruction.")
        handle.write("\n\n" + paragraph(" ".join(text)))


def main():
    parser = argparse.ArgumentParser(description="Write the pin tables of the integration notes from the abstract LEF.")
    parser.add_argument("--lef", required=True, help="abstract LEF of the block")
    parser.add_argument("--pins", required=True, help="reStructuredText include for the signal pins")
    parser.add_argument("--supply", required=True, help="reStructuredText include for the supply pins")
    options = parser.parse_args()

    try:
        macro, size, pins, obstruction_layers = read_lef(options.lef)
        signals = [pin for pin in pins if pin.use not in ("POWER", "GROUND")]
        supplies = [pin for pin in pins if pin.use in ("POWER", "GROUND")]
        if not signals:
            raise PinTableError("%s: macro %s has no signal pin" % (options.lef, macro))
        if not supplies:
            raise PinTableError("%s: macro %s has no supply pin" % (options.lef, macro))
        rows, shapes = signal_rows(signals, size)
        straps = supply_rows(supplies, size)
        write_pins(options.pins, options.lef, macro, size, rows, shapes)
        write_supply(options.supply, options.lef, macro, straps, obstruction_layers)
    except (PinTableError, OSError, ValueError) as error:
        message = str(error)
        if not message.startswith(options.lef):
            message = "%s: %s" % (options.lef, message)
        print("PIN TABLE FAIL  %s" % message)
        sys.exit(1)

    for edge in EDGES:
        edge_rows = [row for row in rows if row["edge"] == edge]
        print("pin_table: %-5s %3d pins in %2d rows" % (edge, sum(row["pins"] for row in edge_rows), len(edge_rows)))
    for row in straps:
        print("pin_table: %-5s %s, %d straps on %s, pitch %s um" % (row["net"], row["use"], row["straps"], row["layer"], row["pitch"]))
    print("PIN TABLE PASS  %d signal pins, %d supply pins from %s" % (len(signals), len(supplies), options.lef))


if __name__ == "__main__":
    main()
