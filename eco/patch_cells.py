#!/usr/bin/env python3
# ==============================================================================
# patch_cells.py : ECO cells from the base and revised synthesis netlists
# ==============================================================================

import argparse
import glob
import gzip
import random
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "L", "H", "GCLK", "CON", "SN", "rd_out"}
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")
TIE = re.compile(r"^TIE(LO|HI)")
BUFFER = re.compile(r"^BUF")
DRIVE = re.compile(r"x(p?\d+(p\d+)?)_ASAP7_75t_[A-Z]+$")

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<number>\d+'[sS]?[bhdoBHDO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>\\\S+|[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[(){}\[\]:;,.=#])
""", re.X | re.S)


# ------------------------------------------------------------------------------
# Netlist reading
# ------------------------------------------------------------------------------

def tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            sys.exit(f"patch_cells: cannot read '{text[position:position + 40]}'")
        position = match.end()
        if match.lastgroup != "skip":
            found.append(match.group())
    return found


def plain(name):
    return name[1:] if name.startswith("\\") else name


def constant_bits(literal):
    width, value = literal.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if c in "xX" else format(int(c, 16), "04b") for c in digits)
    elif base == "d":
        bits = format(int(digits), "b")
    else:
        bits = "".join(format(int(c, 8), "03b") for c in digits)
    bits = bits.rjust(int(width), "0")[-int(width):]
    return [("const", b) for b in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.wires = {}
        self.cells = []
        self.assigns = []

    def bits(self, wire):
        low, high = self.wires[wire]
        if low is None:
            return [(wire, None)]
        step = 1 if high >= low else -1
        return [(wire, index) for index in range(high, low - step, -step)]


class Parser:
    def __init__(self, items):
        self.items = items
        self.position = 0

    def peek(self):
        return self.items[self.position]

    def take(self, expected=None):
        item = self.items[self.position]
        if expected is not None and item != expected:
            sys.exit(f"patch_cells: expected '{expected}', read '{item}'")
        self.position += 1
        return item

    def range(self):
        if self.peek() != "[":
            return None, None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return low, high

    def expression(self, module):
        item = self.take()
        if item == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if item[0].isdigit():
            return constant_bits(item if "'" in item else f"32'd{item}")
        wire = plain(item)
        if self.peek() != "[":
            return module.bits(wire)
        self.take("[")
        high = int(self.take())
        if self.peek() == ":":
            self.take(":")
            low = int(self.take())
            self.take("]")
            step = 1 if high >= low else -1
            return [(wire, index) for index in range(high, low - step, -step)]
        self.take("]")
        return [(wire, high)]

    def module(self):
        module = Module(plain(self.take()))
        while self.take() != ";":
            pass
        while True:
            item = self.take()
            if item == "endmodule":
                return module
            if item in ("input", "output", "inout", "wire", "reg"):
                low, high = self.range()
                while True:
                    name = plain(self.take())
                    module.wires[name] = (low, high)
                    if item != "wire" and item != "reg":
                        module.ports.append((item, name))
                    if self.take() == ";":
                        break
            elif item == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                master = plain(item)
                if self.peek() == "#":
                    sys.exit(f"patch_cells: parameters on {master} are not read")
                name = plain(self.take())
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.cells.append((master, name, pins))


def read_modules(path):
    with open(path) as handle:
        items = tokens(handle.read())
    parser = Parser(items)
    modules = {}
    while parser.position < len(items):
        if parser.take() == "module":
            module = parser.module()
            modules[module.name] = module
    return modules


# ------------------------------------------------------------------------------
# Flat netlist
# ------------------------------------------------------------------------------

class Netlist:
    """Leaf cells with hierarchical names, and nets as sets of joined wire bits."""

    def __init__(self, path, top):
        self.modules = read_modules(path)
        self.parent = {}
        self.cells = {}
        self.ports = {}
        top_module = self.modules[top]
        for direction, wire in top_module.ports:
            for bit in top_module.bits(wire):
                self.ports[self.bit_name(*bit)] = (direction, self.key("", bit))
        self.expand(top_module, "")
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for name, (direction, net) in self.ports.items():
            if direction == "input":
                self.drivers[self.find(net)] = ("port", name)

    @staticmethod
    def bit_name(wire, index):
        return wire if index is None else f"{wire}[{index}]"

    def key(self, path, bit):
        if bit[0] == "const":
            return ("const", bit[1])
        return (path, bit[0], bit[1])

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # A constant stays the representative of its net
        if second[0] == "const":
            first, second = second, first
        self.parent[second] = first

    def expand(self, module, path):
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.join(self.key(path, a), self.key(path, b))
        for master, name, pins in module.cells:
            if master in self.modules:
                child = self.modules[master]
                child_path = f"{path}{name}/"
                for pin, bits in pins.items():
                    for a, b in zip(child.bits(pin), bits):
                        self.join(self.key(child_path, a), self.key(path, b))
                self.expand(child, child_path)
            else:
                flat = {}
                for pin, bits in pins.items():
                    if len(bits) == 1:
                        flat[pin] = self.key(path, bits[0])
                    else:
                        for index, bit in zip(range(len(bits) - 1, -1, -1), bits):
                            flat[f"{pin}[{index}]"] = self.key(path, bit)
                self.cells[path + name] = (master, flat)
        if not path:
            for name, (master, pins) in self.cells.items():
                self.cells[name] = (master, {pin: self.find(net) for pin, net in pins.items()})

    @staticmethod
    def is_output(master, pin):
        return pin.split("[")[0] in OUTPUTS

    @staticmethod
    def is_register(master):
        return bool(REGISTER.match(master)) or not re.search(r"_ASAP7_", master)


# ------------------------------------------------------------------------------
# Functions
# ------------------------------------------------------------------------------

def read_functions(paths):
    """Output functions of the kit's combinational cells, from Liberty."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
                    expression = re.sub(r"\b1\b", "-1", expression)
                    functions[(cell, pin)] = eval(f"lambda v: {expression}")
    return functions


class Simulation:
    """Random simulation of both netlists from the same values on registers,
    macro outputs and ports, named alike in both. Two nets match when their
    values and their supports (the registers, macro pins and ports that
    reach them) are equal, and neither is constant. Synthesis of the same
    RTL twice can differ in structure, threshold voltage and drive, so
    cells are compared by function."""

    width = 4096

    def __init__(self, functions):
        self.functions = functions
        self.mask = (1 << self.width) - 1
        self.leaves = {}

    def leaf(self, key):
        text = repr(key)
        if text not in self.leaves:
            self.leaves[text] = (random.Random(text).getrandbits(self.width), 1 << len(self.leaves))
        return self.leaves[text]

    def run(self, netlist):
        values = {}
        for start in list(netlist.drivers) + list(netlist.loads):
            stack = [start]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                driver = netlist.drivers.get(net)
                if net[0] == "const":
                    values[net] = (self.mask if net[1] == "1" else 0, 0)
                elif driver is None:
                    values[net] = self.leaf(("undriven",) + net)
                elif driver[0] == "port":
                    values[net] = self.leaf(("port", driver[1]))
                else:
                    name, pin = driver
                    master, pins = netlist.cells[name]
                    if netlist.is_register(master):
                        values[net] = self.leaf(("register", name, pin))
                    else:
                        inputs = {p: n for p, n in pins.items() if not netlist.is_output(master, p)}
                        waiting = [n for n in inputs.values() if n not in values]
                        if waiting:
                            if len(stack) > 500000:
                                sys.exit(f"patch_cells: combinational loop through {name}")
                            stack += waiting
                            continue
                        function = self.functions.get((master, pin))
                        if function is None:
                            sys.exit(f"patch_cells: no Liberty function for {master} {pin}")
                        value = function({p: values[n][0] for p, n in inputs.items()}) & self.mask
                        support = 0
                        for n in inputs.values():
                            support |= values[n][1]
                        values[net] = (value, support)
                stack.pop()
        return values

    def constant(self, value):
        return value[0] in (0, self.mask)


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

def tcl_name(name):
    return "{" + re.sub(r"([\[\]])", r"\\\1", name) + "}"


def folder(name):
    return name.rsplit("/", 1)[0] + "/" if "/" in name else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="synthesis netlist of the frozen RTL")
    parser.add_argument("revision", help="synthesis netlist of the patched RTL")
    parser.add_argument("--top", default="muskrat_tf")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files or patterns")
    parser.add_argument("--out", required=True, help="Tcl table of the patch")
    arguments = parser.parse_args()

    patterns = [path for pattern in arguments.liberty for path in sorted(glob.glob(pattern))]
    if not patterns:
        sys.exit("patch_cells: no Liberty file found")
    simulation = Simulation(read_functions(patterns))
    base = Netlist(arguments.base, arguments.top)
    revision = Netlist(arguments.revision, arguments.top)
    base_values = simulation.run(base)
    revision_values = simulation.run(revision)

    # Base nets by value, each named by its driver
    base_nets = {}
    for net, value in base_values.items():
        driver = base.drivers.get(net)
        if driver and not simulation.constant(value):
            base_nets.setdefault(value, []).append(driver)
    # A net of the base is named by its drivers, nearest in the hierarchy
    # first and logic cells ahead of buffers, which the placed database may
    # have dropped.
    def nearness(driver, near):
        name, _ = driver
        if name == "port":
            return (0, 0, driver)
        shared = 0
        for a, b in zip(folder(name).split("/"), folder(near).split("/")):
            if a != b:
                break
            shared += 1
        return (-shared, bool(BUFFER.match(base.cells[name][0])), driver)

    # Registers, macros and clock gates whose inputs changed, and new ones
    missing = sorted(name for name, (master, _) in base.cells.items()
                     if base.is_register(master) and name not in revision.cells)
    if missing:
        sys.exit(f"patch_cells: {len(missing)} base registers are gone, such as {missing[0]}")
    for name, (direction, net) in revision.ports.items():
        if direction == "output" and base_values.get(base.find(base.ports[name][1])) != \
                revision_values.get(revision.find(net)):
            sys.exit(f"patch_cells: output {name} changes outside a register")

    added = []
    rewired = []
    for name, (master, pins) in sorted(revision.cells.items()):
        if not revision.is_register(master):
            continue
        if name not in base.cells:
            added.append(name)
            continue
        base_pins = base.cells[name][1]
        for pin, net in sorted(pins.items()):
            if revision.is_output(master, pin):
                continue
            # A new leaf in the support counts even where the simulation
            # shows no difference. A leaf that only the base reaches is
            # taken for redundant logic.
            value, support = revision_values[net]
            base_value, base_support = base_values.get(base_pins.get(pin), (None, 0))
            if value != base_value or support & ~base_support:
                rewired.append((name, pin, net))

    # Fan-in of each changed input, down to nets that the base already has
    new_cells = {}
    new_nets = {}
    references = {}

    def reach(net, near):
        value = revision_values[net]
        if value in base_nets:
            references[(value, near)] = sorted(base_nets[value], key=lambda d: nearness(d, near))
            return ("base", (value, near))
        if net[0] == "const":
            sys.exit("patch_cells: a constant without a tie cell")
        driver = revision.drivers.get(net)
        if driver is None or driver[0] == "port":
            sys.exit(f"patch_cells: net {net} has no counterpart in the base")
        name, pin = driver
        # Synthesis buffers on new nets are left out, and the database's
        # own repair sizes the new nets.
        master, pins = revision.cells[name]
        if BUFFER.match(master):
            return reach(pins["A"], near)
        if net not in new_nets:
            new_nets[net] = f"{folder(name)}eco_net_{len(new_nets)}"
        master, pins = revision.cells[name]
        if name not in new_cells and not revision.is_register(master):
            new_cells[name] = None
            new_cells[name] = {p: reach(n, name) for p, n in pins.items()
                               if not revision.is_output(master, p)}
            new_cells[name].update({p: ("new", n) for p, n in pins.items()
                                    if revision.is_output(master, p)})
        return ("new", net)

    connections = {}
    for name in added:
        master, pins = revision.cells[name]
        connections[name] = {}
        for pin, net in pins.items():
            if revision.is_output(master, pin):
                new_nets.setdefault(net, f"{folder(name)}eco_net_{len(new_nets)}")
                connections[name][pin] = ("new", net)
            else:
                connections[name][pin] = reach(net, name)
    for name, pin, net in rewired:
        connections.setdefault(name, {})[pin] = reach(net, name)

    # ------------------------------------------------------------------------
    # Table
    # ------------------------------------------------------------------------

    def token(connection):
        kind, value = connection
        if kind == "new":
            return f"new {tcl_name(new_nets[value])}"
        drivers = " ".join("{" + f"{tcl_name(cell)} {pin}" + "}" for cell, pin in references[value])
        return f"base {{{drivers}}}"

    lines = [
        "# ECO cells, generated by eco/patch_cells.py from",
        f"#   base     {arguments.base}",
        f"#   revision {arguments.revision}",
        "# Do not edit; make eco-layout writes it again.",
        "",
    ]
    counter = 0
    for name in sorted(new_cells):
        master, _ = revision.cells[name]
        counter += 1
        cell = f"{folder(name)}eco_cell_{counter}"
        pins = " ".join(f"{pin} {{{token(c)}}}" for pin, c in sorted(new_cells[name].items()))
        lines.append(f"eco_cell {tcl_name(cell)} {master} {{{pins}}}")
    for name in added:
        master, _ = revision.cells[name]
        pins = " ".join(f"{pin} {{{token(c)}}}" for pin, c in sorted(connections[name].items()))
        lines.append(f"eco_register {tcl_name(name)} {master} {{{pins}}}")
    for name, pin, _ in rewired:
        lines.append(f"eco_rewire {tcl_name(name)} {pin} {{{token(connections[name][pin])}}}")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"patch_cells: {len(new_cells)} cells, {len(added)} registers added, "
          f"{len(rewired)} register inputs rewired, {len(new_nets)} new nets")
    for name in added:
        print(f"  added    {name}")
    for name, pin, _ in rewired:
        print(f"  rewired  {name} {pin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
