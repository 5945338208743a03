#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# break_input.py  Faulty input copies for the checks' negative runs
# ---------------------------------------------------------------------------

import argparse
import re
import sys


def fail(message):
    print("break_input: FAIL: %s" % message)
    sys.exit(1)


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def section(text, name):
    found = re.search(r"^%s \d+ ;.*?^END %s" % (name, name), text, re.S | re.M)
    if not found:
        fail("no %s section" % name)
    return found.start(), found.end()


# Statements of a DEF section that start with "- NAME "
def statement(text, name, section_name):
    start, end = section(text, section_name)
    names = "|".join(re.escape(form) for form in {name, def_name(name)})
    pattern = re.compile(r"^\s*- (?:%s)\s.*?;\s*$" % names, re.S | re.M)
    found = list(pattern.finditer(text, start, end))
    if len(found) != 1:
        fail("%d %s statements for %s" % (len(found), section_name, name))
    return found[0]


def replace_once(text, match, new):
    return text[:match.start()] + new + text[match.end():]


# ---------------------------------------------------------------------------
# Layout faults
# ---------------------------------------------------------------------------
def move_macro(text, arguments):
    step = re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+) \d+", text, re.M)
    if not step:
        fail("no row with a site step")
    shift = arguments.sites * int(step.group(1))
    start, end = section(text, "COMPONENTS")
    pattern = re.compile(r"^(\s*- %s\.\S+ RM_\S+ \+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \))"
                         % re.escape(arguments.wrapper), re.M)
    found = list(pattern.finditer(text, start, end))
    if len(found) != 1:
        fail("%d macros in %s" % (len(found), arguments.wrapper))
    match = found[0]
    moved = match.group(1) + str(int(match.group(2)) + shift) + match.group(3)
    print("break_input: %s macro moved by %d site(s), %d DEF units in x"
          % (arguments.wrapper, arguments.sites, shift))
    return replace_once(text, match, moved)


def move_pin(text, arguments):
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    match = statement(text, arguments.pin, "PINS")
    body = match.group(0)
    place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", body)
    if not place:
        fail("%s is not placed" % arguments.pin)
    x, y = int(place.group(2)), int(place.group(3))

    # Same set-back from the new edge as from the old one
    inset = min(x - x0, x1 - x, y - y0, y1 - y)
    if arguments.side == "west":
        x = x0 + inset
    elif arguments.side == "east":
        x = x1 - inset
    elif arguments.side == "south":
        y = y0 + inset
    else:
        y = y1 - inset
    moved = body[:place.start()] + "+ %s ( %d %d ) %s" % (place.group(1), x, y, place.group(4)) \
        + body[place.end():]
    print("break_input: pin %s moved from ( %s %s ) to ( %d %d ) on the %s edge"
          % (arguments.pin, place.group(2), place.group(3), x, y, arguments.side))
    return replace_once(text, match, moved)


def pin_layer(text, arguments):
    match = statement(text, arguments.pin, "PINS")
    body = match.group(0)
    layer = list(re.finditer(r"\+ LAYER (\S+)", body))
    if len(layer) != 1:
        fail("%s has %d pin shapes" % (arguments.pin, len(layer)))
    body = body[:layer[0].start(1)] + arguments.layer + body[layer[0].end(1):]
    print("break_input: pin %s moved from %s to %s" % (arguments.pin, layer[0].group(1), arguments.layer))
    return replace_once(text, match, body)


# Every connection of a net but the one to its port, or one given instance pin
def cut_net(text, arguments):
    start, end = section(text, "NETS")
    if arguments.net:
        match = statement(text, arguments.net, "NETS")
        body = match.group(0)
        connections = body.split(" + ", 1)[0]
        terms = [term for term in re.findall(r"\( (\S+) (\S+) \)", connections) if term[0] != "PIN"]
        if not terms:
            fail("net %s has no instance pin" % arguments.net)
        use = re.search(r"\+ USE \S+", body)
        body = re.match(r"\s*- \S+", body).group(0) + " ( PIN %s )" % arguments.net \
            + (" " + use.group(0) if use else "") + " ;"
        print("break_input: net %s keeps its port and loses %d instance pins and its wires (%s)"
              % (arguments.net, len(terms), ", ".join("%s %s" % term for term in terms[:3])))
        return replace_once(text, match, body)

    term = re.compile(r" \( %s %s \)" % (re.escape(def_name(arguments.instance)), re.escape(arguments.pin)))
    found = list(term.finditer(text, start, end))
    if len(found) != 1:
        fail("%d connections of %s %s" % (len(found), arguments.instance, arguments.pin))
    print("break_input: %s %s taken off its net" % (arguments.instance, arguments.pin))
    return replace_once(text, found[0], "")


# One instance pin taken off its DEF net and put on another
def move_load(text, arguments):
    text = cut_net(text, argparse.Namespace(net=None, instance=arguments.instance, pin=arguments.pin))
    match = statement(text, arguments.net, "NETS")
    body = match.group(0)
    head = re.match(r"\s*- \S+", body).group(0)
    print("break_input: %s %s put on net %s" % (arguments.instance, arguments.pin, arguments.net))
    return replace_once(text, match, head + " ( %s %s )" % (def_name(arguments.instance), arguments.pin)
                        + body[len(head):])


# ---------------------------------------------------------------------------
# Netlist faults
# ---------------------------------------------------------------------------
# An escaped identifier starts with a backslash and ends at a space.
def instance(text, name):
    written = "\\" + name + " " if re.search(r"\W", name) else name
    pattern = re.compile(r"^\s*\w+\s+%s\s*\(.*?\);" % re.escape(written), re.S | re.M)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        fail("%d instances named %s" % (len(found), name))
    return found[0]


def pin_connection(body, pin, name):
    found = list(re.finditer(r"\.%s\(([^()]*)\)" % pin, body))
    if len(found) != 1:
        fail("%s has %d %s connections" % (name, len(found), pin))
    return found[0]


def tie_pin(text, arguments):
    match = instance(text, arguments.instance)
    body = match.group(0)
    connection = pin_connection(body, arguments.pin, arguments.instance)
    body = body[:connection.start(1)] + arguments.value + body[connection.end(1):]
    print("break_input: %s %s now on %s, was %s"
          % (arguments.instance, arguments.pin, arguments.value, connection.group(1).strip()))
    return replace_once(text, match, body)


def swap_pin(text, arguments):
    first, second = arguments.instance
    first_match, second_match = instance(text, first), instance(text, second)
    first_net = pin_connection(first_match.group(0), arguments.pin, first).group(1)
    second_net = pin_connection(second_match.group(0), arguments.pin, second).group(1)

    def rewired(match, name, net):
        body = match.group(0)
        connection = pin_connection(body, arguments.pin, name)
        return body[:connection.start(1)] + net + body[connection.end(1):]

    bodies = sorted([(first_match, rewired(first_match, first, second_net)),
                     (second_match, rewired(second_match, second, first_net))],
                    key=lambda entry: entry[0].start(), reverse=True)
    for match, body in bodies:
        text = replace_once(text, match, body)
    print("break_input: %s of %s and %s swapped (%s, %s)"
          % (arguments.pin, first, second, first_net.strip(), second_net.strip()))
    return text


def rename_instance(text, arguments):
    match = instance(text, arguments.instance)
    body = match.group(0)
    old = "\\" + arguments.instance + " " if re.search(r"\W", arguments.instance) else arguments.instance
    new = "\\" + arguments.name + " " if re.search(r"\W", arguments.name) else arguments.name + " "
    body = body.replace(old, new, 1)
    print("break_input: %s renamed %s" % (arguments.instance, arguments.name))
    return replace_once(text, match, body)


# Last flop of a chain, found from its scan output port through buffers,
# with its data input moved to a flop of another clock
def cross_last(text, arguments):
    cells = re.compile(r"^\s*(\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.S | re.M)
    drivers = {}
    for match in cells.finditer(text):
        for pin, net in re.findall(r"\.(X|Q)\(([^()]*)\)", match.group(3)):
            drivers[net.strip()] = (match.group(1), match.group(2).strip().lstrip("\\"), match.group(3))
    net = arguments.port
    for _ in range(16):
        if net not in drivers:
            fail("nothing drives %s" % net)
        master, name, body = drivers[net]
        if re.fullmatch(r"sg13g2_sdfrbpq_\d+", master):
            break
        net = pin_connection(body, "A", name).group(1).strip()
    else:
        fail("no flop within 16 cells of %s" % arguments.port)
    source = pin_connection(instance(text, arguments.source).group(0), "Q", arguments.source).group(1)
    arguments.instance, arguments.pin, arguments.value = name, "D", source
    return tie_pin(text, arguments)


# Components whose names match a pattern leave the COMPONENTS section, as if
# they had never been placed
def drop_cells(text, arguments):
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        fail("no COMPONENTS section")
    entries = re.split(r"(?<=;)\n", text[text.find("\n", start + 1) + 1:end])
    kept = [entry for entry in entries if not re.match(r"\s*- (%s) " % arguments.pattern, entry)]
    dropped = len(entries) - len(kept)
    if dropped == 0:
        fail("no component matches %s" % arguments.pattern)
    header = "\nCOMPONENTS %d ;\n" % (len(kept) - (1 if kept and not kept[-1].strip() else 0))
    text = text[:start] + header + "\n".join(kept) + text[end:]
    # Their pins leave the nets as well
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    nets, count = re.subn(r" \( (%s) \S+ \)" % arguments.pattern, "", text[start:end])
    print("break_input: %d components and %d net connections dropped" % (dropped, count))
    return text[:start] + nets + text[end:]


# ---------------------------------------------------------------------------
# Source faults
# ---------------------------------------------------------------------------
def drop_line(text, arguments):
    lines = text.splitlines(keepends=True)
    found = [index for index, line in enumerate(lines) if re.search(arguments.pattern, line)]
    if len(found) != 1:
        fail("%d lines match %s" % (len(found), arguments.pattern))
    print("break_input: line %d dropped: %s" % (found[0] + 1, lines[found[0]].strip()))
    del lines[found[0]]
    return "".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Faulty input copies for the checks' negative runs")
    parser.add_argument("--input", required=True)
    parser.add_argument("--out", required=True)
    faults = parser.add_subparsers(dest="fault", required=True)

    fault = faults.add_parser("move-macro", help="shift one macro along x by whole sites")
    fault.add_argument("--wrapper", required=True)
    fault.add_argument("--sites", type=int, default=1)
    fault.set_defaults(apply=move_macro)

    fault = faults.add_parser("move-pin", help="put one signal pin on another die edge")
    fault.add_argument("--pin", required=True)
    fault.add_argument("--side", required=True, choices=("north", "south", "east", "west"))
    fault.set_defaults(apply=move_pin)

    fault = faults.add_parser("pin-layer", help="put one pin's shape on another layer")
    fault.add_argument("--pin", required=True)
    fault.add_argument("--layer", required=True)
    fault.set_defaults(apply=pin_layer)

    fault = faults.add_parser("cut-net", help="take instance pins off a DEF net")
    target = fault.add_mutually_exclusive_group(required=True)
    target.add_argument("--net")
    target.add_argument("--instance")
    fault.add_argument("--pin", default="SCD")
    fault.set_defaults(apply=cut_net)

    fault = faults.add_parser("move-load", help="put one instance pin on another DEF net")
    fault.add_argument("--instance", required=True)
    fault.add_argument("--pin", required=True)
    fault.add_argument("--net", required=True)
    fault.set_defaults(apply=move_load)

    fault = faults.add_parser("tie-pin", help="tie one pin of a netlist instance")
    fault.add_argument("--instance", required=True)
    fault.add_argument("--pin", required=True)
    fault.add_argument("--value", required=True)
    fault.set_defaults(apply=tie_pin)

    fault = faults.add_parser("swap-pin", help="swap one pin's nets between two instances")
    fault.add_argument("--instance", nargs=2, required=True)
    fault.add_argument("--pin", default="SCD")
    fault.set_defaults(apply=swap_pin)

    fault = faults.add_parser("rename-instance", help="give one netlist instance another name")
    fault.add_argument("--instance", required=True)
    fault.add_argument("--name", required=True)
    fault.set_defaults(apply=rename_instance)

    fault = faults.add_parser("cross-last", help="feed a chain's last flop from another clock")
    fault.add_argument("--port", required=True, help="scan output port of the chain")
    fault.add_argument("--source", required=True, help="flop of another clock")
    fault.set_defaults(apply=cross_last)

    fault = faults.add_parser("drop-cells", help="take the components matching a pattern out of a DEF")
    fault.add_argument("--pattern", required=True)
    fault.set_defaults(apply=drop_cells)
    fault = faults.add_parser("drop-line", help="delete the one source line matching a pattern")
    fault.add_argument("--pattern", required=True)
    fault.set_defaults(apply=drop_line)

    arguments = parser.parse_args()
    try:
        text = open(arguments.input).read()
    except OSError as error:
        fail(str(error))
    changed = arguments.apply(text, arguments)
    if changed == text:
        fail("%s left %s unchanged" % (arguments.fault, arguments.input))
    with open(arguments.out, "w") as out:
        out.write(changed)


if __name__ == "__main__":
    main()
