# ---------------------------------------------------------------------------
# netlist.py  Liberty and flat gate netlist readers
# ---------------------------------------------------------------------------

import re


class ReadError(Exception):
    pass


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(r'''
    (?P<space>\s+|\\\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<word>[^\s(){};:,"]+)
  | (?P<mark>[(){};:,])
''', re.VERBOSE | re.DOTALL)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text):
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            raise ReadError("unreadable Liberty text at offset %d" % position)
        position = match.end()
        if match.lastgroup in ("space", "comment"):
            continue
        value = match.group()
        if match.lastgroup == "string":
            value = value[1:-1].replace("\\\n", "")
        yield match.lastgroup, value
    if position != len(text):
        raise ReadError("unreadable Liberty text at offset %d" % position)


def read_liberty_groups(path):
    tokens = list(liberty_tokens(open(path).read()))
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        kind, value = tokens[index]
        if kind == "mark" and value == "}":
            if len(stack) == 1:
                raise ReadError("%s: unbalanced braces" % path)
            stack.pop()
            index += 1
            if index < len(tokens) and tokens[index] == ("mark", ";"):
                index += 1
            continue
        if kind not in ("word", "string"):
            raise ReadError("%s: unexpected '%s'" % (path, value))
        following = tokens[index + 1][1] if index + 1 < len(tokens) else None

        # Simple attribute, whose value is one token and whose semicolon
        # some libraries leave out
        if following == ":":
            stack[-1].attributes[value] = tokens[index + 2][1]
            index += 3
            if index < len(tokens) and tokens[index] == ("mark", ";"):
                index += 1
            continue

        # Group or complex attribute
        if following != "(":
            raise ReadError("%s: unexpected '%s' after '%s'" % (path, following, value))
        end = index + 2
        arguments = []
        while tokens[end] != ("mark", ")"):
            if tokens[end][0] != "mark":
                arguments.append(tokens[end][1])
            end += 1
        end += 1
        if end < len(tokens) and tokens[end] == ("mark", "{"):
            group = Group(value, arguments)
            stack[-1].groups.append(group)
            stack.append(group)
            index = end + 1
        else:
            stack[-1].attributes.setdefault(value, arguments)
            index = end + 1 if end < len(tokens) and tokens[end] == ("mark", ";") else end
    if len(stack) != 1:
        raise ReadError("%s: unbalanced braces" % path)
    return root


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.flop = None
        self.latch = False
        self.clock_gate = False
        self.gate_clock_pin = None
        self.gate_output_pin = None
        self.scan_in_pin = None
        self.scan_enable_pin = None

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    # One input and one output whose function is that input, plain or inverted
    def follower(self):
        if len(self.inputs()) != 1 or len(self.outputs()) != 1 or self.flop or self.latch:
            return None
        source = self.inputs()[0]
        output = self.outputs()[0]
        function = self.functions.get(output, "").replace(" ", "").replace("(", "").replace(")", "")
        if function == source:
            return source, output, False
        if function in ("!" + source, source + "'"):
            return source, output, True
        return None


def read_liberty(paths):
    cells = {}
    for path in paths:
        for library in read_liberty_groups(path).children("library"):
            for group in library.children("cell"):
                cell = Cell(group.arguments[0])
                pins = [(pin, pin.arguments[0]) for pin in group.children("pin")]
                pins += [(bus, bus.arguments[0]) for bus in group.children("bus")]
                for pin, name in pins:
                    cell.directions[name] = pin.attributes.get("direction", "")
                    if "function" in pin.attributes:
                        cell.functions[name] = pin.attributes["function"]
                    if pin.attributes.get("clock") == "true":
                        cell.clock_pins.add(name)
                    if pin.attributes.get("clock_gate_clock_pin") == "true":
                        cell.gate_clock_pin = name
                    if pin.attributes.get("clock_gate_out_pin") == "true":
                        cell.gate_output_pin = name
                for flop in group.children("ff"):
                    cell.flop = flop.attributes.get("clocked_on", "").strip()
                cell.latch = bool(group.children("latch"))
                cell.clock_gate = "clock_gating_integrated_cell" in group.attributes
                for test in group.children("test_cell"):
                    for pin in test.children("pin"):
                        signal = pin.attributes.get("signal_type")
                        if signal == "test_scan_in":
                            cell.scan_in_pin = pin.arguments[0]
                        elif signal == "test_scan_enable":
                            cell.scan_enable_pin = pin.arguments[0]
                cells[cell.name] = cell
    return cells


# ---------------------------------------------------------------------------
# Flat gate netlist
# ---------------------------------------------------------------------------
VERILOG_TOKEN = re.compile(r'''
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{}.,;:=\#])
''', re.VERBOSE | re.DOTALL)


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}

    # Net name that assign statements resolve to
    def net(self, name):
        root = name
        while root in self.aliases:
            root = self.aliases[root]
        while name != root:
            following = self.aliases[name]
            self.aliases[name] = root
            name = following
        return root


def verilog_tokens(text):
    position = 0
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            raise ReadError("unreadable netlist text at offset %d" % position)
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        yield kind, value
    if position != len(text):
        raise ReadError("unreadable netlist text at offset %d" % position)


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        return None
    width = int(match.group(1) or 32)
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        return ["x"] * width
    value = int(digits, base)
    return ["1" if value >> bit & 1 else "0" for bit in reversed(range(width))]


def read_netlist(path, top=None):
    tokens = list(verilog_tokens(open(path).read()))
    position = 0
    designs = {}

    def peek(offset=0):
        return tokens[position + offset] if position + offset < len(tokens) else (None, None)

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise ReadError("%s: unexpected end" % path)
        token = tokens[position]
        if expected is not None and token[1] != expected:
            raise ReadError("%s: expected '%s', found '%s'" % (path, expected, token[1]))
        position += 1
        return token

    def bit_range():
        take("[")
        msb = int(take()[1])
        take(":")
        lsb = int(take()[1])
        take("]")
        return msb, lsb

    # Bits of an expression, most significant first
    def expression(design):
        if peek()[1] == "{":
            take("{")
            bits = []
            while True:
                bits += expression(design)
                if take()[1] == "}":
                    return bits
        kind, value = take()
        if kind == "number":
            bits = constant_bits(value) if "'" in value else constant_bits("32'd" + value)
            return ["'" + bit for bit in bits]
        if kind != "name":
            raise ReadError("%s: unexpected '%s' in an expression" % (path, value))
        if peek()[1] == "[":
            if peek(2)[1] == ":":
                msb, lsb = bit_range()
            else:
                take("[")
                bit = int(take()[1])
                take("]")
                return ["%s[%d]" % (value, bit)]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (value, bit) for bit in range(msb, lsb + step, step)]
        if value in design.widths and design.widths[value] is not None:
            msb, lsb = design.widths[value]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (value, bit) for bit in range(msb, lsb + step, step)]
        return [value]

    while position < len(tokens):
        take("module")
        design = Netlist()
        design.name = take()[1]
        while take()[1] != ";":
            pass
        while peek()[1] != "endmodule":
            keyword = peek()[1]
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                take()
                width = bit_range() if peek()[1] == "[" else None
                while True:
                    name = take()[1]
                    design.widths[name] = width
                    if keyword in ("input", "output", "inout"):
                        design.ports[name] = keyword
                    if take()[1] == ";":
                        break
            elif keyword == "assign":
                take()
                left = expression(design)
                take("=")
                right = expression(design)
                take(";")
                if len(left) != len(right):
                    right = (["'0"] * len(left) + right)[-len(left):]
                for target, source in zip(left, right):
                    if not source.startswith("'"):
                        design.aliases[target] = source
            else:
                master = take()[1]
                if peek()[1] == "#":
                    raise ReadError("%s: parameters on instance of %s" % (path, master))
                instance = Instance(take()[1], master)
                take("(")
                while peek()[1] != ")":
                    take(".")
                    pin = take()[1]
                    take("(")
                    instance.pins[pin] = expression(design) if peek()[1] != ")" else []
                    take(")")
                    if peek()[1] == ",":
                        take(",")
                take(")")
                take(";")
                design.instances[instance.name] = instance
        take("endmodule")
        designs[design.name] = design

    if top is None:
        if len(designs) != 1:
            raise ReadError("%s: %d modules, name the top" % (path, len(designs)))
        return next(iter(designs.values()))
    if top not in designs:
        raise ReadError("%s: no module %s" % (path, top))
    return designs[top]


# ---------------------------------------------------------------------------
# Connectivity
# ---------------------------------------------------------------------------
class Connections:
    def __init__(self, design, cells):
        self.design = design
        self.cells = cells
        self.drivers = {}
        self.loads = {}
        self.port_loads = {}
        self.port_drivers = {}
        self.unknown = sorted({instance.master for instance in design.instances.values()
                               if instance.master not in cells})

        for name, direction in design.ports.items():
            width = design.widths.get(name)
            bits = [name] if width is None else ["%s[%d]" % (name, bit)
                                                 for bit in range(min(width), max(width) + 1)]
            for bit in bits:
                net = design.net(bit)
                if direction == "input":
                    self.port_drivers[net] = bit
                else:
                    self.port_loads.setdefault(net, []).append(bit)

        for instance in design.instances.values():
            cell = cells.get(instance.master)
            if cell is None:
                continue
            for pin, bits in instance.pins.items():
                if len(bits) != 1 or bits[0].startswith("'"):
                    continue
                net = design.net(bits[0])
                direction = cell.directions.get(pin)
                if direction == "output":
                    self.drivers.setdefault(net, []).append((instance, pin))
                elif direction == "input":
                    self.loads.setdefault(net, []).append((instance, pin))

    def pin_net(self, instance, pin):
        bits = instance.pins.get(pin)
        if not bits or len(bits) != 1 or bits[0].startswith("'"):
            return None
        return self.design.net(bits[0])


# Connections of a netlist whose every cell the Liberty files hold
def load(liberty_paths, netlist_path):
    try:
        cells = read_liberty(liberty_paths)
        design = read_netlist(netlist_path)
    except (OSError, IndexError, ValueError) as error:
        raise ReadError(str(error))
    connections = Connections(design, cells)
    if connections.unknown:
        raise ReadError("cells missing from Liberty: %s" % ", ".join(connections.unknown))
    return connections


# ---------------------------------------------------------------------------
# Spare flops
# ---------------------------------------------------------------------------
SPARE_FLOP      = re.compile(r"spare_\d{3}_flop")
SPARE_FLOP_CELL = "sg13g2_sdfrbpq_1"
SPARE_TIES      = (("RESET_B", "1"), ("D", "0"), ("SCD", "0"), ("SCE", "0"))


# Constant on an input pin, from a literal or from a tie cell through
# buffers and inverters
def pin_constant(connections, instance, pin):
    bits = instance.pins.get(pin)
    if not bits or len(bits) != 1:
        return None
    if bits[0].startswith("'"):
        return bits[0][1:]
    net = connections.design.net(bits[0])
    inverted = False
    for _ in range(64):
        drivers = connections.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        driver, output = drivers[0]
        cell = connections.cells[driver.master]
        function = cell.functions.get(output, "").strip()
        if function in ("0", "1"):
            return str(int(function) ^ inverted)
        follower = cell.follower()
        if not follower or output != follower[1]:
            return None
        net = connections.pin_net(driver, follower[0])
        if net is None:
            return None
        inverted ^= follower[2]
    return None


# Why a flop is not a spare flop, empty for one that is
def spare_flop_faults(connections, name):
    instance = connections.design.instances[name]
    if not SPARE_FLOP.fullmatch(name):
        return ["not named spare_NNN_flop"]
    faults = []
    if instance.master != SPARE_FLOP_CELL:
        faults.append("is a %s, not a %s" % (instance.master, SPARE_FLOP_CELL))
    for pin, value in SPARE_TIES:
        if pin_constant(connections, instance, pin) != value:
            net = connections.pin_net(instance, pin)
            faults.append("%s is on %s, not tied %s" % (pin, net or "no net", "high" if value == "1" else "low"))
    output = connections.pin_net(instance, "Q")
    if output:
        loads = len(connections.loads.get(output, [])) + len(connections.port_loads.get(output, []))
        if loads:
            faults.append("Q drives %d loads" % loads)
    return faults
