#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gate_netlist import InputError, read_netlist

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|ASYNC)")
SUPPLY_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
CONSTANT = re.compile(r"^1'b[01]$")
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d$")
DRIVE_AND_VT = re.compile(r"x(\d+p)?\d+(DC|f)?_ASAP7_75t_(L|SL|R)$")


def register_name(instance):
    return REGISTER_SUFFIX.sub("", instance)


def read_pin_directions(lefs):
    directions = {}
    for path in lefs:
        if not os.path.isfile(path):
            raise InputError(f"missing LEF {path}")
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1].upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return directions


class Netlist:
    def __init__(self, path, top, directions):
        modules = read_netlist(path)
        if top not in modules:
            raise InputError(f"{path} has no module {top}")
        self.module = modules[top]
        self.instances = {}
        self.driver = {}
        self.loads = {}
        for instance in self.module.instances:
            if instance.master not in directions:
                raise InputError(f"{path}: no LEF for {instance.master} ({instance.name})")
            self.instances[instance.name] = instance
            for pin, bits in instance.connections.items():
                direction = directions[instance.master].get(pin)
                if direction is None:
                    raise InputError(f"{path}: {instance.master} has no pin {pin}")
                for bit in bits:
                    if direction == "OUTPUT":
                        if bit in self.driver:
                            raise InputError(f"{path}: net {bit} has two drivers")
                        self.driver[bit] = (instance.name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((instance.name, pin))
        self.inputs = set()
        self.outputs = set()
        for port, direction in self.module.directions.items():
            bits = self.module.port_bits(port)
            (self.inputs if direction == "input" else self.outputs).update(bits)

    def pin_net(self, instance, pin):
        bits = self.instances[instance].connections.get(pin)
        if not bits or len(bits) != 1:
            raise InputError(f"{instance}/{pin} is not connected to one net")
        return bits[0]


ROUNDS = 8
PATTERNS = 2048 * ROUNDS
MASK = (1 << PATTERNS) - 1
# a net must take each value in this many patterns to be matched by its values
LEAST_SIDE = 512


def read_functions(libs):
    """Each combinational cell's output functions from Liberty, as Python expressions."""
    functions = {}
    for path in libs:
        if not os.path.isfile(path):
            raise InputError(f"missing Liberty {path}")
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([^)\"]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^)\"]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    expression = re.sub(r"([A-Za-z_][A-Za-z0-9_]*)", r"v['\1']", text)
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    expression = re.sub(r"\b1\b", "MASK", expression) if text.strip() in ("1",) else expression
                    functions.setdefault(cell, {})[pin] = compile(f"({expression}) & MASK", cell, "eval")
    return functions


# Blocks of 256 patterns, each with its own chance of a one: a word, or the AND or OR of several
# words. Values that differ only in rare corners, such as a count at 0xFFFF, differ in the
# blocks where nearly every bit is a one or a zero.
BLOCKS = [("one", 1), ("and", 2), ("or", 2), ("and", 4), ("or", 4), ("and", 6), ("or", 6), ("one", 1)]


def leaf_value(key):
    value = 0
    for round_number in range(ROUNDS):
        salt = f"{os.environ.get('ECO_PATTERN_SEED', '')}{round_number} "
        digest = hashlib.sha256((salt + key).encode()).digest()
        for block, (kind, count) in enumerate(BLOCKS):
            words = [int.from_bytes(hashlib.sha256(digest + bytes([block, index])).digest(), "big")
                     for index in range(count)]
            word = words[0]
            for other in words[1:]:
                word = word & other if kind == "and" else word | other
            value = (value << 256) | word
    return value & MASK


class Simulator:
    """Values of every net over random patterns, with each register's outputs and each input
    given the same values in both netlists."""

    def __init__(self, netlist, functions, directions):
        self.netlist = netlist
        self.functions = functions
        self.directions = directions
        self.values = {}
        self.supports = {}

    def support(self, net):
        """The registers and inputs that the net depends on."""
        if net in self.supports:
            return self.supports[net]
        if CONSTANT.match(net):
            result = frozenset()
        elif net in self.netlist.inputs:
            result = frozenset(["port " + net])
        else:
            instance, pin = self.netlist.driver[net]
            cell = self.netlist.instances[instance]
            if SEQUENTIAL.match(cell.master):
                result = frozenset([f"register {register_name(instance)} {pin}"])
            else:
                result = frozenset()
                for in_pin, bits in cell.connections.items():
                    if self.directions[cell.master][in_pin] != "OUTPUT" and bits:
                        result |= self.support(bits[0])
        self.supports[net] = result
        return result

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net == "1'b0":
            result = 0
        elif net == "1'b1":
            result = MASK
        elif net in self.netlist.inputs:
            result = leaf_value("port " + net)
        else:
            if net not in self.netlist.driver:
                raise InputError(f"net {net} has no driver")
            instance, pin = self.netlist.driver[net]
            cell = self.netlist.instances[instance]
            if SEQUENTIAL.match(cell.master):
                result = leaf_value(f"register {register_name(instance)} {pin}")
            else:
                if cell.master not in self.functions or pin not in self.functions[cell.master]:
                    raise InputError(f"no function of {cell.master}/{pin} in Liberty")
                inputs = {}
                for in_pin, bits in cell.connections.items():
                    if self.directions[cell.master][in_pin] != "OUTPUT" and bits:
                        inputs[in_pin] = self.value(bits[0])
                result = eval(self.functions[cell.master][pin], {"MASK": MASK}, {"v": inputs})
        self.values[net] = result
        return result


def balanced(value):
    ones = bin(value).count("1")
    return LEAST_SIDE <= ones <= PATTERNS - LEAST_SIDE


class Matcher:
    """Finds cells of the revised cones that the start netlist already holds, bottom up from the
    registers and ports, so that only logic with a new function is copied."""

    def __init__(self, revised, start, routed, directions, start_registers, routed_registers, functions=None):
        self.revised = revised
        self.start = start
        self.routed = routed
        self.directions = directions
        self.start_registers = start_registers
        self.routed_registers = routed_registers
        self.table = {}
        for name, instance in start.instances.items():
            if SEQUENTIAL.match(instance.master):
                continue
            self.table.setdefault(self.key(instance.master, instance.connections), name)
        self.mapped = {}
        # Where the structure differs, a net of the start with the same values over every
        # pattern is taken; the equivalence check of the result proves each such match.
        self.by_values = {}
        self.revised_values = None
        if functions is not None:
            start_values = Simulator(start, functions, directions)
            self.start_values = start_values
            self.revised_values = Simulator(revised, functions, directions)
            for name in sorted(start.instances):
                instance = start.instances[name]
                if SEQUENTIAL.match(instance.master):
                    continue
                for pin, bits in sorted(instance.connections.items()):
                    if directions[instance.master][pin] != "OUTPUT" or not bits:
                        continue
                    value = start_values.value(bits[0])
                    if balanced(value) and self.routed_net(bits[0]) is not None:
                        self.by_values.setdefault(value, bits[0])

    def key(self, master, connections):
        # cells of one function in another drive strength or threshold voltage are alike
        pins = self.directions[master]
        function = DRIVE_AND_VT.sub("", master)
        inputs = [(pin, tuple(bits)) for pin, bits in connections.items() if pins[pin] != "OUTPUT"]
        if SYMMETRIC.match(function):
            return (function, tuple(sorted(bits for _, bits in inputs)))
        return (function, tuple(sorted(inputs)))

    def routed_net(self, start_net):
        # the start netlist's net, as the routed netlist still holds it with the same driver
        if start_net in self.start.inputs:
            return start_net if start_net in self.routed.loads or start_net in self.routed.driver else None
        driver = self.start.driver.get(start_net)
        if driver is None:
            return None
        instance, pin = driver
        master = self.start.instances[instance].master
        if SEQUENTIAL.match(master):
            name = register_name(instance)
            routed = self.routed_registers.get(name)
            if routed is None or pin not in self.routed.instances[routed].connections:
                return None
            return self.routed.pin_net(routed, pin)
        if self.routed.driver.get(start_net, (None,))[0] != instance:
            return None
        return start_net

    def start_net(self, net):
        """The start netlist's net with the same function as the revised net, or None."""
        if net in self.mapped:
            return self.mapped[net]
        self.mapped[net] = None
        result = None
        if CONSTANT.match(net):
            result = net
        elif net in self.revised.inputs:
            result = net if net in self.start.inputs else None
        else:
            instance, pin = self.revised.driver[net]
            cell = self.revised.instances[instance]
            if SEQUENTIAL.match(cell.master):
                start = self.start_registers.get(register_name(instance))
                if start is not None and pin in self.start.instances[start].connections:
                    result = self.start.pin_net(start, pin)
            else:
                pins = self.directions[cell.master]
                connections = {}
                for in_pin, bits in cell.connections.items():
                    if pins[in_pin] == "OUTPUT":
                        continue
                    mapped = [self.start_net(bit) for bit in bits]
                    connections[in_pin] = mapped
                complete = all(bit is not None for bits in connections.values() for bit in bits)
                found = self.table.get(self.key(cell.master, connections)) if complete else None
                if found is not None:
                    start_bits = self.start.instances[found].connections.get(pin)
                    if start_bits:
                        result = start_bits[0]
        if result is None and self.revised_values is not None and net not in self.revised.inputs:
            driver = self.revised.driver.get(net)
            if driver and not SEQUENTIAL.match(self.revised.instances[driver[0]].master):
                value = self.revised_values.value(net)
                if balanced(value):
                    candidate = self.by_values.get(value)
                    # equal values must also rest on the same registers and inputs
                    if candidate is not None and \
                            self.revised_values.support(net) == self.start_values.support(candidate):
                        result = candidate
        self.mapped[net] = result
        return result

    def reuse(self, net):
        """The routed net that a revised net can take, or None if its logic must be copied."""
        start = self.start_net(net)
        if start is None or CONSTANT.match(start):
            return None
        return self.routed_net(start)


def find_new_cells(revised, sinks, directions, matcher):
    cells = []
    seen = set()
    leaves = {}
    stack = [revised.pin_net(instance, pin) for instance, pin in sinks]
    visited = set()
    while stack:
        net = stack.pop()
        if net in visited or CONSTANT.match(net):
            continue
        visited.add(net)
        routed = matcher.reuse(net)
        if routed is not None:
            leaves[net] = routed
            continue
        if net in revised.inputs:
            raise InputError(f"input {net} is not in the routed netlist")
        instance, pin = revised.driver[net]
        master = revised.instances[instance].master
        if SEQUENTIAL.match(master):
            raise InputError(f"register {instance} of the revised netlist has no match in the routed one")
        if instance in seen:
            continue
        seen.add(instance)
        cells.append(instance)
        for in_pin, bits in revised.instances[instance].connections.items():
            if directions[master][in_pin] != "OUTPUT":
                stack.extend(bits)
    return sorted(cells), leaves


def dead_cells(base, cut_sinks, directions, kept_nets):
    # every cell whose outputs are left without a load once the patch takes the sinks away
    removed = set(cut_sinks)
    pending = [base.pin_net(instance, pin) for instance, pin in cut_sinks]
    dead = set()

    def remaining(net):
        return [load for load in base.loads.get(net, []) if load not in removed]

    while pending:
        net = pending.pop()
        if net not in base.driver or net in base.outputs or net in kept_nets or remaining(net):
            continue
        instance, _ = base.driver[net]
        master = base.instances[instance].master
        if instance in dead or SEQUENTIAL.match(master) or SUPPLY_ONLY.match(master):
            continue
        connections = base.instances[instance].connections
        outputs = [bits[0] for pin, bits in connections.items() if directions[master][pin] == "OUTPUT" and bits]
        if any(out in base.outputs or out in kept_nets or remaining(out) for out in outputs):
            continue
        dead.add(instance)
        for pin, bits in connections.items():
            if directions[master][pin] != "OUTPUT":
                for bit in bits:
                    removed.add((instance, pin))
                    pending.append(bit)
    return sorted(dead)


def tcl_name(name):
    return "{" + name + "}"


def registers_of(netlist):
    registers = {}
    for name, instance in netlist.instances.items():
        if SEQUENTIAL.match(instance.master):
            registers.setdefault(register_name(name), name)
    return registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revised", required=True, help="synthesized netlist of the revised RTL")
    parser.add_argument("--start", required=True, help="synthesized netlist of the start RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed start database")
    parser.add_argument("--changed", required=True, help="changed registers and clock gates, one a line")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", default=[], help="Liberty, to match nets by their values too")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--removed", required=True, help="the removed cells as a [frozen] exception")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    try:
        directions = read_pin_directions(args.lef)
        revised = Netlist(args.revised, args.top, directions)
        start = Netlist(args.start, args.top, directions)
        routed = Netlist(args.routed, args.top, directions)
        revised_registers = registers_of(revised)
        start_registers = registers_of(start)
        routed_registers = registers_of(routed)
        for other, label in ((start_registers, "start"), (routed_registers, "routed")):
            missing = sorted(set(revised_registers) - set(other))
            if missing:
                raise InputError(f"registers of the revised netlist missing from the {label} one: {missing[:5]}")

        points = []
        for line in open(args.changed):
            name = line.strip()
            if not name or name.startswith("#"):
                continue
            if name not in revised_registers:
                raise InputError(f"changed point {name} is no register or clock gate of the revised netlist")
            points.append(name)
        if not points:
            raise InputError(f"{args.changed} lists no changed point")

        sinks = []
        routed_sinks = []
        for name in points:
            instance = revised_registers[name]
            pin = "ENA" if revised.instances[instance].master.startswith("ICG") else "D"
            sinks.append((instance, pin))
            routed_sinks.append((routed_registers[name], pin))

        functions = read_functions(args.lib) if args.lib else None
        matcher = Matcher(revised, start, routed, directions, start_registers, routed_registers, functions)
        cells, leaves = find_new_cells(revised, sinks, directions, matcher)
        new_cell_names = {cell: args.prefix + cell.strip("_") for cell in cells}
        collisions = [name for name in new_cell_names.values() if name in routed.instances]
        if collisions:
            raise InputError(f"new cell names already in the routed netlist: {collisions[:5]}")

        def routed_net(net):
            if net in leaves:
                return leaves[net]
            return args.prefix + net.strip("_").replace("[", "_").replace("]", "_").replace(".", "_")

        new_nets = set()
        connections = []
        for cell in cells:
            instance = revised.instances[cell]
            for pin, bits in sorted(instance.connections.items()):
                if not bits:
                    continue
                if CONSTANT.match(bits[0]):
                    raise InputError(f"{cell}/{pin} is tied to a constant in the revised netlist")
                net = routed_net(bits[0])
                if bits[0] not in leaves:
                    new_nets.add(net)
                connections.append((new_cell_names[cell], pin, net))
        sink_nets = []
        for (instance, pin), (routed_instance, routed_pin) in zip(sinks, routed_sinks):
            net = revised.pin_net(instance, pin)
            if CONSTANT.match(net):
                raise InputError(f"{instance}/{pin} is tied to a constant in the revised netlist")
            sink_nets.append((routed_instance, routed_pin, routed_net(net)))
        kept = set(leaves.values())
        dead = dead_cells(routed, routed_sinks, directions, kept)

        lines = []
        for cell in cells:
            lines.append(f"eco_cell {tcl_name(revised.instances[cell].master)} {tcl_name(new_cell_names[cell])}")
        for instance, pin, net in connections:
            lines.append(f"eco_connect {tcl_name(instance)} {pin} {tcl_name(net)}")
        for instance, pin, net in sink_nets:
            lines.append(f"eco_reconnect {tcl_name(instance)} {pin} {tcl_name(net)}")
        for cell in dead:
            lines.append(f"eco_remove {tcl_name(cell)}")
        with open(args.tcl, "w") as out:
            out.write("\n".join(lines) + "\n")

        summary = {
            "points": points,
            "sinks": [f"{instance}/{pin}" for instance, pin in routed_sinks],
            "cells_added": [new_cell_names[cell] for cell in cells],
            "cells_removed": dead,
            "reused_nets": sorted(set(leaves.values())),
            "new_nets": sorted(new_nets),
        }
        with open(args.summary, "w") as out:
            json.dump(summary, out, indent=1)
        with open(args.removed, "w") as out:
            out.write("# written by make eco-cones (scripts/eco_cones.py): the start's cells whose every load the\n")
            out.write("# revision takes away\n[frozen]\nexcept = [\n")
            out.write("".join(f'  "{cell}",\n' for cell in dead))
            out.write("]\nreason = \"the old next-state logic of the changed registers and clock gate enables, which nothing else reads\"\n")
        print(f"eco cones: {len(points)} points, {len(cells)} cells added, {len(dead)} removed, "
              f"{len(set(leaves.values()))} nets reused, {len(new_nets)} new nets")
    except InputError as error:
        print(f"FAIL  {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
