#!/usr/bin/env python3
"""Functional ECO patch between a routed netlist and a resynthesized one.

Both netlists are flat and share their register, macro and port names. Every
net is simulated on the same random values of those sources, so a net of the
new netlist is matched to the nets of the routed one that carry the same
function. The patch is what the new netlist has beyond those matches: new
registers, the gates of their input cones up to the nearest matched nets, and
the register or port inputs whose function changed. Gates of the routed
netlist that drive nothing after the patch are removed.

The patch goes to a JSON file for the layout stage. The patched netlist is
simulated again against the new one on fresh values, and any difference at a
register, macro or port fails the script. This is a check by simulation; the
layout's netlist is proved equal to the RTL afterwards.
"""

import argparse
import fnmatch
import json
import random
import re
import sys


# Liberty

def liberty_cells(paths):
    """Pins, directions, output functions and sequential kind of every cell."""
    cells = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = text.replace("\\\n", " ")
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            cell = {"inputs": [], "outputs": {}, "sequential": False}
            if re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body):
                cell["sequential"] = True
            if re.search(r"clock_gating_integrated_cell", body):
                cell["sequential"] = True
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                top = strip_groups(pin_body)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)\"?", top)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction.group(1) in ("output", "inout"):
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", top)
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            cell["bus_outputs"] = set()
            for bus in re.finditer(r"\bbus\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
                # only macros have buses here: their outputs are sources
                cell["sequential"] = True
                bus_body = strip_groups(group_body(body, bus.end() - 1))
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)\"?", bus_body)
                if direction and direction.group(1) in ("output", "inout"):
                    cell["bus_outputs"].add(bus.group(1))
            cells[name] = cell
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


def strip_groups(body):
    out = []
    depth = 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            out.append(char)
    return "".join(out)


def compile_function(function, pins):
    """A Liberty function as a Python expression over bit vectors.

    Precedence, tightest first: ! and postfix ', then & (or * or a space),
    ^, and | (or +).
    """
    tokens = [token for token in re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'&*|+^()]|\s+", function)]
    if "".join(tokens) != function:
        raise ValueError(f"unread Liberty function {function!r}")
    tokens = [token for token in tokens if not token.isspace()]
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "(":
            inner = either()
            if take() != ")":
                raise ValueError(f"unbalanced Liberty function {function!r}")
            result = f"({inner})"
        elif token == "1":
            result = "M"
        elif token == "0":
            result = "0"
        elif token in pins:
            result = f"v[{token!r}]"
        else:
            raise ValueError(f"unknown pin {token} in {function!r}")
        while peek() == "'":
            take()
            result = f"(M^{result})"
        return result

    def unary():
        if peek() == "!":
            take()
            return f"(M^{unary()})"
        return primary()

    def both():
        result = unary()
        while peek() is not None and (peek() in "&*" or peek() == "(" or peek() == "!" or peek() in pins or peek() in "01"):
            if peek() in "&*":
                take()
            result = f"({result}&{unary()})"
        return result

    def exclusive():
        result = both()
        while peek() == "^":
            take()
            result = f"({result}^{both()})"
        return result

    def either():
        result = exclusive()
        while peek() is not None and peek() in "|+":
            take()
            result = f"({result}|{exclusive()})"
        return result

    expression = either()
    if position[0] != len(tokens):
        raise ValueError(f"unread rest of Liberty function {function!r}")
    return compile(expression, function, "eval")


# Verilog netlists

IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def parse_netlist(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(" + IDENT + r")\s*\((.*?)\)\s*;(.*)\bendmodule", text, re.S)
    if not module:
        raise ValueError(f"{path}: no module")
    body = module.group(3)
    ports = {}
    wires = {}
    for kind, width, names in re.findall(r"^\s*(input|output|inout|wire)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]*);", body, re.M):
        for name in names.split(","):
            name = clean(name)
            if not name:
                continue
            bits = [name]
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                step = 1 if high >= low else -1
                bits = [f"{name}[{index}]" for index in range(low, high + step, step)]
            if kind == "wire":
                wires[name] = bits
            else:
                ports[name] = (kind, bits)
    assigns = []
    for target, source in re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", body, re.S | re.M):
        left = expand(target, wires, ports)
        right = expand(source, wires, ports)
        if len(left) != len(right):
            raise ValueError(f"{path}: assign widths differ: {target} = {source}")
        assigns.extend(zip(left, right))
    instances = {}
    statement = re.compile(r"^\s*(" + IDENT + r")\s+(" + IDENT + r")\s*\((.*?)\)\s*;", re.S | re.M)
    for master, name, connections in statement.findall(body):
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", connections.strip(), re.S):
            pins[pin] = expand(expression, wires, ports) if expression else []
        instances[clean(name)] = {"master": master, "pins": pins}
    return {"name": clean(module.group(1)), "ports": ports, "instances": instances, "assigns": assigns}


def expand(expression, wires, ports):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        inner = expression[1:expression.rindex("}")]
        parts = split_top(inner)
        bits = []
        for part in parts:
            bits.extend(expand(part, wires, ports))
        return bits
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)", expression)
    if constant:
        width = int(constant.group(1))
        value = int(constant.group(3).replace("_", ""), 2 if constant.group(2) == "b" else 16)
        return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]
    select = re.fullmatch(r"(\\\S+|[A-Za-z_][\w$]*)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", expression)
    if select:
        name = clean(select.group(1))
        high, low = int(select.group(2)), int(select.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    name = clean(expression)
    if re.fullmatch(r".*\[\d+\]", name) or (name not in wires and name not in ports):
        return [name]
    bits = wires.get(name) or ports[name][1]
    # a whole vector goes most significant bit first
    return list(reversed(bits)) if len(bits) > 1 else bits


def split_top(text):
    parts = []
    depth = 0
    current = []
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    parts.append("".join(current))
    return [part for part in parts if part.strip()]


# simulation

class Design:
    def __init__(self, netlist, cells, label):
        self.netlist = netlist
        self.cells = cells
        self.label = label
        self.driver = {}
        self.loads = {}
        for name, instance in netlist["instances"].items():
            cell = cells.get(instance["master"])
            if cell is None:
                raise ValueError(f"{label}: cell {instance['master']} of {name} is in no Liberty file")
            for pin, bits in instance["pins"].items():
                if len(bits) != 1:
                    if pin in cell["outputs"] or pin in cell["inputs"]:
                        raise ValueError(f"{label}: pin {name}/{pin} has {len(bits)} bits")
                    # macro buses
                for index, net in enumerate(bits):
                    key = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    if pin in cell["outputs"] or pin in cell["bus_outputs"]:
                        self.drive(net, (name, key))
                    else:
                        self.loads.setdefault(net, []).append((name, key))
        for name, (kind, bits) in netlist["ports"].items():
            for bit in bits:
                if kind == "input":
                    self.drive(bit, ("port", bit))
                else:
                    self.loads.setdefault(bit, []).append(("port", bit))
        for left, right in netlist["assigns"]:
            self.drive(left, ("assign", right))
            self.loads.setdefault(right, []).append(("assign", left))

    def drive(self, net, source):
        if net in self.driver and self.driver[net] != source:
            raise ValueError(f"{self.label}: net {net} has two drivers")
        self.driver[net] = source

    def simulate(self, values_of_source, mask):
        """Values of every net; sources come from values_of_source(kind, name)."""
        value = {"1'b0": 0, "1'b1": mask}
        compiled = {}
        order = self.order()
        for net in order:
            source = self.driver[net]
            if source[0] == "port":
                value[net] = values_of_source("port", net)
            elif source[0] == "assign":
                value[net] = value[source[1]]
            else:
                instance_name, pin = source
                instance = self.netlist["instances"][instance_name]
                cell = self.cells[instance["master"]]
                function = cell["outputs"].get(pin)
                if cell["sequential"] or function is None:
                    value[net] = values_of_source("register", f"{instance_name}/{pin}")
                    continue
                key = (instance["master"], pin)
                if key not in compiled:
                    compiled[key] = compile_function(function, set(cell["inputs"]))
                inputs = {}
                for input_pin in cell["inputs"]:
                    bits = instance["pins"].get(input_pin)
                    if not bits:
                        raise ValueError(f"{self.label}: input {instance_name}/{input_pin} is open")
                    inputs[input_pin] = value[bits[0]]
                value[net] = eval(compiled[key], {"M": mask}, {"v": inputs, "M": mask}) & mask
        return value

    def order(self):
        if hasattr(self, "_order"):
            return self._order
        state = {}
        order = []
        for start in self.driver:
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                net, done = stack.pop()
                if done:
                    state[net] = 2
                    order.append(net)
                    continue
                if state.get(net) == 2:
                    continue
                if state.get(net) == 1:
                    continue
                state[net] = 1
                stack.append((net, True))
                for parent in self.fanin(net):
                    if parent in ("1'b0", "1'b1"):
                        continue
                    if parent not in self.driver:
                        raise ValueError(f"{self.label}: net {parent} has no driver")
                    if state.get(parent) == 1:
                        raise ValueError(f"{self.label}: combinational loop through {parent}")
                    if state.get(parent) != 2:
                        stack.append((parent, False))
        self._order = order
        return order

    def fanin(self, net):
        source = self.driver[net]
        if source[0] == "port":
            return []
        if source[0] == "assign":
            return [source[1]]
        instance = self.netlist["instances"][source[0]]
        cell = self.cells[instance["master"]]
        if cell["sequential"] or cell["outputs"].get(source[1]) is None:
            return []
        return [instance["pins"][pin][0] for pin in cell["inputs"] if instance["pins"].get(pin)]

    def sequential(self, name):
        return self.cells[self.netlist["instances"][name]["master"]]["sequential"]


def source_values(width, seed):
    """Random values a source, the same for a name in every design."""
    cache = {}
    mask = (1 << width) - 1

    def values(kind, name):
        key = (kind, name)
        if key not in cache:
            generator = random.Random(f"{seed}:{kind}:{name}")
            # a quarter of the bits leans to 0 and a quarter to 1, so that
            # long comparisons and wide gates see their rare outcomes too
            quarter = width // 4
            bits = generator.getrandbits(width)
            low = generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter)
            high = generator.getrandbits(quarter) | generator.getrandbits(quarter) | generator.getrandbits(quarter)
            bits = (bits & ~((1 << (2 * quarter)) - 1)) | low | (high << quarter)
            cache[key] = bits & mask
        return cache[key]

    return values, mask


# endpoints: register and macro inputs and output ports, by name

def endpoints(design):
    points = {}
    for name, instance in design.netlist["instances"].items():
        cell = design.cells[instance["master"]]
        if not cell["sequential"]:
            continue
        for pin, bits in instance["pins"].items():
            if pin in cell["outputs"] or pin in cell["bus_outputs"] or not bits:
                continue
            if len(bits) == 1:
                points[f"{name}/{pin}"] = bits[0]
            else:
                for index, net in enumerate(bits):
                    points[f"{name}/{pin}[{len(bits) - 1 - index}]"] = net
    for name, (kind, bits) in design.netlist["ports"].items():
        if kind == "output":
            for bit in bits:
                points[f"port/{bit}"] = bit
    return points


# patch

def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files (cells and macros)")
    parser.add_argument("--prefix", required=True, help="name prefix of the added gates and nets")
    parser.add_argument("--ignore", action="append", default=[],
                        help="endpoints that only the routed netlist has, or that the layout drives (scan), "
                             "as CELL/PIN or port/NAME, * a wildcard")
    parser.add_argument("--bits", type=int, default=4096)
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--out", required=True, help="the patch as JSON")
    parser.add_argument("--tcl", help="the patch as Tcl lists, for the layout stage")
    arguments = parser.parse_args()

    cells = liberty_cells(arguments.lib)
    routed = Design(parse_netlist(arguments.routed), cells, "routed")
    new = Design(parse_netlist(arguments.new), cells, "new")
    def ignored(point, master):
        name, pin = point.rsplit("/", 1)
        for pattern in arguments.ignore:
            kind, pattern_pin = pattern.split("/", 1)
            if kind == "port" and name == "port" and fnmatch.fnmatchcase(pin, pattern_pin):
                return True
            if kind != "port" and master and fnmatch.fnmatchcase(master, kind) and fnmatch.fnmatchcase(pin, pattern_pin):
                return True
        return False

    values, mask = source_values(arguments.bits, arguments.seed)
    routed_value = routed.simulate(values, mask)
    new_value = new.simulate(values, mask)

    # nets of the routed netlist by function, either polarity
    by_value = {}
    for net, bits in routed_value.items():
        if net in ("1'b0", "1'b1"):
            continue
        by_value.setdefault(bits, []).append(net)

    routed_registers = {name for name in routed.netlist["instances"] if routed.sequential(name)}
    new_registers = {name for name in new.netlist["instances"] if new.sequential(name)}
    added_registers = sorted(new_registers - routed_registers)
    lost_registers = sorted(routed_registers - new_registers)
    if lost_registers:
        sys.exit(f"eco_patch: registers of the routed netlist missing from the new one: {lost_registers[:10]}")

    # endpoints whose function changed
    routed_points = endpoints(routed)
    new_points = endpoints(new)
    changed = []
    for point, net in sorted(new_points.items()):
        name, pin = point.rsplit("/", 1)
        if name in added_registers:
            continue
        master = routed.netlist["instances"][name]["master"] if name != "port" else ""
        if ignored(point, master):
            continue
        if point not in routed_points:
            sys.exit(f"eco_patch: endpoint {point} of the new netlist is not in the routed one")
        if new_value[net] != routed_value[routed_points[point]]:
            changed.append(point)
    for point in routed_points:
        name, pin = point.rsplit("/", 1)
        master = routed.netlist["instances"][name]["master"] if name != "port" else ""
        if point not in new_points and not ignored(point, master):
            sys.exit(f"eco_patch: endpoint {point} of the routed netlist is not in the new one")

    # the cone of each new or changed endpoint, cut at the nearest matched nets
    new_cells = {}
    new_nets = {}
    reuse = {}
    inverter = inverter_cell(cells)
    inverter_in = cells[inverter]["inputs"][0]
    inverter_out = next(iter(cells[inverter]["outputs"]))

    def net_for(net):
        """The name that a net of the new netlist has in the patched one."""
        if net in ("1'b0", "1'b1"):
            return net
        source = new.driver[net]
        if source[0] == "register" or (source[0] not in ("port", "assign") and new.sequential(source[0])):
            if source[0] in added_registers:
                new_nets[net] = {"driver": f"{source[0]}/{source[1]}"}
                return net
        matches = by_value.get(new_value[net], [])
        if matches:
            reuse[net] = {"polarity": "same", "candidates": sorted(matches)}
            return net
        inverted = by_value.get(mask ^ new_value[net], [])
        if inverted:
            # one inverter from the nearest net of the other polarity
            complement = f"{net}__inverted"
            reuse[complement] = {"polarity": "same", "candidates": sorted(inverted)}
            name = f"{net}_inv"
            new_cells[name] = {"name": f"{arguments.prefix}{sanitize(name)}", "master": inverter,
                               "pins": {inverter_in: complement, inverter_out: net}}
            new_nets[net] = {"driver": f"{arguments.prefix}{sanitize(name)}/{inverter_out}"}
            return net
        if source[0] not in ("port", "assign") and not new.sequential(source[0]):
            add_gate(source[0])
            return net
        sys.exit(f"eco_patch: net {net} of the new netlist matches nothing and has no gate")

    def add_gate(name):
        if name in new_cells:
            return
        new_cells[name] = None
        patched_name = f"{arguments.prefix}{sanitize(name)}"
        new_cells[name] = {"name": patched_name, "master": new.netlist["instances"][name]["master"],
                           "pins": copied_pins(name, patched_name)}

    def copied_pins(name, patched_name):
        """A new cell's pins: inputs on the nets that net_for gives, outputs on new nets."""
        instance = new.netlist["instances"][name]
        cell = cells[instance["master"]]
        pins = {}
        for pin in cell["inputs"]:
            pins[pin] = net_for(instance["pins"][pin][0])
        for pin in cell["outputs"]:
            bits = instance["pins"].get(pin)
            if bits:
                pins[pin] = bits[0]
                new_nets[bits[0]] = {"driver": f"{patched_name}/{pin}"}
        return pins

    registers = []
    for name in added_registers:
        registers.append({"name": name, "master": new.netlist["instances"][name]["master"],
                          "pins": copied_pins(name, name)})

    reconnect = []
    for point in changed:
        name, pin = point.rsplit("/", 1)
        target = net_for(new_points[point])
        reconnect.append({"instance": name, "pin": pin, "old": routed_points[point], "new": target})

    # nets that an added gate drives get the prefix too
    renamed = {}
    for net, info in new_nets.items():
        driver = info["driver"].rsplit("/", 1)[0]
        if driver in added_registers:
            renamed[net] = net
        else:
            renamed[net] = f"{arguments.prefix}{sanitize(net)}"

    def final_name(net):
        if net in renamed:
            return renamed[net]
        return net

    gates = []
    for name, gate in new_cells.items():
        gates.append({"name": gate["name"], "master": gate["master"], "source": name,
                      "pins": {pin: final_name(net) for pin, net in gate["pins"].items()}})
    for register in registers:
        register["pins"] = {pin: final_name(net) for pin, net in register["pins"].items()}
    for item in reconnect:
        item["new"] = final_name(item["new"])
    reused = {final_name(net): info for net, info in reuse.items()}

    # gates of the routed netlist that drive nothing once the changed pins move
    moved = {(item["instance"], item["pin"]) for item in reconnect}
    load_count = {net: len(loads) for net, loads in routed.loads.items()}
    for item in reconnect:
        load_count[item["old"]] -= 1
    removed = []
    queue = [item["old"] for item in reconnect]
    while queue:
        net = queue.pop()
        if load_count.get(net, 0) > 0 or net not in routed.driver:
            continue
        source = routed.driver[net]
        if source[0] in ("port", "assign"):
            continue
        instance = routed.netlist["instances"][source[0]]
        cell = cells[instance["master"]]
        if cell["sequential"] or source[0] in removed:
            continue
        others = [instance["pins"][pin][0] for pin in cell["outputs"] if instance["pins"].get(pin)]
        if any(load_count.get(other, 0) > 0 for other in others):
            continue
        removed.append(source[0])
        for pin in cell["inputs"]:
            bits = instance["pins"].get(pin)
            if bits:
                load_count[bits[0]] = load_count.get(bits[0], 0) - 1
                queue.append(bits[0])

    patch = {
        "routed": arguments.routed,
        "new": arguments.new,
        "registers": registers,
        "gates": gates,
        "reconnect": reconnect,
        "reuse": reused,
        "removed": sorted(removed),
        "counts": {"registers_added": len(registers), "gates_added": len(gates),
                   "cells_removed": len(removed), "pins_moved": len(reconnect),
                   "nets_reused": len(reused)},
    }

    # check: the patched routed netlist against the new one, on fresh values
    check_patch(routed, new, patch, cells, arguments, ignored)

    with open(arguments.out, "w") as stream:
        json.dump(patch, stream, indent=1, sort_keys=True)
        stream.write("\n")
    if arguments.tcl:
        write_tcl(patch, arguments.tcl)
    counts = patch["counts"]
    print(f"eco patch: {counts['registers_added']} registers, {counts['gates_added']} gates added, "
          f"{counts['cells_removed']} cells removed, {counts['pins_moved']} pins moved, "
          f"{counts['nets_reused']} nets reused")
    for register in registers:
        print(f"eco register {register['name']} {register['master']} " +
              " ".join(f"{pin}={net}" for pin, net in sorted(register["pins"].items())))
    for gate in gates:
        print(f"eco gate {gate['name']} {gate['master']} " +
              " ".join(f"{pin}={net}" for pin, net in sorted(gate["pins"].items())))
    for item in reconnect:
        print(f"eco pin {item['instance']}/{item['pin']} {item['old']} -> {item['new']}")
    for net, info in sorted(reused.items()):
        print(f"eco reuse {net} {info['polarity']} {len(info['candidates'])} nets: {' '.join(info['candidates'][:6])}")
    for name in patch["removed"]:
        print(f"eco remove {name} {routed.netlist['instances'][name]['master']}")


def tcl_word(word):
    if re.fullmatch(r"[\w.:/-]+", word):
        return word
    if re.search(r"[{}\\]", word):
        raise ValueError(f"name {word!r} can't be written as a Tcl word")
    return "{" + word + "}"


def tcl_list(words):
    return " ".join(tcl_word(word) for word in words)


def write_tcl(patch, path):
    """The patch as Tcl variables; written by eco_patch.py, not by hand."""
    lines = ["# generated by flow/lib/eco_patch.py from the routed and the new netlist; do not edit"]
    for key in ("registers", "gates"):
        lines.append(f"set eco_{key} [list \\")
        for item in patch[key]:
            pins = tcl_list(word for pin, net in sorted(item["pins"].items()) for word in (pin, net))
            lines.append(f"  [list {tcl_word(item['name'])} {item['master']} [list {pins}]] \\")
        lines.append("]")
    lines.append("set eco_reconnect [list \\")
    for item in patch["reconnect"]:
        lines.append(f"  [list {tcl_list([item['instance'], item['pin'], item['old'], item['new']])}] \\")
    lines.append("]")
    lines.append("set eco_reuse [dict create \\")
    for net, info in sorted(patch["reuse"].items()):
        lines.append(f"  {tcl_word(net)} [list {tcl_list(info['candidates'])}] \\")
    lines.append("]")
    lines.append(f"set eco_removed [list {tcl_list(patch['removed'])}]")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def sanitize(name):
    return re.sub(r"[^\w]", "_", name).strip("_")


def check_patch(routed, new, patch, cells, arguments, ignored):
    netlist = json.loads(json.dumps(routed.netlist))
    instances = netlist["instances"]
    for name in patch["removed"]:
        del instances[name]
    # each reused net is taken from its first candidate here; all are equal
    reuse_net = {net: info["candidates"][0] for net, info in patch["reuse"].items()}

    def resolve(net):
        return reuse_net.get(net, net)

    for item in patch["registers"] + patch["gates"]:
        instances[item["name"]] = {"master": item["master"],
                                   "pins": {pin: [resolve(net)] for pin, net in item["pins"].items()}}
    for item in patch["reconnect"]:
        instances[item["instance"]]["pins"][item["pin"]] = [resolve(item["new"])]
    patched = Design(netlist, cells, "patched")
    values, mask = source_values(arguments.bits, arguments.seed + ":check")
    patched_value = patched.simulate(values, mask)
    new_value = new.simulate(values, mask)
    patched_points = endpoints(patched)
    new_points = endpoints(new)
    differ = []
    compared = 0
    for point, net in new_points.items():
        name = point.rsplit("/", 1)[0]
        master = instances[name]["master"] if name in instances else ""
        if ignored(point, master):
            continue
        compared += 1
        if point not in patched_points:
            differ.append(f"{point} missing")
        elif patched_value[patched_points[point]] != new_value[net]:
            differ.append(point)
    if differ:
        sys.exit(f"eco_patch: the patched netlist differs from the new one at {len(differ)} endpoints: {differ[:10]}")
    print(f"eco check: {compared} endpoints of the patched netlist equal the new netlist's on "
          f"{arguments.bits} fresh random values")


def inverter_cell(cells):
    for name in sorted(cells):
        cell = cells[name]
        if len(cell["inputs"]) == 1 and len(cell["outputs"]) == 1 and not cell["sequential"]:
            function = next(iter(cell["outputs"].values()))
            if function is None:
                continue
            code = compile_function(function, set(cell["inputs"]))
            if eval(code, {"M": 3}, {"v": {cell["inputs"][0]: 1}, "M": 3}) & 3 == 2:
                return name
    raise ValueError("no inverter in the Liberty files")


if __name__ == "__main__":
    main()
