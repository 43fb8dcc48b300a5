#!/usr/bin/env python3
"""Terms of ECO 2 in release 1.6's routed netlist, traced from named registers.

The refusal, the STATUS write strobe, the coefficient address match, the
STATUS and ID read selects and the write data bit are found as nets of the
netlist whose values equal those of the register file's RTL on the same
simulated values of its registers. Each is searched in the fan-in of the
register that uses it (refused, reg_rdata bits 0 and 9). The read data
registers' input chains are listed from D backwards for the insertion points.
The terms go to a Tcl file for the ECO stage.
"""

import argparse
import random
import sys

from eco_patch import Design, liberty_cells, parse_netlist

ADDRESSES = [0x00, 0x01, 0x02, 0x03, 0x04, 0x0B, 0x10, 0x18, 0x1F, 0x20, 0x21, 0x22, 0x23, 0x24, 0x25, 0x26, 0x27,
             0x28, 0x30, 0x42, 0x80, 0xA0]


def register(design, name):
    found = [instance for instance in design.netlist["instances"] if instance.split("$")[0] == name]
    if len(found) != 1:
        raise SystemExit(f"eco terms: register {name} matches {len(found)} instances")
    return found[0]


def pin_net(design, instance, pin):
    return design.netlist["instances"][instance]["pins"][pin][0]


def fanin_cone(design, net):
    cone = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in cone or current in ("1'b0", "1'b1"):
            continue
        cone.add(current)
        stack.extend(design.fanin(current))
    return cone


def depth_of(design, net, memo):
    if net in memo:
        return memo[net]
    parents = [parent for parent in design.fanin(net) if parent not in ("1'b0", "1'b1")]
    memo[net] = 0
    memo[net] = 1 + max((depth_of(design, parent, memo) for parent in parents), default=-1)
    return memo[net]


class Stimulus:
    def __init__(self, design, width, seed):
        self.design = design
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.forced = {}
        self.lanes = {}

    def lanes_of(self, function):
        value = 0
        for lane in range(self.width):
            if function(lane):
                value |= 1 << lane
        return value

    def force(self, name, value):
        self.forced[register(self.design, name) + "/Q"] = value

    def run(self, extra=None):
        forced = dict(self.forced)
        for name, value in (extra or {}).items():
            forced[register(self.design, name) + "/Q"] = value
        generator = random.Random(17)
        cache = {}

        def values(kind, name):
            if name in forced:
                return forced[name]
            if (kind, name) not in cache:
                cache[(kind, name)] = generator.getrandbits(self.width)
            return cache[(kind, name)]

        return self.design.simulate(values, self.mask)


def matches(value, target, mask):
    if value == target:
        return "+"
    if value == (~target & mask):
        return "-"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--bits", type=int, default=4096)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    design = Design(parse_netlist(arguments.netlist), liberty_cells(arguments.lib), "routed")
    stimulus = Stimulus(design, arguments.bits, 2)
    mask = stimulus.mask
    generator = stimulus.random

    # accesses of the register port, most of them to the addresses that matter
    address = [generator.choice(ADDRESSES) if generator.random() < 0.9 else generator.randrange(256)
               for _ in range(arguments.bits)]
    for bit in range(8):
        stimulus.force(f"u_regs.addr_sample[{bit}]", stimulus.lanes_of(lambda lane: (address[lane] >> bit) & 1))
    for name, share in (("u_regs.req_sample", 0.8), ("u_regs.write_sample", 0.6),
                        ("u_regs.port_state[0]", 0.1), ("u_regs.port_state[1]", 0.1)):
        stimulus.force(name, stimulus.lanes_of(lambda lane: generator.random() < share))
    write_sample = stimulus.forced[register(design, "u_regs.write_sample") + "/Q"]

    refused = register(design, "u_regs.refused")
    refused_next = pin_net(design, refused, "D")
    cleared = stimulus.run({"u_regs.refused": 0})
    kept = stimulus.run({"u_regs.refused": mask})
    strobed = stimulus.run({"u_regs.refused": mask, "u_regs.wdata_sample[9]": mask})
    refuse = cleared[refused_next]
    status_write = ~strobed[refused_next] & mask
    status_9 = register(design, "u_regs.reg_rdata[9]")
    status_read = (kept[pin_net(design, status_9, "D")] ^ cleared[pin_net(design, status_9, "D")]) & mask
    coefficient = stimulus.lanes_of(lambda lane: address[lane] >> 3 == 0x04)
    identifier = stimulus.lanes_of(lambda lane: address[lane] == 0x00) & ~write_sample & mask
    for name, value in (("refuse", refuse), ("status write", status_write), ("status read", status_read),
                        ("coefficient address", coefficient), ("identifier read", identifier)):
        ones = bin(value).count("1")
        if ones == 0 or ones == arguments.bits:
            raise SystemExit(f"eco terms: the stimulus never toggles the {name}")

    # terms that do not depend on refused, found in the fan-in of their register
    independent = {net for net, value in cleared.items() if kept.get(net) == value}
    memo = {}

    def search(what, target, endpoint):
        cone = fanin_cone(design, endpoint) & independent
        found = []
        for net in cone:
            polarity = matches(cleared[net], target, mask)
            if polarity and not net.startswith("1'b"):
                found.append((polarity, net))
        found.sort(key=lambda item: (item[0] != "+", -depth_of(design, item[1], memo), item[1]))
        print(f"eco term {what}: {' '.join(polarity + net for polarity, net in found) or 'none'}")
        return found

    terms = {}

    # refuse: the refused register's next state with refused held low, as a
    # NOR of two inputs of the gate that drives its D
    driver, _ = design.driver[refused_next]
    inputs = [bits[0] for pin, bits in design.netlist["instances"][driver]["pins"].items()
              if pin in design.cells[design.netlist["instances"][driver]["master"]]["inputs"]]
    pairs = [(first, second) for index, first in enumerate(inputs) for second in inputs[index + 1:]
             if first in independent and second in independent
             and (~(cleared[first] | cleared[second]) & mask) == refuse]
    if len(pairs) != 1:
        raise SystemExit(f"eco terms: refuse is no NOR of two inputs of {driver} ({len(pairs)} pairs)")
    terms["refuse_nor"] = list(pairs[0])
    print(f"eco term refuse: NOR of {pairs[0][0]} and {pairs[0][1]}, inputs of {driver}")

    for name, what, target, endpoint in (
            ("coefficient_address", "coefficient address", coefficient, refused_next),
            ("status_write", "status write", status_write, refused_next),
            ("status_read", "status read", status_read, pin_net(design, status_9, "D")),
            ("identifier_read", "identifier read", identifier, pin_net(design, register(design, "u_regs.reg_rdata[0]"), "D"))):
        found = search(what, target, endpoint)
        if not found:
            raise SystemExit(f"eco terms: no net carries the {what}")
        terms[name] = found

    # write data bit 14 at the end of its buffer chain
    net = pin_net(design, register(design, "u_regs.wdata_sample[14]"), "Q")
    chain = [net]
    while True:
        followers = [(instance, pin) for instance, pin in design.loads.get(net, [])
                     if instance in design.netlist["instances"]
                     and design.netlist["instances"][instance]["master"].startswith(("sg13g2_buf", "sg13g2_dlygate"))]
        if len(followers) != 1:
            break
        instance = followers[0][0]
        outputs = [bits[0] for pin, bits in design.netlist["instances"][instance]["pins"].items()
                   if pin in design.cells[design.netlist["instances"][instance]["master"]]["outputs"]]
        net = outputs[0]
        chain.append(net)
    for net in chain:
        if matches(cleared[net], cleared[chain[0]], mask) != "+":
            raise SystemExit(f"eco terms: {net} differs from write data bit 14")
    terms["write_data_14"] = [("+", net) for net in reversed(chain)]
    print(f"eco term write data 14: {' '.join(reversed(chain))}")

    # read data input chains, from D backwards through cells of one input
    chains = {}
    for bit in (0, 1, 14):
        instance = register(design, f"u_regs.reg_rdata[{bit}]")
        net = pin_net(design, instance, "D")
        chain = [net]
        while len(design.loads.get(net, [])) == 1:
            source = design.driver.get(net)
            if not source or source[0] not in design.netlist["instances"]:
                break
            parents = design.fanin(net)
            if len(parents) != 1:
                break
            net = parents[0]
            chain.append(net)
        chains[bit] = (instance, chain)
        print(f"eco read data {bit}: {instance}/D chain {' '.join(chain)}")

    with open(arguments.out, "w") as stream:
        stream.write("# generated by flow/lib/eco_terms.py from the routed netlist\n")
        stream.write(f"set eco_term(refuse_nor) {{{' '.join(terms['refuse_nor'])}}}\n")
        for name in ("coefficient_address", "status_write", "status_read", "identifier_read", "write_data_14"):
            stream.write(f"set eco_term({name}) {{{' '.join('{' + p + ' ' + n + '}' for p, n in terms[name])}}}\n")
        stream.write(f"set eco_refused {{{refused}}}\n")
        for bit, (instance, chain) in chains.items():
            stream.write(f"set eco_read_data({bit}) {{{{{instance}}} {{{' '.join(chain)}}}}}\n")


if __name__ == "__main__":
    sys.exit(main())
