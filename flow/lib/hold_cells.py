#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

CLOCK_PORTS = ("core_clk", "reg_clk")
DATA_PIN = "D"
SCAN_PIN = "SCD"

CLASSES = (
    ("port", "output ports"),
    ("sram", "SRAM inputs"),
    ("d_scd", "D and SCD"),
    ("scd", "SCD only"),
    ("d", "D only"),
    ("logic", "other logic"),
)
BUDGETS = {"reg_clk": 2590, "sram": 1100, "core": 260, "other": 250}


class MeasureError(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.clock_pins = set()
        self.functions = {}
        self.area = None
        self.register = False
        self.macro = False
        self.clock_gate = False

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction in ("input", "inout")]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction in ("output", "inout")]

    def single(self):
        return len(self.inputs()) == 1 and len(self.outputs()) == 1 and not self.register and not self.macro

    def buffer(self):
        if not self.single():
            return False
        function = self.functions.get(self.outputs()[0], "")
        return function.replace("(", "").replace(")", "").strip() == self.inputs()[0]

    def inverter(self):
        if not self.single():
            return False
        function = self.functions.get(self.outputs()[0], "").replace("(", "").replace(")", "").replace(" ", "")
        return function in ("!" + self.inputs()[0], self.inputs()[0] + "'")

    def physical(self):
        return not self.pins


# liberty
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def liberty_groups(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = {"type": "root", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                raise MeasureError(f"{path}: unbalanced closing brace")
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < count else ""
        if following == ":":
            # one value token, as the SRAM libraries leave out some semicolons
            if position + 2 >= count:
                raise MeasureError(f"{path}: attribute {token} has no value")
            stack[-1]["attributes"][token] = tokens[position + 2].strip('"')
            position += 3
        elif following == "(":
            end = position + 2
            arguments = []
            while end < count and tokens[end] != ")":
                if tokens[end] != ",":
                    arguments.append(tokens[end].strip('"'))
                end += 1
            end += 1
            if end < count and tokens[end] == "{":
                group = {"type": token, "name": ",".join(arguments), "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position = end + 1
            else:
                position = end
        else:
            raise MeasureError(f"{path}: cannot parse near '{' '.join(tokens[position:position + 6])}'")
    if len(stack) != 1:
        raise MeasureError(f"{path}: unbalanced braces")
    return root


def read_liberty(path, masters):
    root = liberty_groups(path)
    for library in root["groups"]:
        for cell in library["groups"]:
            if cell["type"] != "cell":
                continue
            master = Master(cell["name"])
            if "area" in cell["attributes"]:
                master.area = float(cell["attributes"]["area"])
            master.clock_gate = "clock_gating_integrated_cell" in cell["attributes"]
            for group in cell["groups"]:
                if group["type"] in ("pin", "bus"):
                    direction = group["attributes"].get("direction")
                    if direction not in ("input", "output", "inout"):
                        continue
                    for name in group["name"].split(","):
                        master.pins[name] = direction
                        if group["attributes"].get("clock") == "true":
                            master.clock_pins.add(name)
                        if "function" in group["attributes"]:
                            master.functions[name] = group["attributes"]["function"]
                elif group["type"] == "ff":
                    master.register = True
                elif group["type"] == "memory":
                    master.macro = True
            masters[master.name] = master


# lef
def read_lef(path):
    masters = {}
    name = None
    pin = None
    properties = False
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("PROPERTYDEFINITIONS", "END") and words[-1] == "PROPERTYDEFINITIONS":
                properties = words[0] != "END"
            elif properties:
                continue
            elif words[0] == "MACRO" and len(words) == 2:
                name, pin, block, pins, area = words[1], None, False, {}, None
            elif name is None:
                continue
            elif words[0] == "SIZE" and len(words) >= 4:
                area = float(words[1]) * float(words[3])
            elif words[0] == "CLASS" and pin is None:
                block = words[1:2] == ["BLOCK"]
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                pins[pin] = None
            elif pin and words[0] == "DIRECTION" and len(words) > 1:
                pins[pin] = words[1].lower()
            elif pin and words[0] == "USE" and len(words) > 1 and words[1].upper() in ("POWER", "GROUND"):
                pins[pin] = "supply"
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                master = Master(name)
                master.macro = block
                master.area = area
                for pin_name, direction in pins.items():
                    if direction is None:
                        raise MeasureError(f"{path}: pin {pin_name} of {name} has no direction")
                    if direction in ("input", "output", "inout"):
                        master.pins[base_pin(pin_name)] = direction
                masters[name] = master
                name = None
    return masters


class Library:
    def __init__(self, liberty_paths, lef_paths):
        self.masters = {}
        for path in liberty_paths:
            read_liberty(path, self.masters)
        for path in lef_paths:
            for name, master in read_lef(path).items():
                if name not in self.masters:
                    self.masters[name] = master
                elif master.area is not None:
                    self.masters[name].area = master.area

    def master(self, name):
        if name not in self.masters:
            raise MeasureError(f"master {name} is in no Liberty or LEF file given, so its pin directions are unknown")
        return self.masters[name]

    def require_areas(self, names):
        unknown = sorted({name for name in names if self.master(name).area is None})
        if unknown:
            raise MeasureError(f"masters without an area in the LEF or Liberty files: {', '.join(unknown[:5])}")


# netlist
VERILOG_TOKEN = re.compile(
    r"(?P<space>\s+|//[^\n]*|/\*.*?\*/)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<punct>[()\[\]{}.,;:=#])"
    r"|(?P<bad>.)",
    re.S,
)


class Netlist:
    def __init__(self):
        self.top = None
        self.inputs = {}
        self.outputs = {}
        self.masters = {}
        self.connections = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.order = []

    def output_nets(self, instance, library):
        master = library.master(self.masters[instance])
        outputs = set(master.outputs())
        return [net for pin, net in self.connections[instance]
                if net is not None and base_pin(pin) in outputs]

    def input_nets(self, instance, library):
        master = library.master(self.masters[instance])
        inputs = set(master.inputs())
        return [(pin, net) for pin, net in self.connections[instance]
                if net is not None and base_pin(pin) in inputs]


def base_pin(pin):
    index = pin.find("[")
    return pin if index < 0 else pin[:index]


def verilog_tokens(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "bad":
            line = text.count("\n", 0, match.start()) + 1
            raise MeasureError(f"{path} line {line}: unexpected character {match.group()!r}")
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value, match.start()))
    return text, tokens


class VerilogParser:
    def __init__(self, path):
        self.path = path
        self.text, self.tokens = verilog_tokens(path)
        self.position = 0
        self.widths = {}
        self.parent = {}
        self.constants = set()

    def fail(self, message):
        if self.position < len(self.tokens):
            line = self.text.count("\n", 0, self.tokens[self.position][2]) + 1
        else:
            line = self.text.count("\n") + 1
        raise MeasureError(f"{self.path} line {line}: {message}")

    def peek(self):
        if self.position >= len(self.tokens):
            return ("end", "")
        return self.tokens[self.position][:2]

    def take(self, value=None, kind=None):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        token_kind, token_value, _ = self.tokens[self.position]
        if value is not None and token_value != value:
            self.fail(f"expected '{value}', found '{token_value}'")
        if kind is not None and token_kind != kind:
            self.fail(f"expected a {kind}, found '{token_value}'")
        self.position += 1
        return token_value

    def number(self):
        return int(self.take(kind="number"))

    def bounds(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def bits(self, name, bounds):
        if bounds is None:
            return [name]
        high, low = bounds
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        while net in self.parent and self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            nets = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                nets += self.expression()
            self.take("}")
            return nets
        if kind == "number":
            self.take()
            size = value.split("'")[0].strip() if "'" in value else ""
            return [None] * (int(size) if size else 1)
        if kind != "name":
            self.fail(f"cannot parse the connection at '{value}'")
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            if self.peek()[1] == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                return self.bits(name, (high, low))
            self.take("]")
            return [f"{name}[{high}]"]
        return self.bits(name, self.widths.get(name))

    def parse(self, library):
        netlist = Netlist()
        modules = 0
        while self.peek()[0] != "end":
            self.take("module")
            modules += 1
            if modules > 1:
                self.fail("more than one module: the netlist must be flat")
            netlist.top = self.take(kind="name")
            if self.peek()[1] == "(":
                self.take("(")
                while self.peek()[1] != ")":
                    self.take()
                self.take(")")
            self.take(";")
            self.items(netlist, library)
        if netlist.top is None:
            raise MeasureError(f"{self.path}: no module")
        self.resolve(netlist)
        return netlist

    def items(self, netlist, library):
        ports = {}
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                break
            if value in ("input", "output", "inout", "wire"):
                self.take()
                bounds = self.bounds()
                names = [self.take(kind="name")]
                while self.peek()[1] == ",":
                    self.take(",")
                    names.append(self.take(kind="name"))
                self.take(";")
                for name in names:
                    if bounds is not None:
                        self.widths[name] = bounds
                    if value != "wire":
                        ports[name] = (value, self.bits(name, bounds))
            elif value == "assign":
                self.take()
                while True:
                    left = self.expression()
                    self.take("=")
                    right = self.expression()
                    if len(left) != len(right):
                        self.fail("assignment of unequal widths")
                    for target, source in zip(left, right):
                        if target is None:
                            self.fail("assignment to a constant")
                        if source is None:
                            self.constants.add(target)
                        elif self.find(target) != self.find(source):
                            self.parent[self.find(target)] = self.find(source)
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            elif kind == "name":
                self.instance(netlist, library)
            else:
                self.fail(f"cannot parse the statement at '{value}'")
        for name, (direction, bits) in ports.items():
            for bit in bits:
                if direction in ("input", "inout"):
                    netlist.inputs[bit] = bit
                if direction in ("output", "inout"):
                    netlist.outputs[bit] = bit

    def instance(self, netlist, library):
        master_name = self.take(kind="name")
        if self.peek()[1] == "#":
            self.fail(f"parameters on an instance of {master_name}")
        name = self.take(kind="name")
        self.take("(")
        connections = []
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail(f"connection by order on {name}")
            self.take(".")
            pin = self.take(kind="name")
            self.take("(")
            nets = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if len(nets) == 1:
                connections.append((pin, nets[0]))
            else:
                for index, net in enumerate(nets):
                    connections.append((f"{pin}[{len(nets) - 1 - index}]", net))
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in netlist.masters:
            self.fail(f"instance {name} is declared twice")
        master = library.master(master_name)
        for pin, _ in connections:
            if base_pin(pin) not in master.pins:
                self.fail(f"pin {pin} of {name} is not a signal pin of {master_name}")
        netlist.masters[name] = master_name
        netlist.connections[name] = connections
        netlist.order.append(name)

    def resolve(self, netlist):
        constants = {self.find(net) for net in self.constants}
        for bits in (netlist.inputs, netlist.outputs):
            for port in list(bits):
                bits[port] = self.find(port)
        for name in netlist.order:
            resolved = []
            for pin, net in netlist.connections[name]:
                if net is not None:
                    net = self.find(net)
                    if net in constants:
                        net = None
                resolved.append((pin, net))
            netlist.connections[name] = resolved
        netlist.input_ports = {net: port for port, net in netlist.inputs.items()}
        netlist.output_ports = defaultdict(list)
        for port, net in netlist.outputs.items():
            netlist.output_ports[net].append(port)
        netlist.constants = constants


def read_netlist(path, library):
    netlist = VerilogParser(path).parse(library)
    for name in netlist.order:
        master = library.master(netlist.masters[name])
        for pin, net in netlist.connections[name]:
            if net is None:
                continue
            direction = master.pins[base_pin(pin)]
            if direction in ("output", "inout"):
                netlist.drivers[net].append((name, pin))
            if direction in ("input", "inout"):
                netlist.loads[net].append((name, pin))
    return netlist


# hold cells
# tclsh reading a script from its input goes on after an error, so every step exits itself on failure
KIT_HOLD_CELLS = r"""
if {[catch {source $env(HOLD_KIT)} message]} {
    puts stderr $message
    exit 1
}
if {![info exists ::kit_hold_cells]} {
    puts stderr "sets no kit_hold_cells"
    exit 1
}
puts [join $::kit_hold_cells \n]
"""


def read_kit_hold_cells(path, library):
    environment = dict(os.environ, HOLD_KIT=path)
    try:
        result = subprocess.run(["tclsh"], input=KIT_HOLD_CELLS, env=environment,
                                capture_output=True, text=True, timeout=60)
    except subprocess.TimeoutExpired:
        raise MeasureError(f"kit set-up {path}: tclsh timed out")
    if result.returncode != 0:
        message = " ".join(result.stderr.split()) or f"tclsh exit {result.returncode}"
        raise MeasureError(f"kit set-up {path}: {message}")
    cells = result.stdout.split()
    if not cells:
        raise MeasureError(f"kit set-up {path}: kit_hold_cells is empty")
    for cell in cells:
        if not library.master(cell).buffer():
            raise MeasureError(f"kit hold cell {cell} is not a buffer in the Liberty files")
    return tuple(cells)


def open_text(path):
    try:
        return open(path, encoding="utf-8", errors="replace")
    except OSError as error:
        raise MeasureError(f"cannot read {path}: {error.strerror}")


def read_names(path):
    names = []
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if len(text.split()) != 1:
                raise MeasureError(f"{path} line {number}: not one instance name: {text!r}")
            names.append(text.replace("\\", ""))
    return names


def add_layout_arguments(parser, clocks=False, used=False):
    if clocks:
        parser.add_argument("--clock", action="append", default=[],
                            help="clock port to trace (default: core_clk and reg_clk)")
    parser.add_argument("--netlist", required=True, help="structural Verilog of the layout")
    parser.add_argument("--lib", action="append", default=[], required=True, help="Liberty file, for pin directions")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, for cell areas and physical-only cells")
    parser.add_argument("--kit", required=True, metavar="KIT_TCL",
                        help="kit set-up whose kit_hold_cells names the delay cells")
    parser.add_argument("--record", action="append", default=[], metavar="FILE",
                        help="names of the cells that a stage's hold repair added, one a line")
    parser.add_argument("--removed", action="append", default=[], metavar="FILE",
                        help="names of recorded cells that a later stage removed, one a line")
    parser.add_argument("--inserted-prefix", metavar="PREFIX",
                        help="take the buffers named PREFIX* as inserted by hold repair, for layouts without records")
    parser.add_argument("--setup-prefix", metavar="PREFIX",
                        help="with --record, take the buffers named PREFIX* that no record lists as inserted by "
                             "the hold passes of setup repair")
    parser.add_argument("--spares", required=True, metavar="PATTERN",
                        help="regular expression of the spare cells' names, which are never hold cells")
    if used:
        parser.add_argument("--used-spares", metavar="TSV",
                            help="spare cells that an ECO wired in, with a cell and function column; "
                                 "the delay cells among them count as hold cells")


def spare_cells(netlist, pattern):
    if not pattern:
        raise MeasureError("no spare name pattern, which would take every cell")
    try:
        expression = re.compile(pattern)
    except re.error as error:
        raise MeasureError(f"spare name pattern {pattern!r}: {error}")
    return {name for name in netlist.order if expression.search(name)}


USED_HEADER = "cell\tfunction"
# the spare list view marks every other spare cell with this word
FREE = "free"


def read_used_spares(path, netlist, spares):
    used = {}
    with open_text(path) as handle:
        lines = handle.read().split("\n")
    if lines[0].rstrip("\r") != USED_HEADER:
        raise MeasureError(f"used spares {path}: the first line is not the header cell<TAB>function")
    for number, line in enumerate(lines[1:], 2):
        line = line.rstrip("\r")
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 2 or not fields[0].strip() or not fields[1].strip():
            raise MeasureError(f"used spares {path} line {number}: not a cell and its function")
        name, function = fields
        if function == FREE:
            raise MeasureError(f"used spares {path} line {number}: '{FREE}' marks an unused cell, not a function")
        if name in used:
            raise MeasureError(f"used spares {path} line {number}: {name} is listed twice")
        if name not in netlist.masters:
            raise MeasureError(f"used spares {path} line {number}: {name} is not in the netlist")
        if name not in spares:
            raise MeasureError(f"used spares {path} line {number}: {name} is not a spare cell")
        used[name] = function
    if not used:
        raise MeasureError(f"used spares {path}: names no cell")
    return used


def load_layout(arguments):
    library = Library(arguments.lib, arguments.lef)
    delay_cells = read_kit_hold_cells(arguments.kit, library)
    netlist = read_netlist(arguments.netlist, library)
    arguments.used = {}
    if getattr(arguments, "used_spares", None):
        arguments.used = read_used_spares(arguments.used_spares, netlist, spare_cells(netlist, arguments.spares))
    return library, delay_cells, netlist


def hold_cells_of(netlist, library, arguments, delay_cells):
    origin, notes, errors = select_hold_cells(netlist, library, arguments, delay_cells)
    if errors:
        for error in errors[:20]:
            print(f"error: {error}")
        if len(errors) > 20:
            print(f"error: ... and {len(errors) - 20} more")
        raise MeasureError(f"recorded names neither in the netlist nor removed: {len(errors)}")
    return origin, notes


def select_hold_cells(netlist, library, arguments, delay_cells):
    if arguments.inserted_prefix and (arguments.record or arguments.removed):
        raise MeasureError("give either --record (with --removed) or --inserted-prefix, not both")
    if not arguments.inserted_prefix and not arguments.record:
        raise MeasureError("no record of the cells that hold repair inserted: give --record FILE or --inserted-prefix")
    if arguments.removed and not arguments.record:
        raise MeasureError("--removed needs --record")

    # spare cells first, the spare delay cells among them
    spares = spare_cells(netlist, arguments.spares)
    origin = {}
    notes = []
    for name in netlist.order:
        if netlist.masters[name] in delay_cells and name not in spares:
            origin[name] = "delay cell"
    for name in arguments.used:
        if netlist.masters[name] in delay_cells:
            origin[name] = "spare delay cell"

    if arguments.inserted_prefix:
        skipped = Counter()
        for name in netlist.order:
            if not name.startswith(arguments.inserted_prefix) or name in spares:
                continue
            if library.master(netlist.masters[name]).buffer():
                origin[name] = "inserted"
            else:
                skipped[netlist.masters[name]] += 1
        if skipped:
            notes.append(f"named {arguments.inserted_prefix}* but not buffers, left out: "
                         + ", ".join(f"{master} {count}" for master, count in sorted(skipped.items())))
        return origin, notes, []

    removed = set()
    for path in arguments.removed:
        removed.update(read_names(path))
    recorded = set()
    errors = []
    for path in arguments.record:
        for name in read_names(path):
            recorded.add(name)
            if name in spares:
                continue
            if name in netlist.masters:
                origin[name] = "inserted"
            elif name not in removed:
                errors.append(f"{name} of {path} is neither in the netlist nor removed")
    if spares & recorded:
        notes.append(f"spare cells in a record, left out: {len(spares & recorded)}")
    stray = sorted(removed - recorded)
    if stray:
        notes.append(f"removed but in no record: {len(stray)} ({', '.join(stray[:5])}{', ...' if len(stray) > 5 else ''})")
    kept = len(removed & recorded & set(netlist.masters))
    if kept:
        notes.append(f"listed as removed but still in the netlist, counted: {kept}")
    if arguments.setup_prefix:
        unrecorded = [name for name in netlist.order
                      if name.startswith(arguments.setup_prefix) and name not in recorded and name not in spares
                      and library.master(netlist.masters[name]).buffer()]
        for name in unrecorded:
            origin[name] = "inserted"
        notes.append(f"buffers named {arguments.setup_prefix}* in no record, added by the hold passes of setup "
                     f"repair and counted: {len(unrecorded)}")
    return origin, notes, errors


# clock tracing
def trace_clock(netlist, library, net, memo):
    path = []
    clock = None
    while True:
        if net in memo:
            clock = memo[net]
            break
        path.append(net)
        if net in netlist.input_ports:
            clock = netlist.input_ports[net]
            break
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            break
        instance, pin = drivers[0]
        master = library.master(netlist.masters[instance])
        if master.clock_gate:
            inputs = [item for item in netlist.input_nets(instance, library) if base_pin(item[0]) in master.clock_pins]
        elif master.single():
            inputs = netlist.input_nets(instance, library)
        else:
            break
        if len(inputs) != 1:
            break
        net = inputs[0][1]
    for item in path:
        memo[item] = clock
    return clock


def instance_clock(netlist, library, instance, memo):
    master = library.master(netlist.masters[instance])
    clocks = set()
    for pin, net in netlist.connections[instance]:
        if net is not None and base_pin(pin) in master.clock_pins:
            clock = trace_clock(netlist, library, net, memo)
            if clock is not None:
                clocks.add(clock)
    return clocks


def final_loads(netlist, library, instance, hold, memo):
    if instance in memo:
        return memo[instance]
    memo[instance] = set()
    loads = set()
    for net in netlist.output_nets(instance, library):
        for port in netlist.output_ports.get(net, []):
            loads.add(("port", port, None))
        for load, pin in netlist.loads.get(net, []):
            if load in hold:
                loads |= final_loads(netlist, library, load, hold, memo)
            else:
                loads.add(("pin", load, pin))
    memo[instance] = loads
    return loads


def classify(netlist, library, hold):
    load_memo = {}
    clock_memo = {}
    rows = []
    for name in netlist.order:
        if name not in hold:
            continue
        loads = final_loads(netlist, library, name, hold, load_memo)
        ports = []
        srams = []
        data = []
        scan = []
        for kind, instance, pin in loads:
            if kind == "port":
                ports.append(instance)
                continue
            master = library.master(netlist.masters[instance])
            if master.macro and base_pin(pin) not in master.clock_pins:
                srams.append(instance)
            elif master.register and pin == DATA_PIN:
                data.append(instance)
            elif master.register and pin == SCAN_PIN:
                scan.append(instance)
        if ports:
            load_class, clocks = "port", {"port"}
        elif srams:
            load_class = "sram"
            clocks = set().union(*(instance_clock(netlist, library, sram, clock_memo) for sram in srams))
        elif data or scan:
            load_class = "d_scd" if data and scan else ("d" if data else "scd")
            clocks = set().union(*(instance_clock(netlist, library, flop, clock_memo) for flop in data + scan))
        else:
            load_class, clocks = "logic", {"logic"}
        clock = "+".join(sorted(clocks)) if clocks else "none"
        rows.append({"instance": name, "master": netlist.masters[name], "class": load_class,
                     "clock": clock, "group": budget_group(load_class, clock), "loads": len(loads)})
    return rows


def budget_group(load_class, clock):
    if load_class == "sram":
        return "sram"
    if load_class in ("port", "logic"):
        return "other"
    if "reg_clk" in clock.split("+"):
        return "reg_clk"
    if clock == "core_clk":
        return "core"
    return "other"


# report
def table(header, rows, left=(0,)):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(value).ljust(widths[index]) if index in left else str(value).rjust(widths[index])
                 for index, value in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
    return lines


def report(arguments, netlist, library, rows, origin, notes, delay_cells):
    lines = [f"hold cells of {arguments.netlist}"]
    if arguments.inserted_prefix:
        lines.append(f"inserted buffers: named {arguments.inserted_prefix}* (no record)")
    else:
        lines.append("inserted cells: records " + " ".join(arguments.record))
        if arguments.removed:
            lines.append("removed cells: " + " ".join(arguments.removed))
    delay = sum(1 for row in rows if row["master"] in delay_cells)
    lines.append(f"instances {len(netlist.order)}, hold cells {len(rows)}: delay cells {delay}, "
                 f"other inserted cells {len(rows) - delay}")
    areas = [library.masters[row["master"]].area for row in rows]
    if all(area is not None for area in areas):
        lines.append(f"hold cell area {sum(areas):.1f} um2")
    spares = [name for name in spare_cells(netlist, arguments.spares) if name not in origin]
    spare_delay = sum(1 for name in spares if netlist.masters[name] in delay_cells)
    lines.append(f"spare cells, never hold cells: {len(spares)} (delay cells {spare_delay})")
    if arguments.used:
        lines.append(f"spare cells used by ECOs ({arguments.used_spares}): {len(arguments.used)}, "
                     f"their delay cells counted as hold cells: {spare_delay_cells(rows, origin)}")
    lines.extend(notes)

    clocks = sorted({row["clock"] for row in rows}, key=lambda clock: (clock in ("port", "logic"), clock))
    count = Counter((row["class"], row["clock"]) for row in rows)
    body = []
    for key, label in CLASSES:
        values = [count[(key, clock)] for clock in clocks]
        body.append([label] + [value or "-" for value in values] + [sum(values)])
    body.append(["total"] + [sum(count[(key, clock)] for key, _ in CLASSES) for clock in clocks] + [len(rows)])
    lines += ["", "by load class and capture clock"] + table(["class"] + clocks + ["total"], body)

    inserted = Counter((row["class"], origin[row["instance"]]) for row in rows)
    origins = ["inserted", "delay cell"] + (["spare delay cell"] if arguments.used else [])
    body = []
    for key, label in CLASSES:
        body.append([label] + [inserted[(key, kind)] for kind in origins])
    body.append(["total"] + [sum(inserted[(key, kind)] for key, _ in CLASSES) for kind in origins])
    header = ["class", "inserted", "delay cells only"] + (["spare delay cells"] if arguments.used else [])
    lines += ["", "by load class and origin"] + table(header, body)

    groups = Counter(row["group"] for row in rows)
    body = [[group, groups[group], budget] for group, budget in arguments.budgets.items()]
    body.append(["total", len(rows), f"limit {arguments.limit}"])
    lines += ["", "by budget group"] + table(["group", "cells", "budget"], body)

    masters = Counter(row["master"] for row in rows)
    body = []
    for master, cells in sorted(masters.items(), key=lambda item: (-item[1], item[0])):
        area = library.masters[master].area
        body.append([master, cells, "-" if area is None else f"{area * cells:.1f}"])
    lines += ["", "by master"] + table(["master", "cells", "area um2"], body)
    return lines


def spare_delay_cells(rows, origin):
    return sum(1 for row in rows if origin[row["instance"]] == "spare delay cell")


def parse_budgets(values):
    budgets = dict(BUDGETS)
    for value in values:
        group, _, number = value.partition("=")
        if group not in budgets or not number.isdigit():
            raise MeasureError(f"bad --budget {value}: use GROUP=CELLS with GROUP one of {', '.join(BUDGETS)}")
        budgets[group] = int(number)
    return budgets


def main():
    parser = argparse.ArgumentParser(description="Count the hold cells of a final netlist by load class and capture clock.")
    add_layout_arguments(parser, used=True)
    parser.add_argument("--limit", type=int, required=True, help="most hold cells allowed")
    parser.add_argument("--budget", action="append", default=[], metavar="GROUP=CELLS",
                        help="budget of a group, shown beside its count")
    parser.add_argument("--report", required=True, help="report to write")
    parser.add_argument("--tsv", required=True, help="list of the hold cells to write")
    arguments = parser.parse_args()

    try:
        arguments.budgets = parse_budgets(arguments.budget)
        library, delay_cells, netlist = load_layout(arguments)
        origin, notes = hold_cells_of(netlist, library, arguments, delay_cells)
        rows = classify(netlist, library, origin)
    except (MeasureError, OSError) as error:
        print(f"hold cells: FAILED ({error})")
        return 1

    lines = report(arguments, netlist, library, rows, origin, notes, delay_cells)
    passed = len(rows) <= arguments.limit
    count = f"{len(rows)} (limit {arguments.limit})"
    if arguments.used:
        spare = spare_delay_cells(rows, origin)
        count += f", of which {spare} spare delay cell{'' if spare == 1 else 's'}"
    lines += ["", f"hold cells: {count}: {'passed' if passed else 'FAILED'}"]
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(arguments.tsv, "w") as handle:
        handle.write("instance\tmaster\torigin\tclass\tclock\tgroup\tloads\n")
        for row in rows:
            handle.write(f"{row['instance']}\t{row['master']}\t{origin[row['instance']]}\t{row['class']}\t"
                         f"{row['clock']}\t{row['group']}\t{row['loads']}\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
