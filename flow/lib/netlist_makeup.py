#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

from clock_power import trace_network
from hold_cells import (CLOCK_PORTS, MeasureError, add_layout_arguments, hold_cells_of, load_layout, open_text,
                        spare_cells, table)

ROWS = ("function", "tie cells", "clock network", "hold cells", "repair cells", "spares")
USED_ROW = "spares used by ECOs"


def read_components(path):
    components = {}
    declared = None
    statement = []
    inside = False
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or not words[1].isdigit():
                        raise MeasureError(f"{path} line {number}: cannot read the COMPONENTS line")
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += words
            if not statement or statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 4:
                raise MeasureError(f"{path} line {number}: cannot read the component {' '.join(statement[:4])}")
            name = statement[1].replace("\\", "")
            if name in components:
                raise MeasureError(f"{path}: component {name} is given twice")
            components[name] = statement[2]
            statement = []
    if declared is None:
        raise MeasureError(f"{path}: no COMPONENTS section")
    if len(components) != declared:
        raise MeasureError(f"{path}: COMPONENTS gives {declared}, the section holds {len(components)}")
    return components


def name_prefix(name):
    match = re.match(r"[A-Za-z]+(?:_[A-Za-z]+)*", name)
    return match.group() if match else "other names"


def counted(counter):
    return ", ".join(f"{key} {count}" for key, count in sorted(counter.items(), key=lambda item: (-item[1], item[0])))


def classify(netlist, library, arguments, delay_cells, reference, clocks):
    spares = spare_cells(netlist, arguments.spares)
    hold, _ = hold_cells_of(netlist, library, arguments, delay_cells)
    network, gates, _, _, _, _ = trace_network(netlist, library, clocks, spares)

    # The clock gates are instantiated in the RTL, so they stay with the
    # function. Only a gate that came in after the floorplan joins the network.
    row_of = {}
    for name in netlist.order:
        master = library.master(netlist.masters[name])
        if name in arguments.used:
            row_of[name] = USED_ROW
        elif name in spares:
            row_of[name] = "spares"
        elif name in hold:
            row_of[name] = "hold cells"
        elif name in network or (name in gates and name not in reference):
            row_of[name] = "clock network"
        elif not master.inputs() and master.outputs() and not master.macro:
            row_of[name] = "tie cells"
        elif name in reference:
            row_of[name] = "function"
        else:
            row_of[name] = "repair cells"
    return row_of, hold, spares


def kind_of(master):
    if master.macro:
        return "SRAMs"
    if master.register:
        return "scan flops"
    if master.clock_gate:
        return "clock gates"
    if master.buffer():
        return "buffers"
    if master.inverter():
        return "inverters"
    if master.inputs() and not master.outputs():
        return "antenna diodes"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description="Split the instances of a final netlist by where they came from.")
    add_layout_arguments(parser, clocks=True, used=True)
    parser.add_argument("--def", dest="final_def", required=True, help="final DEF of the layout, for the total")
    parser.add_argument("--reference", required=True,
                        help="DEF of the floorplan, after the scan swap, whose cells are the function")
    parser.add_argument("--report", required=True, help="report to write")
    parser.add_argument("--tsv", required=True, help="table of the rows to write")
    arguments = parser.parse_args()
    clocks = arguments.clock or list(CLOCK_PORTS)

    try:
        library, delay_cells, netlist = load_layout(arguments)
        final = read_components(arguments.final_def)
        reference = read_components(arguments.reference)
        row_of, hold, spares = classify(netlist, library, arguments, delay_cells, set(reference), clocks)
        library.require_areas(list(final.values()) + list(netlist.masters.values()))
    except (MeasureError, OSError) as error:
        print(f"netlist make-up: FAILED ({error})")
        return 1
    rows = ROWS + ((USED_ROW,) if arguments.used else ())

    # rows
    cells = Counter(row_of.values())
    areas = Counter()
    kinds = {row: Counter() for row in rows}
    for name, row in row_of.items():
        master = library.masters[netlist.masters[name]]
        areas[row] += master.area
        kinds[row][kind_of(master)] += 1

    # the total from the final DEF, less the cells without signal pins
    physical = Counter(master for master in final.values() if library.masters[master].physical())
    signal = {name: master for name, master in final.items() if not library.masters[master].physical()}
    total_area = sum(library.masters[master].area for master in signal.values())
    errors = [f"{name} ({master}) is in the netlist, not in the final DEF"
              for name, master in netlist.masters.items() if name not in signal]
    errors += [f"{name} ({master}) is in the final DEF, not in the netlist"
               for name, master in signal.items() if name not in netlist.masters]
    errors += [f"{name} is {netlist.masters[name]} in the netlist and {master} in the final DEF"
               for name, master in signal.items() if name in netlist.masters and netlist.masters[name] != master]
    row_cells = sum(cells[row] for row in rows)
    row_area = sum(areas[row] for row in rows)

    lines = [f"netlist make-up of {arguments.netlist}",
             f"final DEF {arguments.final_def}: {len(final)} components, {len(signal)} with signal pins"]
    if physical:
        lines.append(f"not counted, without signal pins: {sum(physical.values())} ({counted(physical)})")
    else:
        lines.append("not counted, without signal pins: none")
    lines += [f"function: the cells of {arguments.reference} ({len(reference)} components), after the scan swap",
              f"clocks traced: {', '.join(clocks)}", ""]
    body = [[row, cells[row], f"{areas[row]:.1f}", f"{100 * areas[row] / row_area:.1f}" if row_area else "-"]
            for row in rows]
    body.append(["total", row_cells, f"{row_area:.1f}", "100.0" if row_area else "-"])
    lines += table(["row", "cells", "area um2", "area %"], body)
    macro_area = sum(library.masters[netlist.masters[name]].area for name in netlist.order
                     if library.masters[netlist.masters[name]].macro)
    lines.append(f"area without the SRAMs: {row_area - macro_area:.1f} um2")

    prefixes = Counter(name_prefix(name) for name, row in row_of.items() if row == "repair cells")
    held = [name for name, row in row_of.items() if row == "hold cells"]
    unused = [name for name in spares if name not in arguments.used]
    groups = {name.rsplit("_", 2)[0] for name in unused}
    lines += ["",
              f"function: {counted(kinds['function']) or 'none'}",
              "tie cells: " + (counted(Counter(netlist.masters[name] for name, row in row_of.items()
                                                if row == "tie cells")) or "none"),
              f"clock network: {counted(kinds['clock network']) or 'none'}",
              f"hold cells: {sum(1 for name in held if netlist.masters[name] in delay_cells)} delay cells, "
              f"{sum(1 for name in held if netlist.masters[name] not in delay_cells)} other inserted cells",
              f"repair cells: {counted(kinds['repair cells']) or 'none'}",
              f"repair cells by name: {counted(prefixes) or 'none'}",
              f"spares: {len(unused)} cells in {len(groups)} group{'' if len(groups) == 1 else 's'}"
              + (": " + counted(Counter(netlist.masters[name].replace("sg13g2_", "") for name in unused)) if unused else "")]
    if arguments.used:
        counted_hold = sum(1 for name in arguments.used if name in hold)
        lines.append(f"{USED_ROW}: {len(arguments.used)} cells ("
                     + counted(Counter(netlist.masters[name].replace("sg13g2_", "") for name in arguments.used))
                     + f"), of which {counted_hold} delay cell{'' if counted_hold == 1 else 's'} counted by the hold count")
    for error in errors[:20]:
        lines.append(f"error: {error}")
    if len(errors) > 20:
        lines.append(f"error: ... and {len(errors) - 20} more")

    passed = not errors and row_cells == len(netlist.order) == len(signal) and abs(row_area - total_area) < 0.01
    if passed:
        lines += ["", f"netlist make-up: {row_cells} cells, {row_area:.1f} um2, as in the final DEF: passed"]
    else:
        lines += ["", f"netlist make-up: FAILED (rows add up to {row_cells} cells and {row_area:.1f} um2, the final DEF "
                      f"holds {len(signal)} cells with signal pins and {total_area:.1f} um2)"]
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(arguments.tsv, "w") as handle:
        handle.write("row\tcells\tarea_um2\n")
        for row in rows:
            handle.write(f"{row}\t{cells[row]}\t{areas[row]:.2f}\n")
        handle.write(f"total\t{row_cells}\t{row_area:.2f}\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
