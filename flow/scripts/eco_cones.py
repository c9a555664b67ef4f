#!/usr/bin/env python3
"""Finds the logic cones that a functional change alters, for a patch of a routed database.

Both netlists are flat synthesis netlists of the same top. A cone is the
combinational logic behind one input pin of a register or of a named cell
inside the scope, back to ports, register outputs, macro outputs and named
cells. A cone whose leaves or truth table differ between the two netlists is
written out, with the new netlist's cells, as Tcl data for the layout's patch
script. Registers that only the new netlist has are written out too.
"""

import argparse
import gzip
import itertools
import re
import sys


# LIBERTY
def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open_text(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"inputs": set(), "outputs": {}, "sequential": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*(ff|latch|ff_bank|latch_bank|clock_gating_integrated_cell)\b", line):
                    cell["sequential"] = True
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and pin:
                    if match.group(1) == "input":
                        cell["inputs"].add(pin)
                    elif match.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin:
                    cell["outputs"][pin] = match.group(1)
    return cells


def parse_function(text):
    tokens = re.findall(r"\w+|[!&|*+^()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_not()
        while peek() in ("&", "*") or (peek() not in (None, "|", "+", "^", ")", "'")):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, parse_not())
        return node

    def parse_not():
        if peek() == "!":
            take()
            return ("not", parse_not())
        node = parse_atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_atom():
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function: {text}")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    node = parse_or()
    if position != len(tokens):
        raise ValueError(f"unread function: {text}")
    return node


def evaluate(node, values):
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "pin":
        return values[node[1]]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# NETLIST
def read_netlist(path, library):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise ValueError(f"{path}: no module")
    body = module.group(3)
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s*(\[[^\]]+\])?\s*([^;]+);", body):
        for name in names.split(","):
            ports[name.strip()] = direction
    instances = {}
    pattern = re.compile(r"(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\);", re.S)
    for cell, name, pins in pattern.findall(body):
        if cell in ("input", "output", "wire", "module", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", pins):
            net = net.strip()
            if net:
                connections[pin] = net
        instances[name.lstrip("\\")] = (cell, connections)
    drivers = {}
    for name, (cell, connections) in instances.items():
        info = library.get(cell)
        for pin, net in connections.items():
            if info is None:
                if not net.startswith("{"):
                    drivers.setdefault(net, (name, pin))
                continue
            if pin in info["outputs"]:
                drivers[net] = (name, pin)
    return ports, instances, drivers


def generic(name):
    return re.fullmatch(r"_\d+_", name) is not None


# CONES
class Cone:
    def __init__(self, netlist, library, net):
        self.ports, self.instances, self.drivers = netlist
        self.library = library
        self.cells = []
        self.leaves = {}
        self.root = self.walk(net, set())

    def leaf(self, key):
        self.leaves.setdefault(key, None)
        return ("leaf", key)

    def walk(self, net, path):
        net = net.lstrip("\\").strip()
        if net in ("1'b0", "1'h0"):
            return ("const", 0)
        if net in ("1'b1", "1'h1"):
            return ("const", 1)
        driver = self.drivers.get(net)
        if driver is None:
            if net in self.ports or re.fullmatch(r"\w+\[\d+\]", net):
                return self.leaf(("port", net))
            raise ValueError(f"net {net} has no driver")
        name, pin = driver
        cell, connections = self.instances[name]
        info = self.library.get(cell)
        if info is None or info["sequential"] or not generic(name):
            return self.leaf(("pin", name, pin))
        if name in path:
            raise ValueError(f"combinational loop at {name}")
        if name not in self.cells:
            self.cells.append(name)
        function = parse_function(info["outputs"][pin])
        inputs = {}
        for input_pin in info["inputs"]:
            if input_pin in connections:
                inputs[input_pin] = self.walk(connections[input_pin], path | {name})
        return ("cell", function, inputs)

    def value(self, node, assignment):
        kind = node[0]
        if kind == "const":
            return node[1]
        if kind == "leaf":
            return assignment[node[1]]
        function, inputs = node[1], node[2]
        return evaluate(function, {pin: self.value(child, assignment) for pin, child in inputs.items()})

    def table(self, leaves):
        rows = []
        for values in itertools.product((0, 1), repeat=len(leaves)):
            rows.append(self.value(self.root, dict(zip(leaves, values))))
        return rows


def tcl_word(text):
    text = str(text)
    if re.fullmatch(r"[\w.:/-]+", text):
        return text
    return "{" + text + "}"


def tcl_net(reference):
    return "{" + " ".join(tcl_word(part) for part in reference) + "}"


def tcl_pins(connections, new_net):
    return "{" + " ".join("{" + pin + " " + tcl_net(new_net(net)) + "}" for pin, net in sorted(connections.items())) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--scope", required=True, help="instance name prefix of the changed unit")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_", help="prefix of the new cells' and nets' names")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    library = read_liberty(arguments.lib)
    old = read_netlist(arguments.old, library)
    new = read_netlist(arguments.new, library)

    # TARGET PINS
    # Every input pin of a register or named cell in the scope, in the new netlist.
    targets = []
    added_registers = []
    for name, (cell, connections) in sorted(new[1].items()):
        if not name.startswith(arguments.scope) or generic(name):
            continue
        info = library.get(cell)
        if info is None:
            continue
        if name not in old[1]:
            if not info["sequential"]:
                sys.exit(f"named cell {name} is new and not a register")
            added_registers.append(name)
        elif old[1][name][0] != cell:
            sys.exit(f"{name} changes from {old[1][name][0]} to {cell}")
        for pin in sorted(info["inputs"]):
            if pin in connections:
                targets.append((name, pin))
    removed = [name for name in old[1] if name.startswith(arguments.scope) and not generic(name) and name not in new[1]]
    if removed:
        sys.exit(f"named cells removed by the change: {removed}")

    # CHANGED CONES
    changed = []
    for name, pin in targets:
        new_cone = Cone(new, library, new[1][name][1][pin])
        if name in old[1]:
            old_connections = old[1][name][1]
            if pin not in old_connections:
                sys.exit(f"{name}/{pin} is unconnected before the change")
            old_cone = Cone(old, library, old_connections[pin])
            leaves = sorted(set(new_cone.leaves) | set(old_cone.leaves))
            if len(leaves) > 16:
                sys.exit(f"{name}/{pin}: cone of {len(leaves)} leaves is too wide to compare")
            if set(new_cone.leaves) == set(old_cone.leaves) and new_cone.table(leaves) == old_cone.table(leaves):
                continue
        changed.append((name, pin, new_cone))

    # NEW CELLS AND NETS
    cells = {}
    nets = set()
    leaves = {}
    for name, pin, cone in changed:
        for cell_name in cone.cells:
            cells[cell_name] = new[1][cell_name]
        root = new[1][name][1][pin].lstrip("\\").strip()
        for key in cone.leaves:
            leaves[key] = None

    def new_net(net):
        net = net.lstrip("\\").strip()
        driver = new[2].get(net)
        if driver and driver[0] in cells:
            return ("new", arguments.prefix + net.strip("_"))
        if driver and driver[0] in added_registers:
            return ("new", arguments.prefix + net.strip("_"))
        if net in ("1'b0", "1'b1"):
            raise ValueError("constant nets need tie cells")
        if driver is None:
            return ("port", net)
        name, pin = driver
        return ("pin", name, pin)

    # TCL DATA
    # A cell is {name master {{pin net} ...}}, a target {instance pin net}, and
    # a net {new NAME}, {port NAME} or {pin INSTANCE PIN} of the old layout.
    with open(arguments.out, "w") as out:
        out.write("# Generated by flow/scripts/eco_cones.py from\n")
        out.write(f"#   {arguments.old}\n#   {arguments.new}\n")
        out.write("set eco_added_registers {" + " ".join(tcl_word(name) for name in added_registers) + "}\n")
        out.write("set eco_added_cells {\n")
        for cell_name in cells:
            master, connections = cells[cell_name]
            name = arguments.prefix + cell_name.strip("_")
            out.write(f"  {{{name} {master} {tcl_pins(connections, new_net)}}}\n")
        for register in added_registers:
            master, connections = new[1][register]
            out.write(f"  {{{tcl_word(register)} {master} {tcl_pins(connections, new_net)}}}\n")
        out.write("}\n")
        out.write("set eco_targets {\n")
        for name, pin, cone in changed:
            if name in added_registers:
                continue
            out.write(f"  {{{tcl_word(name)} {pin} {tcl_net(new_net(new[1][name][1][pin]))}}}\n")
        out.write("}\n")
    print(f"{len(changed)} cones changed, {len(cells)} cells, {len(added_registers)} registers added")
    for name, pin, cone in changed:
        print(f"  {name}/{pin}: {len(cone.cells)} cells, leaves {sorted(cone.leaves)}")


if __name__ == "__main__":
    main()
