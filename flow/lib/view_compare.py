#!/usr/bin/env python3
import argparse
import difflib
import os
import re
import sys
from collections import Counter

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
ARC_KEYS = ("related_pin", "timing_type", "timing_sense", "sdf_cond", "when")


class CompareError(Exception):
    pass


# liberty
def liberty_tree(path):
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise CompareError(f"{path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = {"type": "", "name": "", "simple": {}, "complex": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                raise CompareError(f"{path}: unbalanced closing brace")
            stack.pop()
            position += 1
        elif token == ";":
            position += 1
        elif position + 1 < len(tokens) and tokens[position + 1] == ":":
            if position + 2 >= len(tokens):
                raise CompareError(f"{path}: attribute {token} has no value")
            stack[-1]["simple"][token] = tokens[position + 2].strip('"')
            position += 3
        elif position + 1 < len(tokens) and tokens[position + 1] == "(":
            end = position + 2
            arguments = []
            while end < len(tokens) and tokens[end] != ")":
                if tokens[end] != ",":
                    arguments.append(tokens[end].strip('"'))
                end += 1
            if end >= len(tokens):
                raise CompareError(f"{path}: {token}( is never closed")
            end += 1
            if end < len(tokens) and tokens[end] == "{":
                group = {"type": token, "name": ",".join(arguments), "simple": {}, "complex": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position = end + 1
            else:
                stack[-1]["complex"][token] = arguments
                position = end
        else:
            raise CompareError(f"{path}: cannot read near '{' '.join(tokens[position:position + 6])}'")
    if len(stack) != 1:
        raise CompareError(f"{path}: unbalanced braces")
    return root


def numbers(path, where, arguments):
    try:
        return [float(value) for argument in arguments for value in argument.replace("\\", " ").split(",")
                if value.strip()]
    except ValueError:
        raise CompareError(f"{path}: {where} holds a value that is not a number")


def pins_of(group):
    for child in group["groups"]:
        if child["type"] == "pin":
            yield child
        elif child["type"] == "bus":
            yield from pins_of(child)


def liberty_tables(path):
    root = liberty_tree(path)
    libraries = [group for group in root["groups"] if group["type"] == "library"]
    if len(libraries) != 1:
        raise CompareError(f"{path}: {len(libraries)} library groups, not one")
    library = libraries[0]
    templates = {"scalar": ([None, None], [[], []])}
    for group in library["groups"]:
        if group["type"].endswith("_template"):
            variables = [group["simple"].get(f"variable_{axis}") for axis in (1, 2)]
            indices = [numbers(path, f"template {group['name']}", group["complex"].get(f"index_{axis}", []))
                       for axis in (1, 2)]
            templates[group["name"]] = (variables, indices)
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if len(cells) != 1:
        raise CompareError(f"{path}: {len(cells)} cells, not one")

    pins = {}
    tables = {}
    for pin in pins_of(cells[0]):
        pins[pin["name"]] = pin["simple"].get("direction", "")
        seen = Counter()
        for timing in pin["groups"]:
            if timing["type"] != "timing":
                continue
            arc = (pin["name"],) + tuple(timing["simple"].get(key, "") for key in ARC_KEYS)
            seen[arc] += 1
            for table in timing["groups"]:
                if table["type"] not in TABLES:
                    continue
                where = f"pin {pin['name']} {table['type']}"
                if table["name"] not in templates:
                    raise CompareError(f"{path}: {where} names no template of the library ({table['name']})")
                variables, indices = templates[table["name"]]
                indices = [numbers(path, where, table["complex"][f"index_{axis}"])
                           if f"index_{axis}" in table["complex"] else indices[axis - 1] for axis in (1, 2)]
                values = numbers(path, where, table["complex"].get("values", []))
                rows = len(indices[0]) or 1
                columns = len(indices[1]) or 1
                if len(values) != rows * columns:
                    raise CompareError(f"{path}: {where} holds {len(values)} values for a {rows} x {columns} table")
                grid = [values[row * columns:(row + 1) * columns] for row in range(rows)]
                tables[arc + (seen[arc], table["type"])] = (variables, indices, grid)
    if not tables:
        raise CompareError(f"{path}: no timing table")
    return pins, tables


# lookup as a timer reads a table, linear between points and beyond the ends
def segment(index, value):
    if len(index) < 2:
        return 0, 0.0
    low = 0
    while low < len(index) - 2 and value > index[low + 1]:
        low += 1
    span = index[low + 1] - index[low]
    return low, (value - index[low]) / span if span else 0.0


def lookup(indices, grid, first, second):
    row, row_part = segment(indices[0], first)
    column, column_part = segment(indices[1], second)
    rows = [row, min(row + 1, len(grid) - 1)]
    columns = [column, min(column + 1, len(grid[0]) - 1)]
    near = [grid[rows[0]][columns[0]] + column_part * (grid[rows[0]][columns[1]] - grid[rows[0]][columns[0]]),
            grid[rows[1]][columns[0]] + column_part * (grid[rows[1]][columns[1]] - grid[rows[1]][columns[0]])]
    return near[0] + row_part * (near[1] - near[0])


def arc_name(key):
    pin, related, timing_type, sense, condition, when, number, kind = key
    name = f"{pin} {kind} from {related or '-'} ({timing_type or 'combinational'}"
    name += "".join(f", {label} {value}" for label, value in (("sense", sense), ("sdf_cond", condition), ("when", when))
                    if value)
    return name + (f", group {number}" if number > 1 else "") + ")"


def compare_liberty(reference_path, views_path, margin_ns, margin_percent, periods=None):
    reference_pins, reference = liberty_tables(reference_path)
    views_pins, views = liberty_tables(views_path)
    faults = []
    for pin in sorted(set(reference_pins) | set(views_pins)):
        if pin not in views_pins:
            faults.append(f"pin {pin} is missing")
        elif pin not in reference_pins:
            faults.append(f"pin {pin} is not in the reference")
        elif reference_pins[pin] != views_pins[pin]:
            faults.append(f"pin {pin} is {views_pins[pin]}, the reference's {reference_pins[pin]}")
    for key in sorted(set(reference) | set(views)):
        if key not in views:
            faults.append(f"{arc_name(key)} is missing")
        elif key not in reference:
            faults.append(f"{arc_name(key)} is not in the reference")
        elif reference[key][0] != views[key][0]:
            faults.append(f"{arc_name(key)} is indexed by {views[key][0]}, the reference by {reference[key][0]}")

    # A clock's minimum period follows the block's worst internal path of that
    # clock, so it is held to the clock's own period rather than to the margin.
    periods = periods or {}
    period_lines = []
    for key in sorted(views):
        if key[2] == "minimum_period" and key[0] in periods:
            longest = max(max(row) for row in views[key][2])
            before = max(max(row) for row in reference[key][2]) if key in reference else None
            line = f"{arc_name(key)}: {longest:g} ns" + (f" against {before:g} ns" if before is not None else "") + \
                f", within the {periods[key[0]]:g} ns period"
            if longest > periods[key[0]]:
                faults.append(f"{arc_name(key)}: {longest:g} ns, over the {periods[key[0]]:g} ns period")
            else:
                period_lines.append(line)

    # each point of the reference's table against the view's table read there
    largest = (0.0, None, None)
    beyond = []
    regridded = 0
    for key, (variables, indices, grid) in reference.items():
        if key not in views or views[key][0] != variables:
            continue
        if key[2] == "minimum_period" and key[0] in periods:
            continue
        view_indices, view_grid = views[key][1], views[key][2]
        regridded += view_indices != indices
        outside = None
        for row, first in enumerate(indices[0] or [0.0]):
            for column, second in enumerate(indices[1] or [0.0]):
                value = grid[row][column]
                if view_indices == indices:
                    difference = view_grid[row][column] - value
                else:
                    difference = lookup(view_indices, view_grid, first, second) - value
                if abs(difference) > abs(largest[0]):
                    largest = (difference, key, (row, column, value))
                if abs(difference) > max(margin_ns, abs(value) * margin_percent / 100) \
                        and (outside is None or abs(difference) > abs(outside[0])):
                    outside = (difference, (row, column, value))
        if outside:
            beyond.append((key,) + outside)
    return faults, beyond, largest, len(reference), regridded, period_lines


def point(place, difference):
    row, column, value = place
    return f"entry {row + 1},{column + 1}: {value:g} ns, view {value + difference:g} ns"


# files held equal
def stripped(path, stamp):
    try:
        with open(path, "rb") as handle:
            lines = handle.read().split(b"\n")
    except OSError as error:
        raise CompareError(f"{path}: {error.strerror}")
    removed = None
    if stamp and lines and re.search(stamp.encode(), lines[0]):
        removed = lines.pop(0).decode(errors="replace")
    return lines, removed


def compare_exact(reference_path, views_path, stamp):
    reference, reference_stamp = stripped(reference_path, stamp)
    views, views_stamp = stripped(views_path, stamp)
    note = ""
    if reference_stamp is not None and views_stamp is not None:
        note = (f" after the writer's version line, '{views_stamp}' in both" if reference_stamp == views_stamp else
                f" after the writer's version lines, '{reference_stamp}' in the reference and '{views_stamp}' here")
    elif reference_stamp is not None or views_stamp is not None:
        note = (" after the writer's version line, "
                + ("in the reference only" if views_stamp is None else "in these views only"))
    if reference == views:
        return [], note
    offset = 1 if reference_stamp is not None else 0
    changed = 0
    first = None
    for tag, low, high, view_low, view_high in difflib.SequenceMatcher(None, reference, views,
                                                                       autojunk=False).get_opcodes():
        if tag == "equal":
            continue
        changed += max(high - low, view_high - view_low)
        if first is None:
            first = (low + offset + 1, reference[low:low + 1], views[view_low:view_low + 1])
    line, old, new = first
    text = [f"{changed} line{' differs' if changed == 1 else 's differ'}{note and ','}{note}, first at line {line}"]
    text.append("reference: " + (old[0].decode(errors="replace")[:160] if old else "(end of file)"))
    text.append("views:     " + (new[0].decode(errors="replace")[:160] if new else "(end of file)"))
    return text, note


def main():
    parser = argparse.ArgumentParser(description="Hold a release's hand-off views against another's.")
    parser.add_argument("--reference", required=True, help="views folder of the release compared against")
    parser.add_argument("--views", required=True, help="views folder compared")
    parser.add_argument("--exact", action="append", default=[], metavar="FILE",
                        help="view that must equal the reference's byte for byte")
    parser.add_argument("--liberty", action="append", default=[], metavar="FILE",
                        help="timing view whose tables must stay within the margin")
    parser.add_argument("--margin-ns", type=float, required=True, help="difference allowed at any table point, in ns")
    parser.add_argument("--margin-percent", type=float, required=True,
                        help="difference allowed at any table point, in percent of the reference's value")
    parser.add_argument("--period", action="append", default=[], metavar="CLOCK=NS",
                        help="a clock whose minimum-period arcs are held to this period instead of the margin")
    parser.add_argument("--stamp", default="", metavar="REGEX",
                        help="a first line that matches is the writer's version line and is left out")
    arguments = parser.parse_args()
    if not arguments.exact and not arguments.liberty:
        parser.error("give --exact or --liberty")

    print(f"views {arguments.views} against {arguments.reference}")
    passed = 0
    failed = 0
    for name in arguments.exact:
        try:
            text, note = compare_exact(os.path.join(arguments.reference, name), os.path.join(arguments.views, name),
                                       arguments.stamp)
        except CompareError as error:
            text, note = [f"not compared ({error})"], ""
        if text:
            print(f"FAIL {name}: {text[0]}")
            for line in text[1:]:
                print(f"       {line}")
            failed += 1
        else:
            print(f"ok   {name}: equal byte for byte{note}")
            passed += 1

    margin = f"{arguments.margin_ns:g} ns or {arguments.margin_percent:g} %"
    for name in arguments.liberty:
        try:
            periods = {}
            for entry in arguments.period:
                clock, _, value = entry.partition("=")
                periods[clock] = float(value)
            faults, beyond, largest, count, regridded, period_lines = compare_liberty(
                os.path.join(arguments.reference, name), os.path.join(arguments.views, name),
                arguments.margin_ns, arguments.margin_percent, periods)
        except CompareError as error:
            print(f"FAIL {name}: not compared ({error})")
            failed += 1
            continue
        difference, key, place = largest
        if key is None:
            line = f"{name}: {count} tables, every point equal to the reference's"
        else:
            line = f"{name}: {count} tables, largest difference {difference:+.4f} ns at {arc_name(key)}, {point(place, difference)}"
        if regridded:
            line += f", {regridded} tables read on the view's own index"
        if faults or beyond:
            print(f"FAIL {line}; {len(faults)} arcs or pins unmatched, {len(beyond)} table{'' if len(beyond) == 1 else 's'} "
                  f"beyond {margin}")
            for fault in faults[:20]:
                print(f"       {fault}")
            for key, difference, place in beyond[:20]:
                print(f"       {arc_name(key)}: {difference:+.4f} ns, {point(place, difference)}")
            failed += 1
        elif key is None:
            print(f"ok   {line}")
        else:
            print(f"ok   {line}; every point within {margin}")
            passed += 1
        for period_line in period_lines:
            print(f"       {period_line}")

    print(f"view comparison: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
