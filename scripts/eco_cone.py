#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_cone.py  Fan-in cones of an ECO's new and changed registers
# ---------------------------------------------------------------------------

import argparse
import re
import sys

from netlist import ReadError, read_liberty, read_netlist, Connections

REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
SCAN_TWIN       = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1"}


def register_name(instance_name):
    return REGISTER_SUFFIX.sub("", instance_name)


def registers(design, cells):
    found = {}
    for instance in design.instances.values():
        cell = cells.get(instance.master)
        if cell is not None and cell.flop:
            found[register_name(instance.name)] = instance
    return found


def tcl_word(text):
    return "{%s}" % text


# ---------------------------------------------------------------------------
# Cone walk
# ---------------------------------------------------------------------------
class Cone:
    def __init__(self, new, cells, old_registers, new_registers, macros):
        self.new = new
        self.cells = cells
        self.old_registers = old_registers
        self.new_registers = new_registers
        self.macros = macros
        self.copied = {}
        self.nets = {}
        self.connections = []
        self.boundary = set()
        self.target = None
        self.owners = {}

    # Reference in the routed database for a net of the new netlist
    def source(self, net):
        if net in self.new.port_drivers:
            reference = ("port", self.new.port_drivers[net])
            self.boundary.add(reference)
            return reference
        drivers = self.new.drivers.get(net, [])
        if len(drivers) != 1:
            raise ReadError("net %s has %d drivers" % (net, len(drivers)))
        instance, pin = drivers[0]
        cell = self.cells[instance.master]
        if cell.flop:
            name = register_name(instance.name)
            if name in self.old_registers:
                reference = ("reg", name)
                self.boundary.add(reference)
                return reference
            return ("net", self.net_name(net))
        if instance.master in self.macros or cell.clock_gate:
            reference = ("pin", instance.name, pin)
            self.boundary.add(reference)
            return reference
        self.copy(instance)
        return ("net", self.net_name(net))

    def net_name(self, net):
        if net not in self.nets:
            self.nets[net] = "eco_net_%d" % len(self.nets)
        return self.nets[net]

    # A combinational cell of the cone, copied with its own fan-in
    def copy(self, instance):
        if instance.name in self.copied:
            return
        cell = self.cells[instance.master]
        if cell.latch or cell.clock_gate:
            raise ReadError("cone reaches %s (%s)" % (instance.name, instance.master))
        self.copied[instance.name] = "eco_%d" % len(self.copied)
        self.owners[instance.name] = self.target
        name = self.copied[instance.name]
        for pin in cell.outputs():
            net = self.new.pin_net(instance, pin)
            if net is not None:
                self.connections.append((name, pin, ("net", self.net_name(net))))
        for pin in cell.inputs():
            net = self.new.pin_net(instance, pin)
            if net is None:
                raise ReadError("%s/%s is not connected to one net" % (instance.name, pin))
            self.connections.append((name, pin, self.source(net)))


# Old register on the same clock and reset nets, whose clock leaf, reset
# net and scan enable net a new register takes over
def sibling_of(name, instance, new, old_registers, new_registers):
    clock = new.pin_net(instance, "CLK")
    reset = new.pin_net(instance, "RESET_B")
    best = None
    best_shared = -1
    for other_name in sorted(old_registers):
        other = new_registers.get(other_name)
        if other is None:
            continue
        if new.pin_net(other, "CLK") != clock or new.pin_net(other, "RESET_B") != reset:
            continue
        shared = len(_common_prefix(name, other_name))
        if shared > best_shared:
            best, best_shared = other_name, shared
    if best is None:
        raise ReadError("no register of release 1.0 shares clock and reset with %s" % name)
    return best


def _common_prefix(first, second):
    length = 0
    while length < min(len(first), len(second)) and first[length] == second[length]:
        length += 1
    return first[:length]


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Fan-in cones of an ECO's new and changed registers")
    parser.add_argument("--old", required=True, help="routed netlist of the start database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--changed", nargs="*", default=[],
                        help="registers of the start database whose next state changes")
    parser.add_argument("--tcl", required=True, help="edit list for the layout script")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        cells = read_liberty(arguments.liberty)
        old_design = read_netlist(arguments.old)
        new_design = read_netlist(arguments.new)
    except (ReadError, OSError) as error:
        sys.exit("eco_cone: %s" % error)
    new = Connections(new_design, cells)
    if new.unknown:
        sys.exit("eco_cone: cells without Liberty: %s" % " ".join(new.unknown))
    macros = {instance.master for instance in new_design.instances.values()
              if instance.master.startswith("RM_IHPSG13")}

    old_registers = registers(old_design, cells)
    new_registers = registers(new_design, cells)
    missing = sorted(set(old_registers) - set(new_registers))
    if missing:
        sys.exit("eco_cone: %d registers of the start database are not in the new netlist, first %s"
                 % (len(missing), missing[0]))
    added = sorted(set(new_registers) - set(old_registers))
    for name in arguments.changed:
        if name not in old_registers:
            sys.exit("eco_cone: changed register %s is not in the start database" % name)

    cone = Cone(new, cells, old_registers, new_registers, macros)
    flops = []
    for name in added:
        instance = new_registers[name]
        master = SCAN_TWIN.get(instance.master)
        if master is None:
            sys.exit("eco_cone: %s is a %s, which has no scan twin here" % (name, instance.master))
        sibling = sibling_of(name, instance, new, old_registers, new_registers)
        flops.append((instance.name, master, sibling))
        cone.target = re.sub(r"\[\d+\]$", "", name)
        cone.connections.append((instance.name, "Q", ("net", cone.net_name(new.pin_net(instance, "Q")))))
        cone.connections.append((instance.name, "D", cone.source(new.pin_net(instance, "D"))))
    changed = []
    for name in arguments.changed:
        instance = new_registers[name]
        changed.append(name)
        cone.target = re.sub(r"\[\d+\]$", "", name)
        cone.connections.append((name, "D", cone.source(new.pin_net(instance, "D"))))

    # Edit list
    with open(arguments.tcl, "w") as out:
        out.write("# Generated by scripts/eco_cone.py from %s and %s\n" % (arguments.old, arguments.new))
        out.write("set eco_flops {\n")
        for name, master, sibling in flops:
            out.write("  {%s %s %s}\n" % (tcl_word(name), master, tcl_word(sibling)))
        out.write("}\nset eco_changed {\n")
        for name in changed:
            out.write("  %s\n" % tcl_word(name))
        out.write("}\nset eco_cells {\n")
        for original, name in cone.copied.items():
            out.write("  {%s %s}\n" % (name, new_design.instances[original].master))
        out.write("}\nset eco_connections {\n")
        for instance, pin, reference in cone.connections:
            out.write("  {%s %s {%s}}\n" % (tcl_word(instance), pin, " ".join(tcl_word(word) for word in reference)))
        out.write("}\n")

    # Report
    kinds = {}
    for original in cone.copied:
        master = new_design.instances[original].master
        kinds[master] = kinds.get(master, 0) + 1
    with open(arguments.report, "w") as out:
        out.write("new registers          %d\n" % len(flops))
        out.write("changed registers      %d\n" % len(changed))
        out.write("copied gates           %d\n" % len(cone.copied))
        out.write("boundary signals       %d\n\n" % len(cone.boundary))
        out.write("New registers, with the register whose clock leaf and reset they share:\n")
        for name, master, sibling in flops:
            out.write("  %-36s %-18s %s\n" % (register_name(name), master, sibling))
        out.write("\nChanged registers:\n")
        for name in changed:
            out.write("  %s\n" % name)
        out.write("\nCopied gates by the register whose cone reached them first:\n")
        owned = {}
        for owner in cone.owners.values():
            owned[owner] = owned.get(owner, 0) + 1
        for owner in sorted(owned):
            out.write("  %-36s %d\n" % (owner, owned[owner]))
        out.write("\nCopied gates by cell:\n")
        for master in sorted(kinds):
            out.write("  %-24s %d\n" % (master, kinds[master]))
        out.write("\nBoundary signals:\n")
        for reference in sorted(cone.boundary):
            out.write("  %s\n" % " ".join(reference))
    print("eco_cone: %d new registers, %d changed, %d gates copied, %d boundary signals"
          % (len(flops), len(changed), len(cone.copied), len(cone.boundary)))


if __name__ == "__main__":
    main()
