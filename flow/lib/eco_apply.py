#!/usr/bin/env python3
"""Apply a functional ECO patch (flow/lib/eco_patch.py) to a netlist.

The equivalence of a routed netlist with its RTL is proved in two steps
through an earlier netlist of the same layout, which keeps the synthesized
structure: the patch is applied to that netlist here, the RTL is compared
with the result, and the result with the ECO's final netlist. A reused net
is taken at its first candidate that the netlist has.
"""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch  # noqa: E402


def verilog_name(name, port_bits):
    if name in ("1'b0", "1'b1") or name in port_bits:
        return name
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return f"\\{name} "


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--patch", required=True, help="the patch as JSON")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    netlist = eco_patch.parse_netlist(arguments.netlist)
    with open(arguments.patch) as stream:
        patch = json.load(stream)
    instances = netlist["instances"]
    nets = set()
    for instance in instances.values():
        for bits in instance["pins"].values():
            nets.update(bits)
    for left, right in netlist["assigns"]:
        nets.update((left, right))

    for name in patch["removed"]:
        if name not in instances:
            sys.exit(f"eco_apply: {name} is not in {arguments.netlist}")
        del instances[name]
    chosen = {}
    for net, info in patch["reuse"].items():
        present = [candidate for candidate in info["candidates"] if candidate in nets]
        if not present:
            sys.exit(f"eco_apply: no candidate of {net} is in {arguments.netlist}")
        chosen[net] = present[0]
    for item in patch["registers"] + patch["gates"]:
        instances[item["name"]] = {"master": item["master"],
                                   "pins": {pin: [chosen.get(net, net)] for pin, net in item["pins"].items()}}
    for item in patch["reconnect"]:
        pins = instances[item["instance"]]["pins"]
        if pins.get(item["pin"]) != [item["old"]]:
            sys.exit(f"eco_apply: {item['instance']}/{item['pin']} is not on {item['old']}")
        pins[item["pin"]] = [chosen.get(item["new"], item["new"])]

    port_bits = set()
    header = []
    declarations = []
    for name, (kind, bits) in netlist["ports"].items():
        header.append(name)
        port_bits.update(bits)
        indexes = [int(re.search(r"\[(\d+)\]$", bit).group(1)) for bit in bits] if bits[0] != name else []
        width = f" [{max(indexes)}:{min(indexes)}]" if indexes else ""
        declarations.append(f"  {kind}{width} {name};")
    used = set()
    for instance in instances.values():
        for bits in instance["pins"].values():
            used.update(bits)
    for left, right in netlist["assigns"]:
        used.update((left, right))
    wires = sorted(net for net in used if net not in port_bits and net not in ("1'b0", "1'b1"))

    lines = [f"// written by flow/lib/eco_apply.py: {os.path.basename(arguments.netlist)} with the patch "
             f"{os.path.basename(arguments.patch)}",
             f"module {eco_patch.clean(netlist.get('name', 'pse_top'))}({', '.join(header)});"]
    lines.extend(declarations)
    lines.extend(f"  wire {verilog_name(net, port_bits)};" for net in wires)
    for left, right in netlist["assigns"]:
        lines.append(f"  assign {verilog_name(left, port_bits)} = {verilog_name(right, port_bits)};")
    for name, instance in instances.items():
        connections = []
        for pin, bits in instance["pins"].items():
            if not bits:
                connections.append(f".{pin}()")
            elif len(bits) == 1:
                connections.append(f".{pin}({verilog_name(bits[0], port_bits)})")
            else:
                connections.append(f".{pin}({{ {', '.join(verilog_name(bit, port_bits) for bit in bits)} }})")
        lines.append(f"  {instance['master']} {verilog_name(name, port_bits)} ({', '.join(connections)});")
    lines.append("endmodule")
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"eco apply: {len(patch['registers'])} registers and {len(patch['gates'])} gates added, "
          f"{len(patch['removed'])} removed, {len(patch['reconnect'])} pins moved in {arguments.out}")


if __name__ == "__main__":
    main()
