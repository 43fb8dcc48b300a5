#!/usr/bin/env python3
import argparse
import math
import sys
from collections import Counter, defaultdict

from hold_cells import (CLOCK_PORTS, MeasureError, add_layout_arguments, base_pin, hold_cells_of, load_layout,
                        open_text, spare_cells, table)

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ("SRAMs", "registers", "clock network", "clock gates", "hold cells", "spares", "other logic")
LEVELS = ("trunk and spurs", "taps and gate branches", "tree levels", "leaves", "balance cells")

# first match wins, for the cells outside runs
NAME_RULES = (
    ("clock_leaf", "leaves"),
    ("clkbuf_leaf_", "leaves"),
    ("clock_trunk", "trunk and spurs"),
    ("clock_branch", "trunk and spurs"),
    ("clock_spur", "trunk and spurs"),
    ("clock_tap", "taps and gate branches"),
    ("clock_gate_buffer", "taps and gate branches"),
    ("clock_macro", "taps and gate branches"),
    ("clkbuf_", "tree levels"),
)


def read_power(path):
    rows = {}
    with open_text(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise MeasureError(f"{path}: header is not {' '.join(COLUMNS)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise MeasureError(f"{path} line {number}: {len(fields)} fields, not {len(COLUMNS)}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise MeasureError(f"{path} line {number}: a power is not a number")
            if not all(math.isfinite(value) for value in values):
                raise MeasureError(f"{path} line {number}: a power is not finite")
            if not math.isclose(sum(values[:3]), values[3], rel_tol=1e-6, abs_tol=1e-15):
                raise MeasureError(f"{path} line {number}: total is not the sum of internal, switching and leakage")
            if fields[0] in rows:
                raise MeasureError(f"{path} line {number}: {fields[0]} has a second row")
            rows[fields[0]] = (fields[1], values)
    return rows


def trace_network(netlist, library, clocks, spares):
    cells = {}
    gates = {}
    sinks = Counter()
    others = []
    fanout = {}
    runs = set()
    for clock in clocks:
        if clock not in netlist.inputs:
            raise MeasureError(f"clock {clock} is not an input port of {netlist.top}")
        nets = [netlist.inputs[clock]]
        while nets:
            net = nets.pop()
            loads = netlist.loads.get(net, [])
            for instance, pin in loads:
                master = library.master(netlist.masters[instance])
                clock_pin = base_pin(pin) in master.clock_pins
                if master.register and clock_pin:
                    sinks["spare flop clock pins" if instance in spares else "register clock pins"] += 1
                elif master.macro and clock_pin:
                    sinks["SRAM clock pins"] += 1
                elif master.clock_gate and clock_pin:
                    if instance not in gates:
                        gates[instance] = clock
                        nets.extend(netlist.output_nets(instance, library))
                elif master.single():
                    if instance not in cells:
                        cells[instance] = clock
                        outputs = netlist.output_nets(instance, library)
                        fanout[instance] = sum(len(netlist.loads.get(output, [])) for output in outputs)
                        ports = sum(len(netlist.output_ports.get(output, [])) for output in outputs)
                        if (master.buffer() or master.inverter()) and fanout[instance] == 1 and ports == 0:
                            runs.add(instance)
                        nets.extend(outputs)
                else:
                    others.append(f"{instance}/{pin}")
    return cells, gates, sinks, others, fanout, runs


def drives_sinks(netlist, library, instance):
    for net in netlist.output_nets(instance, library):
        for load, pin in netlist.loads.get(net, []):
            master = library.master(netlist.masters[load])
            if (master.register or master.macro) and base_pin(pin) in master.clock_pins:
                return True
    return False


def level_of(netlist, library, instance, runs):
    if instance in runs:
        return "balance cells", "run"
    for prefix, level in NAME_RULES:
        if instance.startswith(prefix):
            return level, "name"
    if drives_sinks(netlist, library, instance):
        return "leaves", "structure"
    return "tree levels", "structure"


def milliwatts(values):
    return [value * 1e3 for value in values]


def main():
    parser = argparse.ArgumentParser(description="Split the sign-off power of a layout into groups and the clock network into levels.")
    add_layout_arguments(parser, clocks=True)
    parser.add_argument("--power", required=True, help="per-instance power table of the sign-off run")
    parser.add_argument("--report", required=True, help="report to write")
    parser.add_argument("--tsv", required=True, help="table of the groups and levels to write")
    arguments = parser.parse_args()
    clocks = arguments.clock or list(CLOCK_PORTS)

    try:
        library, delay_cells, netlist = load_layout(arguments)
        power = read_power(arguments.power)
        hold, _ = hold_cells_of(netlist, library, arguments, delay_cells)

        # the table against the netlist
        missing = [name for name in netlist.order if name not in power]
        if missing:
            for name in missing[:20]:
                print(f"error: power table has no row for {name} ({netlist.masters[name]})")
            raise MeasureError(f"netlist instances without a row: {len(missing)}, first {missing[0]}")
        wrong = [name for name in netlist.order if power[name][0] != netlist.masters[name]]
        if wrong:
            for name in wrong[:20]:
                print(f"error: {name} is {netlist.masters[name]} in the netlist and {power[name][0]} in the power table")
            raise MeasureError(f"instances of another master in the power table: {len(wrong)}, first {wrong[0]}")
        physical = Counter()
        stray = []
        for name, (master, _) in power.items():
            if name in netlist.masters:
                continue
            if master in library.masters and library.masters[master].physical():
                physical[master] += 1
            else:
                stray.append(name)
        if stray:
            for name in stray[:20]:
                print(f"error: power table row {name} ({power[name][0]}) is not in the netlist")
            raise MeasureError(f"power table rows not in the netlist: {len(stray)}, first {stray[0]}")

        spares = spare_cells(netlist, arguments.spares)
        network, gates, sinks, others, fanout, runs = trace_network(netlist, library, clocks, spares)
        library.require_areas(master for master, _ in power.values())
    except (MeasureError, OSError) as error:
        print(f"power groups: FAILED ({error})")
        return 1

    # groups
    # Spare cells go to their own group first, so a spare flop is no register.
    # A spare cell met on the clock trace leaves the network.
    traced_spares = [name for name in network if name in spares] + [name for name in gates if name in spares]
    for name in traced_spares:
        network.pop(name, None)
        gates.pop(name, None)
    group_of = {}
    level = {}
    how = Counter()
    for name in power:
        master = library.masters.get(power[name][0])
        if name not in netlist.masters:
            group_of[name] = "other logic"
        elif name in spares:
            group_of[name] = "spares"
        elif master.macro:
            group_of[name] = "SRAMs"
        elif master.register:
            group_of[name] = "registers"
        elif name in network:
            group_of[name] = "clock network"
            level[name], rule = level_of(netlist, library, name, runs)
            how[(level[name], rule)] += 1
        elif name in gates:
            group_of[name] = "clock gates"
        elif name in hold:
            group_of[name] = "hold cells"
        else:
            group_of[name] = "other logic"

    sums = defaultdict(lambda: [0.0] * 4)
    counts = Counter()
    areas = Counter()
    level_sums = defaultdict(lambda: [0.0] * 4)
    level_counts = Counter()
    level_masters = defaultdict(Counter)
    for name, (master, values) in power.items():
        group = group_of[name]
        counts[group] += 1
        areas[group] += library.masters[master].area
        sums[group] = [total + value for total, value in zip(sums[group], values)]
        if group == "clock network":
            key = level[name]
            level_counts[key] += 1
            level_sums[key] = [total + value for total, value in zip(level_sums[key], values)]
            level_masters[key][master.replace("sg13g2_", "")] += 1
    table_total = math.fsum(values[3] for _, values in power.values())
    group_total = math.fsum(sums[group][3] for group in GROUPS)
    level_total = math.fsum(level_sums[key][3] for key in LEVELS)
    if not math.isclose(group_total, table_total, rel_tol=1e-9, abs_tol=1e-15) or \
            not math.isclose(level_total, sums["clock network"][3], rel_tol=1e-9, abs_tol=1e-15) or \
            sum(counts.values()) != len(power) or sum(level_counts.values()) != len(network):
        print(f"power groups: FAILED (groups add to {group_total * 1e3:.6f} mW, the table to {table_total * 1e3:.6f} mW)")
        return 1

    # report
    lines = [f"power by group of {arguments.netlist}", f"power table {arguments.power}",
             f"clocks traced: {', '.join(clocks)}"]
    if arguments.inserted_prefix:
        lines.append(f"hold cells: delay cells and buffers named {arguments.inserted_prefix}*")
    else:
        lines.append("hold cells: delay cells and the cells of " + " ".join(arguments.record))
    totals = [math.fsum(sums[group][index] for group in GROUPS) for index in range(4)]
    body = []
    for group, cells, area, values in [(group, counts[group], areas[group], sums[group]) for group in GROUPS] + \
            [("total", len(power), sum(areas.values()), totals)]:
        internal, switching, leakage, total = milliwatts(values)
        share = f"{100 * values[3] / table_total:.1f}" if table_total else "-"
        body.append([group, cells, f"{area:.1f}", f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.4f}",
                     f"{total:.3f}", share])
    lines += [""] + table(["group", "cells", "area um2", "internal mW", "switching mW", "leakage mW", "total mW", "%"],
                          body)
    if physical:
        lines.append(f"other logic holds {sum(physical.values())} physical-only rows of the table that are not in the "
                     "netlist: " + ", ".join(f"{master} {count}" for master, count in sorted(physical.items())))
    overlap = sum(1 for name in hold if name in network or name in gates)
    if overlap:
        lines.append(f"hold cells on the clock network, counted there: {overlap}")
    spare_groups = {name.rsplit("_", 2)[0] for name in spares}
    spare_masters = Counter(netlist.masters[name].replace("sg13g2_", "") for name in spares)
    lines.append(f"spares: {len(spares)} cells in {len(spare_groups)} group{'' if len(spare_groups) == 1 else 's'}, "
                 f"{areas['spares']:.1f} um2, "
                 f"{sums['spares'][3] * 1e3:.4f} mW" + (": " if spares else "") + " ".join(
                     f"{master} {count}" for master, count in sorted(spare_masters.items(), key=lambda item: (-item[1], item[0]))))
    if traced_spares:
        lines.append(f"spare cells on the clock trace, counted as spares: {len(traced_spares)}")

    body = []
    for key in LEVELS:
        internal, switching, leakage, total = milliwatts(level_sums[key])
        masters = " ".join(f"{master} {count}" for master, count in
                           sorted(level_masters[key].items(), key=lambda item: (-item[1], item[0])))
        body.append([key, level_counts[key], f"{total:.3f}", masters or "-"])
    body.append(["clock network", len(network), f"{sums['clock network'][3] * 1e3:.3f}", ""])
    body.append(["clock gates", len(gates), f"{sums['clock gates'][3] * 1e3:.3f}",
                 " ".join(f"{master.replace('sg13g2_', '')} {count}" for master, count in
                          sorted(Counter(netlist.masters[name] for name in gates).items()))])
    lines += ["", "clock network by level"] + table(["level", "cells", "total mW", "masters"], body, left=(0, 3))
    by_structure = sum(count for (key, rule), count in how.items() if rule == "structure")
    if by_structure:
        lines.append("classed by structure, their names matching no rule: " + ", ".join(
            f"{key} {how[(key, 'structure')]}" for key in LEVELS if how[(key, "structure")]))
    leaves = [name for name in network if level[name] == "leaves"]
    if leaves:
        lines.append(f"leaves: {len(leaves)} cells, {sum(fanout[name] for name in leaves)} loads, "
                     f"mean fanout {sum(fanout[name] for name in leaves) / len(leaves):.1f}")
    lines.append("sinks: " + ", ".join(f"{kind} {count}" for kind, count in sorted(sinks.items())))
    if others:
        lines.append(f"other pins on the clock network, where the trace stops: {len(others)} ("
                     + ", ".join(others[:5]) + (", ..." if len(others) > 5 else "") + ")")
    lines += ["", f"power groups: {table_total * 1e3:.3f} mW in {len(power)} rows, clock network "
              f"{sums['clock network'][3] * 1e3:.3f} mW in {len(network)} cells: passed"]

    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(arguments.tsv, "w") as handle:
        handle.write("group\tlevel\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\tarea_um2\n")
        for group in GROUPS:
            handle.write("\t".join([group, "-", str(counts[group])] + [f"{value:.6f}" for value in milliwatts(sums[group])]
                                    + [f"{areas[group]:.2f}"]) + "\n")
            if group == "clock network":
                for key in LEVELS:
                    handle.write("\t".join([group, key, str(level_counts[key])]
                                           + [f"{value:.6f}" for value in milliwatts(level_sums[key])] + ["-"]) + "\n")
        handle.write("\t".join(["total", "-", str(len(power))] + [f"{value:.6f}" for value in milliwatts(totals)]
                                + [f"{sum(areas.values()):.2f}"]) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
