#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# next_state.py  Registers whose next state differs between two netlists
# ---------------------------------------------------------------------------

import argparse
import random
import re
import sys

from netlist import ReadError, read_liberty, read_netlist, Connections

REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def register_name(instance_name):
    return REGISTER_SUFFIX.sub("", instance_name)


# ---------------------------------------------------------------------------
# Liberty functions
# ---------------------------------------------------------------------------
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[()!'*&+|^])")


class Function:
    """A cell output function as a tree of ('and'|'or'|'xor'|'not', ...)."""

    def __init__(self, text):
        self.tokens = [match.group(1) for match in FUNCTION_TOKEN.finditer(text)]
        if "".join(self.tokens) != re.sub(r"\s+", "", text):
            raise ReadError("unreadable function %s" % text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ReadError("unreadable function %s" % text)

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.position += 1
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else ("or",) + tuple(terms)

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.position += 1
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ("xor",) + tuple(terms)

    # Juxtaposition is an AND as well
    def parse_and(self):
        terms = [self.parse_not()]
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")", "'"):
            if self.peek() in ("*", "&"):
                self.position += 1
            terms.append(self.parse_not())
        return terms[0] if len(terms) == 1 else ("and",) + tuple(terms)

    def parse_not(self):
        if self.peek() == "!":
            self.position += 1
            return ("not", self.parse_not())
        term = self.parse_atom()
        while self.peek() == "'":
            self.position += 1
            term = ("not", term)
        return term

    def parse_atom(self):
        token = self.peek()
        if token is None:
            raise ReadError("function ends early")
        self.position += 1
        if token == "(":
            term = self.parse_or()
            if self.peek() != ")":
                raise ReadError("unbalanced function")
            self.position += 1
            return term
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values, mask) & mask
    operands = [evaluate(term, values, mask) for term in tree[1:]]
    result = operands[0]
    for operand in operands[1:]:
        if kind == "and":
            result &= operand
        elif kind == "or":
            result |= operand
        else:
            result ^= operand
    return result


def canonical(tree):
    kind = tree[0]
    if kind in ("pin", "const"):
        return tree
    if kind == "not":
        return ("not", canonical(tree[1]))
    return (kind,) + tuple(sorted((canonical(term) for term in tree[1:]), key=repr))


# ---------------------------------------------------------------------------
# One netlist as a graph of gates over boundary signals
# ---------------------------------------------------------------------------
class Graph:
    def __init__(self, path, cells, functions):
        self.design = read_netlist(path)
        self.connections = Connections(self.design, cells)
        if self.connections.unknown:
            raise ReadError("%s: cells without Liberty: %s" % (path, " ".join(self.connections.unknown)))
        self.cells = cells
        self.functions = functions
        self.gates = {}
        self.leaves = {}
        self.points = {}
        for instance in self.design.instances.values():
            cell = cells[instance.master]
            sequential = cell.flop or cell.latch
            boxed = sequential or cell.clock_gate or not cell.functions or \
                any(pin not in cell.functions for pin in cell.outputs())
            owner = "reg %s" % register_name(instance.name) if sequential else "cell %s" % instance.name
            for pin in cell.outputs():
                if boxed:
                    for label, bit in self.pin_bits(instance, pin):
                        if not bit.startswith("'"):
                            self.leaves[self.design.net(bit)] = "%s/%s" % (owner, label)
                    continue
                net = self.connections.pin_net(instance, pin)
                if net is not None:
                    self.gates[net] = (instance, pin)
            if boxed:
                for pin in cell.inputs():
                    if pin in cell.clock_pins and sequential:
                        continue
                    for label, bit in self.pin_bits(instance, pin):
                        self.points["%s/%s" % (owner, label)] = self.bit_reference(bit)
        for net, port in self.connections.port_drivers.items():
            self.leaves[net] = "port %s" % port
        for name, direction in self.design.ports.items():
            if direction == "input":
                continue
            width = self.design.widths.get(name)
            bits = [name] if width is None else ["%s[%d]" % (name, bit) for bit in range(min(width), max(width) + 1)]
            for bit in bits:
                self.points["port %s" % bit] = ("net", self.design.net(bit))

    def input_of(self, instance, pin):
        bits = instance.pins.get(pin)
        if not bits:
            return ("const", "x")
        return self.bit_reference(bits[0])

    def bit_reference(self, bit):
        if bit.startswith("'"):
            return ("const", bit[1:])
        return ("net", self.design.net(bit))

    # Bits of a pin, a bus pin's numbered from its last bit
    @staticmethod
    def pin_bits(instance, pin):
        bits = instance.pins.get(pin) or []
        if len(bits) == 1:
            return [(pin, bits[0])]
        return [("%s[%d]" % (pin, index), bit) for index, bit in enumerate(reversed(bits))]

    def gate_inputs(self, net):
        instance, pin = self.gates[net]
        cell = self.cells[instance.master]
        return {name: self.input_of(instance, name) for name in cell.inputs()}

    def function(self, net):
        instance, pin = self.gates[net]
        return self.functions[(instance.master, pin)]

    # Gate nets of a point's cone, inputs before outputs
    def cone(self, reference):
        if reference[0] != "net":
            return []
        return self.order([reference[1]])

    def order(self, starts):
        order = []
        seen = set()
        stack = [(net, False) for net in reversed(starts)]
        while stack:
            net, expanded = stack.pop()
            if expanded:
                order.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            if net in self.gates:
                stack.append((net, True))
                for source in self.gate_inputs(net).values():
                    if source[0] == "net" and source[1] not in seen:
                        stack.append((source[1], False))
        return order

    # Identity of a net that no gate drives
    def leaf_key(self, net):
        if net in self.leaves:
            return ("leaf", self.leaves[net])
        return ("undriven", id(self), net)


# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
# Nets of both netlists are numbered by their function tree over boundary
# signals, so that a point with the same number on both sides is equal.
class Structure:
    def __init__(self, graphs, nets):
        self.graphs = graphs
        self.table = {}
        self.keys = [{}, {}]
        for side in (0, 1):
            for net in nets[side]:
                self.keys[side][net] = self.gate_key(side, net)

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def net_key(self, side, net):
        keys = self.keys[side]
        if net not in keys:
            keys[net] = self.intern(self.graphs[side].leaf_key(net))
        return keys[net]

    def source_key(self, side, source):
        if source[0] == "const":
            return self.intern(("const", source[1]))
        return self.net_key(side, source[1])

    def gate_key(self, side, net):
        graph = self.graphs[side]
        inputs = graph.gate_inputs(net)

        def walk(tree):
            kind = tree[0]
            if kind == "pin":
                return self.source_key(side, inputs[tree[1]])
            if kind == "const":
                return self.intern(("const", str(tree[1])))
            terms = [walk(term) for term in tree[1:]]
            if kind == "not":
                return self.intern(("not", terms[0]))
            return self.intern((kind,) + tuple(sorted(terms)))
        return walk(graph.function(net))


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
def value_of(reference, values, mask):
    if reference[0] == "const":
        return mask if reference[1] == "1" else 0
    return values.get(reference[1], 0)


def simulate(graph, order, leaf_values, mask):
    values = {net: leaf_values[leaf] for net, leaf in graph.leaves.items()}
    for net in order:
        pins = {pin: value_of(source, values, mask) for pin, source in graph.gate_inputs(net).items()}
        values[net] = evaluate(graph.function(net), pins, mask)
    return values


# ---------------------------------------------------------------------------
# Cells of both netlists
# ---------------------------------------------------------------------------
# Cells under the same name with the same connections count as kept. Every
# other cell must lie in the fan-in cone of a changed register.
def compare_cells(graphs, changed, added_registers):
    designs = [graph.design for graph in graphs]
    kept = []
    reconnected = []
    for name in sorted(set(designs[0].instances) & set(designs[1].instances)):
        first, second = designs[0].instances[name], designs[1].instances[name]
        if first.master == second.master and first.pins == second.pins:
            kept.append(name)
        else:
            reconnected.append(name)
    removed = sorted(set(designs[0].instances) - set(designs[1].instances))
    added = sorted(set(designs[1].instances) - set(designs[0].instances))

    outside = []
    for side, names in ((0, removed + reconnected), (1, added + reconnected)):
        graph = graphs[side]
        cone = set()
        registers = {register_name(instance.name): instance for instance in graph.design.instances.values()
                     if graph.cells[instance.master].flop}
        for register in changed + (added_registers if side == 1 else []):
            instance = registers.get(register)
            if instance is None:
                continue
            cone.add(instance.name)
            for net in graph.cone(graph.input_of(instance, "D")):
                cone.add(graph.gates[net][0].name)
        outside += ["%s (%s netlist)" % (name, ("old", "new")[side]) for name in names if name not in cone]
    return len(kept), removed, added, reconnected, sorted(set(outside))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Registers whose next state differs between two netlists")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--changed", nargs="*", default=[], help="registers expected to differ")
    parser.add_argument("--added", nargs="*", default=[],
                        help="registers that only the new netlist has")
    parser.add_argument("--rounds", type=int, default=48, help="random rounds of 2048 vectors")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cells", action="store_true",
                        help="require every cell that differs to lie in a changed register's cone")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        cells = read_liberty(arguments.liberty)
        functions = {}
        for name, cell in cells.items():
            for pin, text in cell.functions.items():
                if cell.directions.get(pin) == "output" and not (cell.flop or cell.latch):
                    functions[(name, pin)] = canonical(Function(text).tree)
        graphs = [Graph(arguments.old, cells, functions), Graph(arguments.new, cells, functions)]
    except (ReadError, OSError) as error:
        print("FAIL  %s" % error)
        return 1

    # Points and boundary signals of both sides
    failures = []
    names = [set(graph.points) for graph in graphs]
    leaf_sets = [set(graph.leaves.values()) for graph in graphs]
    added = set(arguments.added)
    new_registers = {register_name(instance.name) for instance in graphs[1].design.instances.values()
                     if cells[instance.master].flop or cells[instance.master].latch}
    old_registers = {register_name(instance.name) for instance in graphs[0].design.instances.values()
                     if cells[instance.master].flop or cells[instance.master].latch}
    for name in sorted(added):
        if name not in new_registers or name in old_registers:
            failures.append("added register %s is not a register of the new netlist alone" % name)

    def is_added(label):
        return label.startswith("reg ") and label[4:].rsplit("/", 1)[0] in added
    added_points = set()
    for side, label in ((0, "old"), (1, "new")):
        for point in sorted(names[side] - names[1 - side]):
            if side == 1 and is_added(point):
                added_points.add(point)
                continue
            failures.append("%s only in the %s netlist" % (point, label))
        for leaf in sorted(leaf_sets[side] - leaf_sets[1 - side]):
            if side == 1 and is_added(leaf):
                continue
            failures.append("signal %s only in the %s netlist" % (leaf, label))
    points = sorted(names[0] & names[1])
    expected = {"reg %s/D" % name for name in arguments.changed}
    for point in sorted(expected - set(points)):
        failures.append("changed register %s matches no register" % point[4:-2])

    # Structure
    nets = [graph.order(list(graph.gates)) for graph in graphs]
    structure = Structure(graphs, nets)
    verdicts = {}
    for point in points:
        if structure.source_key(0, graphs[0].points[point]) == structure.source_key(1, graphs[1].points[point]):
            verdicts[point] = ("equal", "same structure")

    # Random simulation of the rest. Inputs lean towards ones or zeros in
    # most rounds, so that long carry chains and wide decodes are reached.
    generator = random.Random(arguments.seed)
    width = 2048
    mask = (1 << width) - 1
    leaves = sorted(leaf_sets[0] | leaf_sets[1])
    open_points = [point for point in points if point not in verdicts]
    for round_number in range(arguments.rounds):
        mixing = (0, 3, -3, 1, -1, 7)[round_number % 6]
        leaf_values = {}
        for leaf in leaves:
            value = generator.getrandbits(width)
            for _ in range(abs(mixing)):
                more = generator.getrandbits(width)
                value = value | more if mixing > 0 else value & more
            leaf_values[leaf] = value
        values = [simulate(graphs[side], nets[side], leaf_values, mask) for side in (0, 1)]
        for point in open_points:
            results = [value_of(graphs[side].points[point], values[side], mask) for side in (0, 1)]
            if results[0] != results[1] and point not in verdicts:
                verdicts[point] = ("differ", "simulation, round %d" % (round_number + 1))
    for point in open_points:
        verdicts.setdefault(point, ("alike", "%d random vectors" % (arguments.rounds * width)))

    if arguments.cells:
        kept, removed, added_cells, reconnected, outside = compare_cells(graphs, arguments.changed, arguments.added)
        for name in outside:
            failures.append("cell %s differs outside the changed registers' cones" % name)

    changed = sorted(point for point, verdict in verdicts.items() if verdict[0] == "differ")
    alike = sorted(point for point, verdict in verdicts.items() if verdict[0] == "alike")
    for point in changed:
        if point not in expected:
            failures.append("%s differs but is not listed as changed" % point)
    for point in sorted(expected & set(points)):
        if verdicts[point][0] != "differ":
            failures.append("%s is listed as changed but no vector tells it apart" % point)

    counts = {}
    for verdict, how in verdicts.values():
        counts[(verdict, how.split(",")[0])] = counts.get((verdict, how.split(",")[0]), 0) + 1
    with open(arguments.report, "w") as out:
        out.write("Next-state functions of %s (old) and %s (new),\n" % (arguments.old, arguments.new))
        out.write("over register outputs, input ports, macro and clock gate outputs matched by name.\n\n")
        out.write("compare points                   %6d\n" % len(points))
        out.write("points of added registers        %6d\n" % len(added_points))
        out.write("equal by structure               %6d\n" % sum(1 for v in verdicts.values() if v[0] == "equal"))
        out.write("differ in simulation             %6d\n" % len(changed))
        out.write("alike in every random vector     %6d\n" % len(alike))
        out.write("random vectors                   %6d\n" % (arguments.rounds * width))
        if arguments.cells:
            out.write("\ncells kept                       %6d\n" % kept)
            out.write("cells removed                    %6d\n" % len(removed))
            out.write("cells added                      %6d\n" % len(added_cells))
            out.write("cells reconnected                %6d\n" % len(reconnected))
            out.write("cells outside the changed cones  %6d\n" % len(outside))
            for name in reconnected:
                out.write("  reconnected %s\n" % name)
        out.write("\nVerdicts by how they were reached:\n")
        for (verdict, how), count in sorted(counts.items()):
            out.write("  %-8s %-28s %6d\n" % (verdict, how, count))
        out.write("\nPoints that differ in simulation:\n")
        for point in sorted(verdicts):
            verdict, how = verdicts[point]
            if verdict == "differ":
                out.write("  %-48s %-9s %s\n" % (point, verdict, how))
        if failures:
            out.write("\nFailures:\n")
            for failure in failures:
                out.write("  %s\n" % failure)
    print("next_state: %d points, %d equal by structure, %d differ in simulation, %d alike in %d vectors"
          % (len(points), len(points) - len(changed) - len(alike), len(changed), len(alike), arguments.rounds * width))
    if failures:
        for failure in failures[:10]:
            print("FAIL  %s" % failure)
        return 1
    print("PASS  exactly the %d listed registers differ in simulation%s" % (len(expected),
          ", and the %d added registers are the new netlist's alone" % len(added) if added else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
