#!/usr/bin/env python3
# ------------------------------------------------------------------
# cell_list.py  -  approved and clock-net cell lists from Liberty
# ------------------------------------------------------------------

import argparse
import itertools
import os
import re
import sys

DEFAULT_LIBERTY = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

MAX_STACK      = 3
MIN_CLOCK_DRIVE = 4


# ------------------------------------------------------------------
# Liberty reader
# ------------------------------------------------------------------

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|(\\\n)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                return
            raise ValueError("unreadable Liberty text at offset %d" % position)
        position = match.end()
        comment, continuation, string, punct, word = match.groups()
        if comment or continuation:
            continue
        if string is not None:
            yield ("word", string[1:-1])
        elif punct is not None:
            yield ("punct", punct)
        elif word is not None:
            yield ("word", word)


def read_liberty(path):
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(stream):
        kind, value = stream[index]
        if kind == "punct" and value == "}":
            stack.pop()
            index += 1
            continue
        if kind == "punct" and value == ";":
            index += 1
            continue
        if kind != "word":
            raise ValueError("%s: unexpected '%s' at token %d" % (path, value, index))
        name = value
        following = stream[index + 1][1] if index + 1 < len(stream) else ""

        # Simple attribute
        if following == ":":
            attribute = []
            index += 2
            while stream[index][1] not in (";", "}"):
                attribute.append(stream[index][1])
                index += 1
            stack[-1].attrs[name] = " ".join(attribute)
            continue

        # Group or complex attribute
        if following == "(":
            args = []
            index += 2
            while stream[index][1] != ")":
                if stream[index][1] != ",":
                    args.append(stream[index][1])
                index += 1
            index += 1
            if index < len(stream) and stream[index][1] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attrs.setdefault(name, args)
            continue

        raise ValueError("%s: unreadable statement at '%s'" % (path, name))
    if len(stack) != 1:
        raise ValueError("%s: unbalanced braces" % path)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError("%s: expected one library group" % path)
    return libraries[0]


# ------------------------------------------------------------------
# Boolean functions
# ------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def parse_function(text):
    """Returns (inputs, evaluate) for a Liberty function string."""
    items = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise ValueError("unreadable function '%s'" % text)
        item = match.group(1)

        # Juxtaposition is AND
        ends_operand = items and (items[-1] in (")", "'") or re.match(r"[A-Za-z_01]", items[-1]))
        starts_operand = item in ("(", "!") or re.match(r"[A-Za-z_01]", item)
        if ends_operand and starts_operand:
            items.append("*")

        items.append(item)
        position = match.end()

    names = sorted({item for item in items if re.match(r"[A-Za-z_]", item)})
    position = [0]

    def peek():
        return items[position[0]] if position[0] < len(items) else None

    def take():
        position[0] += 1
        return items[position[0] - 1]

    def primary():
        item = take()
        if item == "!":
            inner = primary()
            node = ("not", inner)
        elif item == "(":
            node = expression_or()
            if take() != ")":
                raise ValueError("unbalanced function '%s'" % text)
        elif item in ("0", "1"):
            node = ("const", item == "1")
        else:
            node = ("var", item)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def expression_xor():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def expression_and():
        node = expression_xor()
        while peek() in ("*", "&"):
            take()
            node = ("and", node, expression_xor())
        return node

    def expression_or():
        node = expression_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, expression_and())
        return node

    tree = expression_or()
    if position[0] != len(items):
        raise ValueError("trailing text in function '%s'" % text)

    def evaluate(node, values):
        kind = node[0]
        if kind == "var":
            return values[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return not evaluate(node[1], values)
        left = evaluate(node[1], values)
        right = evaluate(node[2], values)
        if kind == "and":
            return left and right
        if kind == "or":
            return left or right
        return left != right

    return names, lambda values: evaluate(tree, values)


def prime_implicants(count, minterms):
    """Quine-McCluskey over cubes of (fixed-bit mask, values)."""
    full = (1 << count) - 1
    current = {(full, term) for term in minterms}
    primes = set()
    while current:
        merged = set()
        used = set()
        for first, second in itertools.combinations(sorted(current), 2):
            if first[0] != second[0]:
                continue
            difference = first[1] ^ second[1]
            if difference and difference & (difference - 1) == 0:
                merged.add((first[0] & ~difference, first[1] & ~difference))
                used.add(first)
                used.add(second)
        primes |= current - used
        current = merged
    return primes


def largest_implicant(function):
    """Most literals in a prime implicant of the function or its complement."""
    names, evaluate = parse_function(function)
    ones = []
    zeros = []
    for row in range(1 << len(names)):
        values = {name: bool(row >> bit & 1) for bit, name in enumerate(names)}
        (ones if evaluate(values) else zeros).append(row)
    largest = 0
    for terms in (ones, zeros):
        for mask, _ in prime_implicants(len(names), terms):
            largest = max(largest, bin(mask).count("1"))
    return largest


# ------------------------------------------------------------------
# Classification
# ------------------------------------------------------------------

def pins(cell):
    found = {}
    for pin in cell.find("pin"):
        for name in pin.args:
            found[name] = pin
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            for name in pin.args:
                found[name] = pin
    return found


def drive_strength(name):
    match = re.search(r"_(\d+)$", name)
    return int(match.group(1)) if match else 0


def classify(cell):
    """Returns the reason a cell is left out, or None."""
    name = cell.args[0]
    cell_pins = pins(cell)

    # Delay cells are plain buffers by function, so the kit's name dlygate* marks them
    if name.startswith("sg13g2_dlygate"):
        return "delay cell"

    if cell.find("latch"):
        return "latch"
    if any(pin.attrs.get("driver_type") == "bus_hold" for pin in cell_pins.values()):
        return "latch (bus keeper)"

    # Clock nets take only the gate that scan can hold open through its test enable
    if "clock_gating_integrated_cell" in cell.attrs:
        has_test_pin = any(pin.attrs.get("clock_gate_test_pin") == "true" for pin in cell_pins.values())
        if not has_test_pin:
            return "latch (clock gate without test enable)"
        return None

    # A prime implicant of n literals is a series chain of n devices in one stage
    if cell.find("ff") or cell.find("statetable"):
        return None
    for pin_name, pin in cell_pins.items():
        function = pin.attrs.get("function")
        if pin.attrs.get("direction") != "output" or not function:
            continue
        stack = largest_implicant(function)
        if stack > MAX_STACK:
            return "four-high stack (%s = %s has a %d-literal prime implicant)" % (pin_name, function, stack)
    return None


def is_clock_buffer(cell):
    """A buffer or inverter of drive 4 or more, by function and name suffix."""
    name = cell.args[0]
    cell_pins = pins(cell)
    inputs = [pin for pin, group in cell_pins.items() if group.attrs.get("direction") == "input"]
    outputs = [group for group in cell_pins.values() if group.attrs.get("direction") == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or "three_state" in outputs[0].attrs:
        return False
    function = outputs[0].attrs.get("function", "").replace(" ", "")
    single = inputs[0]
    if function not in (single, "!(%s)" % single, "!%s" % single, "%s'" % single, "(%s)" % single):
        return False
    return drive_strength(name) >= MIN_CLOCK_DRIVE


def is_clock_gate(cell):
    return "clock_gating_integrated_cell" in cell.attrs


# ------------------------------------------------------------------
# Lists
# ------------------------------------------------------------------

def build_lists(library):
    approved = []
    excluded = []
    clock = []
    for cell in library.find("cell"):
        name = cell.args[0]
        reason = classify(cell)
        if reason:
            excluded.append((name, reason))
            continue
        approved.append(name)
        if is_clock_gate(cell) or is_clock_buffer(cell):
            clock.append(name)
    return sorted(approved), sorted(excluded), sorted(clock)


def write_list(path, names, source):
    with open(path, "w") as handle:
        handle.write("# Generated by scripts/cell_list.py from %s\n" % source)
        for name in names:
            handle.write(name + "\n")


def read_list(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("#")]


def main():
    parser = argparse.ArgumentParser(description="Derive the approved cell list from the kit's Liberty.")
    parser.add_argument("--liberty", default=DEFAULT_LIBERTY)
    parser.add_argument("--out", default="build/cells")
    options = parser.parse_args()

    liberty = os.path.expandvars(options.liberty)
    if "$" in liberty or not os.path.isfile(liberty):
        sys.exit("cell_list: Liberty file not found: %s" % liberty)
    library = read_liberty(liberty)
    approved, excluded, clock = build_lists(library)
    if not approved or not clock:
        sys.exit("cell_list: no cells derived from %s" % liberty)

    gates = [name for name in clock if is_clock_gate(next(c for c in library.find("cell") if c.args[0] == name))]
    if len(gates) != 1:
        sys.exit("cell_list: expected exactly one approved clock gate, found %s" % (gates or "none"))

    os.makedirs(options.out, exist_ok=True)
    source = os.path.basename(liberty)
    write_list(os.path.join(options.out, "approved.txt"), approved, source)
    write_list(os.path.join(options.out, "clock_cells.txt"), clock, source)
    write_list(os.path.join(options.out, "dont_use.txt"), [name for name, _ in excluded], source)

    print("Liberty        %s" % liberty)
    print("Cells          %d" % (len(approved) + len(excluded)))
    print("Approved       %d" % len(approved))
    print("Clock nets     %s" % " ".join(clock))
    print("Left out       %d" % len(excluded))
    for name, reason in excluded:
        print("  %-24s %s" % (name, reason))


if __name__ == "__main__":
    main()
