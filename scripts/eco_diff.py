#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_diff.py  -  functional difference of two synthesized netlists
# ------------------------------------------------------------------

import argparse
import hashlib
import random
import re
import sys

PATTERN_BITS = 4096
MASK = (1 << PATTERN_BITS) - 1

# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False


def read_liberty(file_names):
    cells = {}
    for file_name in file_names:
        text = open(file_name).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            body = group_body(text, match.end() - 1)
            cell = Cell(match.group(1))
            cell.sequential = re.search(r"\b(ff|latch|ff_bank|statetable)\s*\(", body) is not None
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if direction is None:
                    continue
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                if direction.group(1) == "input":
                    cell.inputs.append(pin.group(2))
                elif direction.group(1) == "output":
                    cell.outputs[pin.group(2)] = function.group(1) if function else None
            cells[cell.name] = cell
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced Liberty group")


def python_function(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(text, function, "eval")


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'b[01xz]+)|(\[\s*\d+\s*(?::\s*\d+\s*)?\])|([(){},;.=:])")


class Netlist:
    def __init__(self):
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, constant, select, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("const", constant)
        elif select is not None:
            yield ("select", select)
        else:
            yield ("symbol", symbol)


def read_netlist(file_name):
    netlist = Netlist()
    stream = list(tokens(open(file_name).read()))
    position = 0

    def expression():
        nonlocal position
        kind, value = stream[position]
        if kind == "symbol" and value == "{":
            position += 1
            bits = []
            while not (stream[position] == ("symbol", "}")):
                if stream[position] == ("symbol", ","):
                    position += 1
                    continue
                bits.extend(expression())
            position += 1
            return bits
        if kind == "const":
            position += 1
            width, digits = value.split("'b")
            return list(digits[-int(width):].rjust(int(width), "0"))
        position += 1
        if position < len(stream) and stream[position][0] == "select":
            select = stream[position][1]
            position += 1
            numbers = [int(n) for n in re.findall(r"\d+", select)]
            if len(numbers) == 1:
                return [f"{value}[{numbers[0]}]"]
            high, low = numbers
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        if value in netlist.widths:
            high, low = netlist.widths[value]
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        return [value]

    while position < len(stream):
        kind, value = stream[position]
        if kind == "name" and value in ("input", "output", "wire", "inout"):
            direction = value
            position += 1
            width = None
            if stream[position][0] == "select":
                numbers = [int(n) for n in re.findall(r"\d+", stream[position][1])]
                width = (numbers[0], numbers[1])
                position += 1
            names = []
            while stream[position] != ("symbol", ";"):
                if stream[position][0] == "name":
                    names.append(stream[position][1])
                position += 1
            position += 1
            for name in names:
                if width is not None:
                    netlist.widths[name] = width
                if direction in ("input", "output", "inout"):
                    netlist.ports[name] = direction
            continue
        if kind == "name" and value == "assign":
            position += 1
            left = expression()
            position += 1
            right = expression()
            position += 1
            for target, source in zip(left, right):
                netlist.aliases[target] = source
            continue
        if kind == "name" and value in ("module", "endmodule"):
            position += 1
            if value == "module":
                while stream[position] != ("symbol", ";"):
                    position += 1
                position += 1
            continue
        if kind == "name" and position + 1 < len(stream) and stream[position + 1][0] == "name":
            master = value
            name = stream[position + 1][1]
            position += 2
            pins = {}
            if stream[position] == ("symbol", "("):
                position += 1
                while stream[position] != ("symbol", ")"):
                    if stream[position] == ("symbol", "."):
                        pin = stream[position + 1][1]
                        position += 3
                        if stream[position] == ("symbol", ")"):
                            bits = []
                        else:
                            bits = expression()
                        position += 1
                        pins[pin] = bits
                    else:
                        position += 1
                position += 1
            position += 1
            netlist.instances[name] = (master, pins)
            continue
        position += 1
    return netlist


def port_bits(netlist, direction):
    bits = []
    for name, port_direction in netlist.ports.items():
        if port_direction != direction:
            continue
        if name in netlist.widths:
            high, low = netlist.widths[name]
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
        else:
            bits.append(name)
    return bits


# ------------------------------------------------------------------
# Random simulation
# ------------------------------------------------------------------


def leaf_value(name):
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "big")
    return random.Random(seed).getrandbits(PATTERN_BITS)


class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.signatures = {}
        self.functions = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                raise SystemExit(f"eco_diff: no Liberty cell {master} for {name}")
            for pin, bits in pins.items():
                width = len(bits)
                for index, net in enumerate(bits):
                    pin_name = pin if width == 1 else f"{pin}[{width - 1 - index}]"
                    if pin in cell.outputs:
                        self.driver[net] = (name, pin_name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_name))

    def resolve(self, net):
        seen = set()
        while net in self.netlist.aliases and net not in self.driver:
            if net in seen:
                break
            seen.add(net)
            net = self.netlist.aliases[net]
        return net

    def signature(self, net):
        net = self.resolve(net)
        if net in ("0", "1"):
            return MASK if net == "1" else 0
        if net in self.signatures:
            return self.signatures[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.signatures[current] = leaf_value("net " + current)
                stack.pop()
                continue
            name, pin_name, pin = driver
            master, pins = self.netlist.instances[name]
            cell = self.cells[master]
            function = cell.outputs[pin]
            if cell.sequential or function is None or master not in self.cells or len(pins[pin]) > 1:
                self.signatures[current] = leaf_value(f"{name}/{pin_name}")
                stack.pop()
                continue
            pending = []
            values = {}
            for input_pin in cell.inputs:
                bits = pins.get(input_pin, [])
                if len(bits) != 1:
                    continue
                source = self.resolve(bits[0])
                if source in ("0", "1"):
                    values[input_pin] = MASK if source == "1" else 0
                elif source in self.signatures:
                    values[input_pin] = self.signatures[source]
                else:
                    pending.append(source)
            if pending:
                stack.extend(pending)
                continue
            if function.strip() in ("0", "1"):
                self.signatures[current] = MASK if function.strip() == "1" else 0
                stack.pop()
                continue
            code = self.functions.get(function)
            if code is None:
                code = self.functions[function] = python_function(function)
            self.signatures[current] = eval(code, {}, values) & MASK
            stack.pop()
        return self.signatures[net]


# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------


def is_register(design, name):
    master = design.netlist.instances[name][0]
    cell = design.cells[master]
    return cell.sequential and "GCLK" not in cell.outputs


def is_clock_gate(design, name):
    master = design.netlist.instances[name][0]
    return "GCLK" in design.cells[master].outputs


def clock_source(design, net, depth=0):
    net = design.resolve(net)
    driver = design.driver.get(net)
    if driver is None:
        return ("port", net)
    name, pin_name, pin = driver
    master, pins = design.netlist.instances[name]
    if is_clock_gate(design, name):
        return ("gate", clock_source(design, pins["CLK"][0], depth + 1))
    inputs = [p for p in design.cells[master].inputs if len(pins.get(p, [])) == 1]
    if len(inputs) == 1 and depth < 20:
        return ("buffer", master, clock_source(design, pins[inputs[0]][0], depth + 1))
    return ("cell", name)


def sink_pins(design, name):
    master, pins = design.netlist.instances[name]
    cell = design.cells[master]
    return [pin for pin in cell.inputs if pin in pins and len(pins[pin]) == 1 and pin not in ("CLK",)]


def gated_registers(design, gate):
    gclk = design.netlist.instances[gate][1]["GCLK"][0]
    registers = []
    stack = [gclk]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in design.loads.get(net, []):
            if is_register(design, load):
                registers.append(load)
            elif is_clock_gate(design, load):
                continue
            else:
                load_master, load_pins = design.netlist.instances[load]
                for output in design.cells[load_master].outputs:
                    stack.extend(load_pins.get(output, []))
    return sorted(registers)


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Difference of a patched netlist against the frozen one, as an ECO plan")
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched design")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--plan", required=True, help="Tcl plan for the ECO stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    cells = read_liberty(args.liberty)
    old = Design(read_netlist(args.old), cells)
    new = Design(read_netlist(args.new), cells)
    report = []

    # Ports must be the same
    if old.netlist.ports != new.netlist.ports:
        raise SystemExit("eco_diff: the patched design changes the ports")

    # Registers by name, clock gates by the first register they clock
    old_registers = {name for name in old.netlist.instances if is_register(old, name)}
    new_registers = {name for name in new.netlist.instances if is_register(new, name)}
    removed = sorted(old_registers - new_registers)
    added = sorted(new_registers - old_registers)
    if removed:
        raise SystemExit("eco_diff: registers removed by the patch are not handled: " + " ".join(removed))

    old_gates = {}
    for name in old.netlist.instances:
        if is_clock_gate(old, name):
            registers = gated_registers(old, name)
            if registers:
                old_gates[registers[0]] = name

    # Every compared pin, as (instance in the frozen design, pin, net in the patched design)
    changed = []
    compared = 0
    for name in sorted(new_registers & old_registers):
        new_master, new_pins = new.netlist.instances[name]
        old_master, old_pins = old.netlist.instances[name]
        if new_master != old_master:
            raise SystemExit(f"eco_diff: {name} changes from {old_master} to {new_master}")
        if clock_source(new, new_pins["CLK"][0]) != clock_source(old, old_pins["CLK"][0]):
            raise SystemExit(f"eco_diff: the clock of {name} changes, which the ECO stage does not handle")
        for pin in sink_pins(new, name):
            compared += 1
            if new.signature(new_pins[pin][0]) != old.signature(old_pins[pin][0]):
                changed.append((name, pin, new.resolve(new_pins[pin][0])))

    for name in sorted(new.netlist.instances):
        if not is_clock_gate(new, name):
            continue
        registers = gated_registers(new, name)
        if not registers or registers[0] not in old_gates:
            raise SystemExit(f"eco_diff: clock gate {name} has no counterpart in the frozen design")
        old_name = old_gates[registers[0]]
        compared += 1
        new_gate = new.netlist.instances[name][1]["GATE"][0]
        old_gate = old.netlist.instances[old_name][1]["GATE"][0]
        if new.signature(new_gate) != old.signature(old_gate):
            changed.append((f"gate-of {registers[0]}", "GATE", new.resolve(new_gate)))

    for name in sorted(new.netlist.instances):
        master, pins = new.netlist.instances[name]
        if design_is_macro(new, name):
            old_pins = old.netlist.instances[name][1]
            for pin, bits in pins.items():
                if pin in new.cells[master].outputs:
                    continue
                for index, net in enumerate(bits):
                    compared += 1
                    if new.signature(net) != old.signature(old_pins[pin][index]):
                        raise SystemExit(f"eco_diff: macro input {name}/{pin} changes, which the ECO stage does not handle")

    for bit in port_bits(new.netlist, "output"):
        compared += 1
        if new.signature(bit) != old.signature(bit):
            raise SystemExit(f"eco_diff: output {bit} changes, which the ECO stage does not handle")

    # Nets of the frozen design by signature, as anchors for the copied cones.
    # Nets that read all 0 or all 1 are never anchors, so that a rare signal
    # can't be taken for another.
    anchors = {}
    for net, (name, pin_name, pin) in old.driver.items():
        value = old.signature(net)
        master, pins = old.netlist.instances[name]
        if value in (0, MASK) or len(pins[pin]) > 1 or is_buffer(old, name):
            continue
        rank = 1 if old.cells[master].sequential or design_is_macro(old, name) else 2
        if value not in anchors or anchors[value][0] > rank:
            anchors[value] = (rank, name, pin_name)
    for bit in port_bits(old.netlist, "input"):
        anchors[old.signature(bit)] = (0, "port", bit)

    # Cones of the changed pins and of the new registers, copied from the
    # patched netlist down to anchors and new registers
    new_cells = []
    new_nets = {}
    connections = []
    cone_done = set()

    def net_reference(net):
        net = new.resolve(net)
        if net in ("0", "1"):
            return f"tie {net}"
        driver = new.driver.get(net)
        if driver is not None and driver[0] in added:
            return f"new {tcl_word(net)}"
        if driver is not None and is_buffer(new, driver[0]):
            return net_reference(new.netlist.instances[driver[0]][1]["A"][0])
        value = new.signature(net)
        if value in anchors:
            rank, name, pin = anchors[value]
            if name == "port":
                return f"port {tcl_word(pin)}"
            return f"existing {tcl_word(name)} {pin}"
        if driver is None:
            raise SystemExit(f"eco_diff: net {net} has no driver and no counterpart")
        copy_cone(net)
        return f"new {tcl_word(net)}"

    def copy_cone(net):
        if net in cone_done:
            return
        cone_done.add(net)
        name, pin_name, pin = new.driver[net]
        master, pins = new.netlist.instances[name]
        new_nets[net] = True
        pin_refs = [(pin, f"new {tcl_word(net)}")]
        for input_pin in new.cells[master].inputs:
            if input_pin in pins and len(pins[input_pin]) == 1:
                pin_refs.append((input_pin, net_reference(pins[input_pin][0])))
        new_cells.append((f"eco1_cell{len(new_cells)}", master, pin_refs))

    register_cells = []
    for name in added:
        master, pins = new.netlist.instances[name]
        pin_refs = []
        for pin, bits in pins.items():
            if len(bits) != 1:
                continue
            if pin in new.cells[master].outputs:
                new_nets[new.resolve(bits[0])] = True
                pin_refs.append((pin, f"new {tcl_word(new.resolve(bits[0]))}"))
            elif pin == "CLK":
                pin_refs.append((pin, "clock " + tcl_word(clock_sibling(new, name, old_registers))))
            elif pin in ("RESET_B", "SET_B"):
                siblings = pin_sibling(new, name, pin, old_registers)
                pin_refs.append((pin, f"sibling {tcl_word(siblings)} {pin}"))
            else:
                pin_refs.append((pin, net_reference(bits[0])))
        register_cells.append((name, master, pin_refs))

    rewires = []
    for instance, pin, net in changed:
        rewires.append((instance, pin, net_reference(net)))

    with open(args.plan, "w") as stream:
        stream.write("# ECO plan written by scripts/eco_diff.py\n")
        stream.write(f"# frozen {args.old}\n# patched {args.new}\n\n")
        stream.write("set eco_registers {\n")
        for name, master, pin_refs in register_cells:
            stream.write(f"  {{{tcl_word(name)} {master} {{{' '.join('{' + p + ' ' + r + '}' for p, r in pin_refs)}}}}}\n")
        stream.write("}\n\nset eco_cells {\n")
        for name, master, pin_refs in new_cells:
            stream.write(f"  {{{name} {master} {{{' '.join('{' + p + ' ' + r + '}' for p, r in pin_refs)}}}}}\n")
        stream.write("}\n\nset eco_rewires {\n")
        for instance, pin, reference in rewires:
            stream.write(f"  {{{tcl_word(instance)} {pin} {{{reference}}}}}\n")
        stream.write("}\n")

    report.append(f"eco_diff: {compared} pins compared, {len(changed)} changed, "
                  f"{len(added)} registers added, {len(new_cells)} gates copied")
    for name in added:
        report.append(f"added register {name}")
    for instance, pin, net in changed:
        report.append(f"changed {instance}/{pin}")
    with open(args.report, "w") as stream:
        stream.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 0


def is_buffer(design, name):
    master, pins = design.netlist.instances[name]
    cell = design.cells[master]
    return list(cell.outputs.values()) == ["A"] and cell.inputs == ["A"]


def design_is_macro(design, name):
    master = design.netlist.instances[name][0]
    return master.startswith("RM_")


def clock_sibling(design, name, old_registers):
    """Registers of the frozen design on the same clock, nearest in name first."""
    clock = design.netlist.instances[name][1]["CLK"][0]
    candidates = [load for load, pin in design.loads.get(design.resolve(clock), [])
                  if pin == "CLK" and load in old_registers]
    prefix = name.rsplit(".", 1)[0] + "."
    candidates.sort(key=lambda load: (not load.startswith(prefix), load))
    if not candidates:
        raise SystemExit(f"eco_diff: no register of the frozen design shares the clock of {name}")
    return " ".join(candidates[:40])


def pin_sibling(design, name, pin, old_registers):
    net = design.netlist.instances[name][1][pin][0]
    prefix = name.rsplit(".", 1)[0] + "."
    candidates = [load for load, load_pin in design.loads.get(design.resolve(net), [])
                  if load_pin == pin and load in old_registers]
    candidates.sort(key=lambda load: (not load.startswith(prefix), load))
    if not candidates:
        raise SystemExit(f"eco_diff: no register of the frozen design shares {pin} of {name}")
    return " ".join(candidates[:40])


if __name__ == "__main__":
    sys.exit(main())
