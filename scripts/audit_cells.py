#!/usr/bin/env python3
# ------------------------------------------------------------------
# audit_cells.py  -  instances against the approved cell lists
# ------------------------------------------------------------------

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_list  # noqa: E402


class AuditError(Exception):
    pass


Instance = collections.namedtuple("Instance", "name master block pins")


# ------------------------------------------------------------------
# Verilog netlist
# ------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=#])
""", re.X | re.S)

DECLARATIONS = ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri")


def verilog_tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise AuditError("unreadable Verilog at line %d: %r" % (line, text[position:position + 30]))
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        value = match.group(kind)
        if kind == "escaped":
            kind = "name"
            value = value[1:]
        found.append((kind, value))
    return found


def number_bits(text):
    if "'" not in text:
        return None
    width, value = text.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "")
    width = int(width) if width else 32
    if re.search(r"[xXzZ?]", digits):
        return ["x"] * width
    number = int(digits, base)
    return [str(number >> bit & 1) for bit in reversed(range(width))]


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.directions = {}
        self.ports = []
        self.assigns = []
        self.instances = []


def parse_verilog(path):
    with open(path) as handle:
        stream = verilog_tokens(handle.read())
    modules = {}
    index = 0

    def expect(value):
        nonlocal index
        if stream[index][1] != value:
            raise AuditError("%s: expected '%s' near '%s'" % (path, value, " ".join(v for _, v in stream[max(0, index - 5):index + 5])))
        index += 1

    def statement_end():
        nonlocal index
        depth = 0
        start = index
        while True:
            value = stream[index][1]
            if value in ("(", "{", "["):
                depth += 1
            elif value in (")", "}", "]"):
                depth -= 1
            elif value == ";" and depth == 0:
                index += 1
                return stream[start:index - 1]
            index += 1

    while index < len(stream):
        kind, value = stream[index]
        if value != "module":
            raise AuditError("%s: unexpected '%s' outside a module" % (path, value))
        index += 1
        module = Module(stream[index][1])
        modules[module.name] = module
        index += 1
        header = statement_end()
        module.ports = [v for k, v in header if k == "name"]
        while stream[index][1] != "endmodule":
            statement = statement_end()
            if not statement:
                continue
            keyword = statement[0][1]
            if keyword in DECLARATIONS:
                parse_declaration(module, statement)
            elif keyword == "assign":
                parse_assign(module, statement, path)
            elif keyword in ("parameter", "localparam", "timescale"):
                continue
            else:
                module.instances.append(parse_instance(statement, path))
        index += 1
    if not modules:
        raise AuditError("%s: no module found" % path)
    return modules


def parse_declaration(module, statement):
    keyword = statement[0][1]
    rest = statement[1:]
    if rest and rest[0][1] in ("wire", "reg", "signed"):
        rest = rest[1:]
    declared_range = None
    if rest and rest[0][1] == "[":
        close = [v for _, v in rest].index("]")
        msb, lsb = int(rest[1][1]), int(rest[3][1])
        declared_range = (msb, lsb)
        rest = rest[close + 1:]
    for kind, value in rest:
        if kind != "name":
            continue
        if declared_range:
            module.ranges[value] = declared_range
        if keyword in ("input", "output", "inout"):
            module.directions[value] = keyword


def split_top(items, separator):
    parts = [[]]
    depth = 0
    for kind, value in items:
        if value in ("(", "{", "["):
            depth += 1
        elif value in (")", "}", "]"):
            depth -= 1
        if value == separator and depth == 0:
            parts.append([])
        else:
            parts[-1].append((kind, value))
    return parts


def parse_assign(module, statement, path):
    body = statement[1:]
    parts = split_top(body, "=")
    if len(parts) != 2:
        raise AuditError("%s: unreadable assign '%s'" % (path, " ".join(v for _, v in statement)))
    module.assigns.append((parts[0], parts[1]))


def parse_instance(statement, path):
    master = statement[0][1]
    rest = statement[1:]
    if rest and rest[0][1] == "#":
        depth = 0
        for position, (_, value) in enumerate(rest[1:], 1):
            depth += value == "("
            depth -= value == ")"
            if depth == 0:
                rest = rest[position + 1:]
                break
    if len(rest) < 3 or rest[0][0] != "name" or rest[1][1] != "(" or rest[-1][1] != ")":
        raise AuditError("%s: unreadable instance of %s: '%s'" % (path, master, " ".join(v for _, v in statement[:12])))
    name = rest[0][1]
    pins = {}
    for part in split_top(rest[2:-1], ","):
        if not part:
            continue
        if part[0][1] != "." or part[1][0] != "name" or part[2][1] != "(" or part[-1][1] != ")":
            raise AuditError("%s: instance %s connects pins by position, which the audit does not read" % (path, name))
        pins[part[1][1]] = part[3:-1]
    return (name, master, pins)


def expression_bits(module, items, path):
    if not items:
        return []
    if items[0][1] == "{" and items[-1][1] == "}":
        bits = []
        for part in split_top(items[1:-1], ","):
            bits.extend(expression_bits(module, part, path))
        return bits
    kind, value = items[0]
    if kind == "number":
        bits = number_bits(value)
        if bits is None:
            raise AuditError("%s: unsized constant %s" % (path, value))
        return bits
    if kind != "name":
        raise AuditError("%s: unreadable expression '%s'" % (path, " ".join(v for _, v in items)))
    if len(items) == 1:
        if value in module.ranges:
            msb, lsb = module.ranges[value]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (value, bit) for bit in range(msb, lsb + step, step)]
        return [value]
    if items[1][1] == "[" and items[-1][1] == "]":
        inner = items[2:-1]
        if len(inner) == 1:
            return ["%s[%s]" % (value, inner[0][1])]
        if len(inner) == 3 and inner[1][1] == ":":
            msb, lsb = int(inner[0][1]), int(inner[2][1])
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (value, bit) for bit in range(msb, lsb + step, step)]
    raise AuditError("%s: unreadable expression '%s'" % (path, " ".join(v for _, v in items)))


def verilog_netlist(path, library):
    modules = parse_verilog(path)
    used = {master for module in modules.values() for _, master, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise AuditError("%s: expected one top module, found %s" % (path, tops or "none"))
    hierarchical = [name for name in used if name in modules]
    if hierarchical:
        raise AuditError("%s: hierarchical netlist (%s); the audit reads flat netlists" % (path, ", ".join(sorted(hierarchical))))
    top = modules[tops[0]]

    # Assigns join nets
    parent = {}

    def find(bit):
        parent.setdefault(bit, bit)
        while parent[bit] != bit:
            parent[bit] = parent[parent[bit]]
            bit = parent[bit]
        return bit

    for left, right in top.assigns:
        left_bits = expression_bits(top, left, path)
        right_bits = expression_bits(top, right, path)
        if len(right_bits) < len(left_bits):
            right_bits = ["0"] * (len(left_bits) - len(right_bits)) + right_bits
        for target, source in zip(left_bits, right_bits[-len(left_bits):]):
            parent[find(target)] = find(source)

    cells = {cell.args[0]: cell for cell in library.find("cell")}
    instances = []
    for name, master, connections in top.instances:
        pins = {}
        cell = cells.get(master)
        cell_pins = cell_list.pins(cell) if cell else {}
        for pin, items in connections.items():
            bits = [find(bit) for bit in expression_bits(top, items, path)]
            direction = cell_pins[pin].attrs.get("direction", "") if pin in cell_pins else ""
            pins[pin] = (direction, bits)
        instances.append(Instance(name, master, False, pins))

    ports = {}
    for port in top.ports:
        bits = expression_bits(top, [("name", port)], path)
        ports[port] = (top.directions.get(port, ""), [find(bit) for bit in bits])
    return instances, ports


# ------------------------------------------------------------------
# OpenROAD database
# ------------------------------------------------------------------

DUMP_TCL = r"""
set out [open $::env(AUDIT_DUMP) w]
read_db $::env(AUDIT_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $out "inst\t[$inst getName]\t[$master getName]\t[$master getType]"
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    puts $out "pin\t[$mterm getName]\t[$mterm getIoType]\t$net_name"
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
  puts $out "port\t[$bterm getName]\t[$bterm getIoType]\t$net_name"
}
puts $out "end"
close $out
"""


def odb_netlist(path):
    with tempfile.TemporaryDirectory() as scratch:
        script = os.path.join(scratch, "dump.tcl")
        dump = os.path.join(scratch, "dump.txt")
        with open(script, "w") as handle:
            handle.write(DUMP_TCL)
        environment = dict(os.environ, AUDIT_ODB=os.path.abspath(path), AUDIT_DUMP=dump)
        try:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                                    env=environment, capture_output=True, text=True, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise AuditError("openroad could not read %s: %s" % (path, error))
        if result.returncode != 0 or not os.path.isfile(dump):
            raise AuditError("openroad could not read %s:\n%s%s" % (path, result.stdout[-2000:], result.stderr[-2000:]))
        with open(dump) as handle:
            lines = handle.read().split("\n")
    if "end" not in lines:
        raise AuditError("%s: database dump is incomplete" % path)

    instances = []
    ports = {}
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "inst":
            instances.append(Instance(fields[1], fields[2], fields[3].startswith("BLOCK"), {}))
        elif fields[0] == "pin":
            direction = fields[2].lower()
            instances[-1].pins[fields[1]] = (direction, [fields[3]] if fields[3] else [])
        elif fields[0] == "port":
            ports[fields[1]] = (fields[2].lower(), [fields[3]] if fields[3] else [])
        elif fields[0] not in ("end", ""):
            raise AuditError("%s: unreadable dump line %r" % (path, line))
    return instances, ports


# ------------------------------------------------------------------
# Clock nets
# ------------------------------------------------------------------

def clock_pins(cell):
    """Pins at which a clock ends: flip-flop clocks and latch enables."""
    ending = set()
    for group in cell.find("ff") + cell.find("ff_bank"):
        ending |= set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", group.attrs.get("clocked_on", "")))
    for group in cell.find("latch") + cell.find("latch_bank"):
        ending |= set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", group.attrs.get("enable", "")))
    return ending


def trace_clocks(instances, ports, clock_ports, library, macros, clock_cells):
    cells = {cell.args[0]: cell for cell in library.find("cell")}
    loads = collections.defaultdict(list)
    for instance in instances:
        for pin, (direction, bits) in instance.pins.items():
            if direction == "input" or (direction == "" and pin not in outputs_of(cells.get(instance.master))):
                for bit in bits:
                    loads[bit].append((instance, pin))

    frontier = []
    for port in clock_ports:
        if port not in ports:
            raise AuditError("clock port %s is not in the netlist" % port)
        frontier.extend(bit for bit in ports[port][1] if bit not in ("0", "1", "x"))
    seen_nets = set(frontier)
    tree = collections.Counter()
    faults = []
    visited = set()
    while frontier:
        net = frontier.pop()
        for instance, pin in loads.get(net, []):
            if instance.name in visited:
                continue
            cell = cells.get(instance.master)
            if instance.block or instance.master in macros:
                continue
            if cell is not None and pin in clock_pins(cell):
                continue
            outputs = [p for p, (direction, _) in instance.pins.items()
                       if direction == "output" or (direction == "" and p in outputs_of(cell))]
            if cell is not None and not outputs_of(cell):
                continue
            visited.add(instance.name)
            tree[instance.master] += 1
            if instance.master not in clock_cells:
                faults.append("%s (%s) on clock net %s at pin %s" % (instance.name, instance.master, net, pin))
            if cell is not None and (cell.find("ff") or cell.find("latch")):
                continue
            for output in outputs:
                for bit in instance.pins[output][1]:
                    if bit not in seen_nets and bit not in ("0", "1", "x"):
                        seen_nets.add(bit)
                        frontier.append(bit)
    return tree, faults, len(seen_nets)


def outputs_of(cell):
    if cell is None:
        return set()
    return {name for name, pin in cell_list.pins(cell).items() if pin.attrs.get("direction") == "output"}


# ------------------------------------------------------------------
# Audit
# ------------------------------------------------------------------

def audit(path, library, approved, clock_cells, macros, clock_ports):
    if path.endswith(".odb"):
        instances, ports = odb_netlist(path)
    elif path.endswith(".v"):
        instances, ports = verilog_netlist(path, library)
    else:
        raise AuditError("%s: neither a Verilog netlist (.v) nor a database (.odb)" % path)
    if not instances:
        raise AuditError("%s: no instances" % path)

    outside = [i for i in instances if i.master not in approved and i.master not in macros and not i.block]
    masters = collections.Counter(i.master for i in instances)
    tree, clock_faults, clock_nets = trace_clocks(instances, ports, clock_ports, library, macros, clock_cells)

    print("Audit            %s" % path)
    print("Instances        %d of %d masters" % (len(instances), len(masters)))
    print("Macros           %d" % sum(1 for i in instances if i.block or i.master in macros))
    print("Outside list     %d" % len(outside))
    for instance in outside:
        print("  not approved   %s (%s)" % (instance.name, instance.master))
    print("Clock nets       %d from %s" % (clock_nets, " ".join(clock_ports)))
    print("Clock-net cells  %d (%s)" % (sum(tree.values()), ", ".join("%s %d" % item for item in sorted(tree.items())) or "none"))
    print("Off clock list   %d" % len(clock_faults))
    for fault in clock_faults:
        print("  clock net      %s" % fault)
    passed = not outside and not clock_faults
    print("AUDIT %s  %s" % ("PASS" if passed else "FAIL", path))
    return passed


def main():
    parser = argparse.ArgumentParser(description="Check every instance against the approved cell lists.")
    parser.add_argument("netlists", nargs="+", help="Verilog netlists (.v) or OpenROAD databases (.odb)")
    parser.add_argument("--cells", default="build/cells", help="folder of approved.txt and clock_cells.txt")
    parser.add_argument("--liberty", default=cell_list.DEFAULT_LIBERTY)
    parser.add_argument("--design", default="design.json")
    options = parser.parse_args()

    try:
        approved = set(cell_list.read_list(os.path.join(options.cells, "approved.txt")))
        clock_cells = set(cell_list.read_list(os.path.join(options.cells, "clock_cells.txt")))
        if not approved or not clock_cells:
            raise AuditError("empty cell lists in %s" % options.cells)
        liberty = os.path.expandvars(options.liberty)
        library = cell_list.read_liberty(liberty)
        with open(options.design) as handle:
            design = json.load(handle)
        macros = set(design.get("macros", []))
        clock_ports = [clock["port"] for clock in design["clocks"]]

        results = [audit(path, library, approved, clock_cells, macros, clock_ports) for path in options.netlists]
    except (AuditError, OSError, ValueError, KeyError) as error:
        print("AUDIT ERROR  %s" % error)
        sys.exit(2)
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
