#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_reference.py  Reference netlist of a metal-only ECO
# ---------------------------------------------------------------------------

import argparse
import re
import sys

from netlist import ReadError, read_liberty, read_netlist, Connections

REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
PLAIN_NAME      = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
INSTANCE_START  = re.compile(r"^[ \t]*([A-Za-z_][A-Za-z0-9_$]*)[ \t]+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)[ \t]*\(",
                             re.MULTILINE)
SHARED_PINS     = ("CLK", "RESET_B")
WIRE_LINE       = re.compile(r"^[ \t]*wire[ \t]+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)[ \t]*;[ \t]*\n", re.MULTILINE)


def register_name(instance_name):
    return REGISTER_SUFFIX.sub("", instance_name)


def identifier(name):
    return name if PLAIN_NAME.match(name) else "\\%s " % name


# Verilog text of one bit of a netlist
def bit_text(design, bit):
    if bit.startswith("'"):
        return "1'b%s" % bit[1:]
    match = re.match(r"^(.*)\[(\d+)\]$", bit)
    if match and design.widths.get(match.group(1)) is not None:
        return "%s[%s]" % (identifier(match.group(1)).rstrip(), match.group(2))
    return identifier(bit)


def is_gate(cell, master, macros):
    return not (cell.flop or cell.latch or cell.clock_gate or master in macros)


# ---------------------------------------------------------------------------
# Cone copy from the new netlist
# ---------------------------------------------------------------------------
class ConeCopy:
    def __init__(self, old_design, new, cells, old_registers, new_registers, added_registers, macros, prefix):
        self.old_design = old_design
        self.new_registers = new_registers
        self.shared = {}
        self.added_registers = added_registers
        self.new = new
        self.cells = cells
        self.old_registers = old_registers
        self.macros = macros
        self.prefix = prefix
        self.cell_names = {}
        self.net_names = {}
        self.taken = set(old_design.instances) | set(old_design.widths)
        self.boundary = set()

    def fresh(self, name):
        base = self.prefix + re.sub(r"[^A-Za-z0-9_]", "_", name)
        candidate = base
        serial = 1
        while candidate in self.taken:
            candidate = "%s_%d" % (base, serial)
            serial += 1
        self.taken.add(candidate)
        return candidate

    # Text in the reference for a net of the new netlist
    def source(self, net):
        if net in self.new.port_drivers:
            port = self.new.port_drivers[net]
            self.boundary.add("port %s" % port)
            return bit_text(self.old_design, port)
        drivers = self.new.drivers.get(net, [])
        if len(drivers) != 1:
            raise ReadError("net %s of the new netlist has %d drivers" % (net, len(drivers)))
        instance, pin = drivers[0]
        cell = self.cells[instance.master]
        if cell.flop or cell.latch:
            name = register_name(instance.name)
            if name in self.added_registers:
                self.add_register(instance)
                return self.net_names[net]
            old = self.old_registers.get(name)
            if old is None:
                raise ReadError("cone reaches register %s, which the old netlist lacks" % name)
            return self.old_pin(old, pin, "register %s/%s" % (name, pin))
        if instance.master in self.macros or cell.clock_gate:
            old = self.old_design.instances.get(instance.name)
            if old is None or old.master != instance.master:
                raise ReadError("cone reaches %s %s, which the old netlist lacks" % (instance.master, instance.name))
            return self.old_pin(old, pin, "%s/%s" % (instance.name, pin))
        self.copy(instance)
        return self.net_names[net]

    def old_pin(self, instance, pin, label):
        bits = instance.pins.get(pin)
        if not bits or len(bits) != 1:
            raise ReadError("%s is not connected in the old netlist" % label)
        self.boundary.add(label)
        return bit_text(self.old_design, bits[0])

    # A register that only the new netlist has, under its own name so that
    # it matches the RTL, with the cones of its inputs
    def add_register(self, instance):
        if instance.name in self.cell_names:
            return
        if instance.name in self.taken:
            raise ReadError("new register %s is named like a cell of the old netlist" % instance.name)
        self.taken.add(instance.name)
        self.place(instance, identifier(instance.name).rstrip(), SHARED_PINS)

    # Clock and reset of a new register: those of a register of the old
    # netlist on the same clock and reset nets of the new one, as the ECO's
    # layout connects them, so that no clock or reset logic is copied
    def sibling_pin(self, instance, pin):
        net = self.new.pin_net(instance, pin)
        for name in sorted(self.old_registers):
            other = self.new_registers.get(name)
            if other is not None and self.new.pin_net(other, pin) == net:
                return self.old_pin(self.old_registers[name], pin, "register %s/%s" % (name, pin))
        raise ReadError("no register of the old netlist shares %s with %s" % (pin, instance.name))

    # A gate of the cone with its fan-in, under new names
    def copy(self, instance):
        if instance.name not in self.cell_names:
            self.place(instance, self.fresh(instance.name), ())

    # A cell of the reference under the given name, its output nets named
    # and the cones of its inputs copied, but for the pins taken from a
    # sibling register
    def place(self, instance, name, shared_pins):
        cell = self.cells[instance.master]
        self.cell_names[instance.name] = name
        for pin in cell.outputs():
            net = self.new.pin_net(instance, pin)
            if net is not None and net not in self.net_names:
                self.net_names[net] = self.fresh(net)
        for pin in cell.inputs():
            bits = instance.pins.get(pin)
            if not bits or len(bits) != 1:
                raise ReadError("%s/%s is not connected to one bit" % (instance.name, pin))
            if bits[0].startswith("'"):
                continue
            if pin in shared_pins:
                self.shared[(instance.name, pin)] = self.sibling_pin(instance, pin)
            else:
                self.source(self.new.pin_net(instance, pin))

    def instance_text(self, instance):
        cell = self.cells[instance.master]
        connections = []
        for pin, bits in instance.pins.items():
            if not bits:
                connections.append("    .%s()" % pin)
                continue
            bit = bits[0]
            if (instance.name, pin) in self.shared:
                text = self.shared[(instance.name, pin)]
            elif bit.startswith("'"):
                text = bit_text(self.old_design, bit)
            elif cell.directions.get(pin) == "output":
                text = self.net_names.get(self.new.design.net(bit))
                if text is None:
                    text = ""
            else:
                text = self.source(self.new.design.net(bit))
            connections.append("    .%s(%s)" % (pin, text))
        return "  %s %s (\n%s\n  );\n" % (instance.master, self.cell_names[instance.name],
                                        ",\n".join(connections))


# ---------------------------------------------------------------------------
# Old gates left without load
# ---------------------------------------------------------------------------
def unloaded_gates(old, cells, macros, start_nets, cut_pins):
    removed = set()
    work = list(start_nets)

    def live_loads(net):
        loads = [(instance, pin) for instance, pin in old.loads.get(net, [])
                 if instance.name not in removed and (instance.name, pin) not in cut_pins]
        return loads or old.port_loads.get(net)

    while work:
        net = work.pop()
        if live_loads(net):
            continue
        for instance, _ in old.drivers.get(net, []):
            cell = cells[instance.master]
            if instance.name in removed or not is_gate(cell, instance.master, macros):
                continue
            outputs = [old.pin_net(instance, pin) for pin in cell.outputs()]
            if any(net is not None and live_loads(net) for net in outputs):
                continue
            removed.add(instance.name)
            for pin in cell.inputs():
                net = old.pin_net(instance, pin)
                if net is not None:
                    work.append(net)
    return removed


# ---------------------------------------------------------------------------
# Text of the reference
# ---------------------------------------------------------------------------
def instance_spans(text):
    spans = {}
    for match in INSTANCE_START.finditer(text):
        if match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        end = text.find(");", match.end())
        if end < 0:
            raise ReadError("instance %s has no end" % match.group(2))
        end = text.find("\n", end) + 1
        name = match.group(2)
        spans[name[1:] if name.startswith("\\") else name] = (match.start(), end)
    return spans


def main():
    parser = argparse.ArgumentParser(description="Reference netlist of a metal-only ECO")
    parser.add_argument("--old", required=True, help="synthesized netlist of the start level")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--changed", nargs="+", required=True,
                        help="registers whose next state the change alters")
    parser.add_argument("--added", nargs="*", default=[],
                        help="registers that only the changed RTL has")
    parser.add_argument("--prefix", default="eco2_")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        cells = read_liberty(arguments.liberty)
        old_design = read_netlist(arguments.old)
        new_design = read_netlist(arguments.new)
        old_text = open(arguments.old).read()
    except (ReadError, OSError) as error:
        sys.exit("eco_reference: %s" % error)
    old = Connections(old_design, cells)
    new = Connections(new_design, cells)
    for label, connections in (("old", old), ("new", new)):
        if connections.unknown:
            sys.exit("eco_reference: cells of the %s netlist without Liberty: %s"
                     % (label, " ".join(connections.unknown)))
    macros = {instance.master for instance in old_design.instances.values()
              if instance.master.startswith("RM_IHPSG13")}

    # Registers by name, the same set in both netlists
    def registers(design):
        return {register_name(instance.name): instance for instance in design.instances.values()
                if cells[instance.master].flop or cells[instance.master].latch}
    old_registers = registers(old_design)
    new_registers = registers(new_design)
    added_registers = set(arguments.added)
    if len(added_registers) != len(arguments.added):
        sys.exit("eco_reference: an added register is named twice")
    for name in arguments.added:
        if name not in new_registers or name in old_registers:
            sys.exit("eco_reference: added register %s is not a register of the new netlist alone" % name)
    for label, first, second in (("old", old_registers, new_registers), ("new", new_registers, old_registers)):
        extra = sorted(set(first) - set(second) - added_registers)
        if extra:
            sys.exit("eco_reference: %d registers only in the %s netlist, first %s" % (len(extra), label, extra[0]))
    for name in arguments.changed:
        if name not in old_registers:
            sys.exit("eco_reference: changed register %s matches no register" % name)
    if len(set(arguments.changed)) != len(arguments.changed):
        sys.exit("eco_reference: a changed register is named twice")

    # Cones of the changed registers
    copy = ConeCopy(old_design, new, cells, old_registers, new_registers, added_registers, macros,
                    arguments.prefix)
    data_pins = {}
    try:
        for name in arguments.added:
            copy.add_register(new_registers[name])
        for name in arguments.changed:
            instance = new_registers[name]
            if "D" not in instance.pins or old_registers[name].master != instance.master:
                sys.exit("eco_reference: %s is a %s in the new netlist and a %s in the old one"
                         % (name, instance.master, old_registers[name].master))
            bits = instance.pins["D"]
            if bits[0].startswith("'"):
                data_pins[name] = bit_text(old_design, bits[0])
            else:
                data_pins[name] = copy.source(new.design.net(bits[0]))
        added = [copy.instance_text(new_design.instances[original]) for original in copy.cell_names]
    except ReadError as error:
        sys.exit("eco_reference: %s" % error)

    # Old gates that only fed the changed registers
    cut_pins = {(old_registers[name].name, "D") for name in arguments.changed}
    start_nets = [old.pin_net(old_registers[name], "D") for name in arguments.changed]
    removed = unloaded_gates(old, cells, macros, [net for net in start_nets if net is not None], cut_pins)
    removed_nets = set()
    for name in removed:
        instance = old_design.instances[name]
        for pin in cells[instance.master].outputs():
            net = old.pin_net(instance, pin)
            if net is not None:
                removed_nets.add(net)

    # Edited text
    spans = instance_spans(old_text)
    missing = [name for name in list(removed) + [old_registers[name].name for name in arguments.changed]
               if name not in spans]
    if missing:
        sys.exit("eco_reference: instance %s not found in the text of %s" % (missing[0], arguments.old))
    edits = [(spans[name][0], spans[name][1], "") for name in removed]
    for name in arguments.changed:
        start, end = spans[old_registers[name].name]
        block, count = re.subn(r"\.D\([^()]*\)", ".D(%s)" % data_pins[name], old_text[start:end])
        if count != 1:
            sys.exit("eco_reference: %s has %d D connections in the text" % (name, count))
        edits.append((start, end, block))
    for match in WIRE_LINE.finditer(old_text):
        name = match.group(1)
        if (name[1:].rstrip() if name.startswith("\\") else name) in removed_nets:
            edits.append((match.start(), match.end(), ""))
    # New wires ahead of the first instance, since a net must be declared
    # before its first use
    first_instance = min(start for start, _ in spans.values())
    declarations = "".join("  wire %s;\n" % name for name in copy.net_names.values())
    edits.append((first_instance, first_instance, declarations))
    edits.sort()
    pieces = []
    position = 0
    for start, end, replacement in edits:
        pieces.append(old_text[position:start])
        pieces.append(replacement)
        position = end
    text = "".join(pieces) + old_text[position:]
    closing = text.rfind("endmodule")
    text = text[:closing] + "".join(added) + text[closing:]
    with open(arguments.out, "w") as out:
        out.write(text)

    # Report
    old_count = len(old_design.instances)
    with open(arguments.report, "w") as out:
        out.write("Reference netlist %s\n" % arguments.out)
        out.write("from the gates of %s and the cones of %s\n\n" % (arguments.old, arguments.new))
        out.write("cells of the start netlist   %6d\n" % old_count)
        out.write("cells removed                %6d\n" % len(removed))
        out.write("cells added                  %6d\n" % len(copy.cell_names))
        out.write("cells of the reference       %6d\n" % (old_count - len(removed) + len(copy.cell_names)))
        out.write("added registers              %6d\n" % len(arguments.added))
        out.write("changed registers            %6d\n" % len(arguments.changed))
        out.write("boundary signals             %6d\n\n" % len(copy.boundary))
        out.write("Changed registers and their new data input:\n")
        for name in arguments.changed:
            out.write("  %-36s %s\n" % (name, data_pins[name]))
        out.write("\nCells removed:\n")
        for name in sorted(removed):
            out.write("  %-24s %s\n" % (old_design.instances[name].master, name))
        out.write("\nCells added:\n")
        for original, name in copy.cell_names.items():
            out.write("  %-24s %-28s from %s\n" % (new_design.instances[original].master, name, original))
        out.write("\nBoundary signals:\n")
        for label in sorted(copy.boundary):
            out.write("  %s\n" % label)
    print("eco_reference: %d added and %d changed registers, %d cells removed, %d added, %d boundary signals"
          % (len(arguments.added), len(arguments.changed), len(removed), len(copy.cell_names), len(copy.boundary)))


if __name__ == "__main__":
    main()
