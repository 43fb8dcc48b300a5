#!/usr/bin/env python3
"""Splice of a metal-only ECO's routes into the edited DEF, and the check of
every other net's wiring against the released DEF.

splice: the new nets and the nets routed again whole take their wiring from
the scratch routing's DEF; a tapped net keeps its own and gains its branch's.
compare: every net of the released DEF that the ECO does not change must
appear in the changed DEF with the same pins and wiring, a tapped net with
its old wiring unchanged ahead of the branch, and the components, special
nets and pins must be the same.
"""

import argparse
import re
import sys


def sections(path):
    with open(path) as stream:
        text = stream.read()
    found = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.S | re.M)
        if not match:
            raise SystemExit(f"eco splice: {path} has no {name} section")
        found[name] = (match.start(), match.end(), match.group(1))
    return text, found


def entries(body):
    """Entries of a DEF section by name, each its whole text."""
    found = {}
    order = []
    for chunk in re.split(r"^(?=    - )", body, flags=re.M):
        if not chunk.strip():
            continue
        match = re.match(r"    - (\S+)", chunk)
        if not match:
            raise SystemExit(f"eco splice: unparsed line {chunk.splitlines()[0]!r}")
        name = match.group(1).replace("\\", "")
        found[name] = chunk
        order.append(name)
    return found, order


def split_route(entry):
    """The head of a net entry (pins and properties) and its routing, without the closing semicolon."""
    body = entry.rstrip()
    if not body.endswith(";"):
        raise SystemExit(f"eco splice: net entry does not end in a semicolon: {body[:80]!r}")
    body = body[:-1].rstrip()
    match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", body)
    if not match:
        return body, ""
    return body[:match.start()].rstrip(), body[match.end():].strip()


def drop_inside(route, joint):
    """The route less its straight wires that lie inside the joint segment,
    which the branch reaches along that segment and which would overlap it."""
    layer, x1, y1, x2, y2 = joint
    kept = []
    for piece in re.split(r"\s+NEW\s+", route):
        match = re.fullmatch(r"(\S+) \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", piece.strip())
        if match and match.group(1) == layer:
            ax, ay = int(match.group(2)), int(match.group(3))
            bx = ax if match.group(4) == "*" else int(match.group(4))
            by = ay if match.group(5) == "*" else int(match.group(5))
            if x1 <= min(ax, bx) and max(ax, bx) <= x2 and y1 <= min(ay, by) and max(ay, by) <= y2:
                continue
        kept.append(piece.strip())
    return "\n      NEW ".join(kept)


def route_items(route):
    """DEF routing as paths of encoder items: a layer, then points, vias and patches."""
    tokens = re.findall(r"\(|\)|[^\s()]+", route)
    paths = []
    items = None
    last = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "NEW" or items is None:
            if token == "NEW":
                index += 1
            items = [tokens[index]]
            paths.append(items)
            index += 1
            continue
        if token == "(":
            closing = tokens.index(")", index)
            values = tokens[index + 1:closing]
            if len(values) != 2:
                raise SystemExit(f"eco splice: unread point {' '.join(values)}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            items.append(("point", x, y))
            last = (x, y)
            index = closing + 1
        elif token == "RECT":
            closing = tokens.index(")", index)
            values = [int(value) for value in tokens[index + 2:closing]]
            if len(values) != 4:
                raise SystemExit("eco splice: unread patch")
            items.append(("rect", *values))
            index = closing + 1
        elif re.fullmatch(r"[A-Za-z]\w*", token) and token not in ("MASK", "VIRTUAL", "STYLE", "TAPER", "TAPERRULE"):
            items.append(("via", token))
            index += 1
        else:
            raise SystemExit(f"eco splice: unread routing token {token}")
    return paths


def tcl_route(name, mode, route):
    paths = []
    for path in route_items(route):
        words = [path[0]] + [" ".join(str(value) for value in item) for item in path[1:]]
        paths.append("{" + " ".join("{" + word + "}" for word in words) + "}")
    return "{" + f"{{{name}}} {mode} {{{' '.join(paths)}}}" + "}"


def tcl_lists(path):
    values = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"set (\w+) \{(.*)\}\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def words(text):
    return re.findall(r"[^\s{}]+", text)


def splice(arguments):
    changes = tcl_lists(arguments.changes)
    branches = tcl_lists(arguments.branches)
    rerouted = set(words(changes["eco_new_nets"])) | set(words(changes["eco_rerouted_nets"]))
    joins = {}
    joints = {}
    for match in re.finditer(r"\{(\S+) (\S+) \{([^}]*)\}\}", branches["eco_branches"]):
        joins[match.group(1)] = match.group(2)
        joint = match.group(3).split()
        if len(joint) == 5:
            joints[match.group(1)] = (joint[0], *map(int, joint[1:]))

    text, found = sections(arguments.edit)
    scratch_text, scratch = sections(arguments.scratch)
    nets, order = entries(found["NETS"][2])
    scratch_nets, _ = entries(scratch["NETS"][2])

    wires = []
    for name in sorted(rerouted):
        if name not in nets or name not in scratch_nets:
            raise SystemExit(f"eco splice: changed net {name} is missing from a DEF")
        head, route = split_route(nets[name])
        if route:
            raise SystemExit(f"eco splice: changed net {name} still has wiring in the edited DEF")
        _, new_route = split_route(scratch_nets[name])
        if not new_route:
            raise SystemExit(f"eco splice: changed net {name} was not routed")
        nets[name] = f"{head}\n      + ROUTED {new_route} ;\n"
        wires.append(tcl_route(name, "create", new_route))
    for branch, name in sorted(joins.items()):
        if branch not in scratch_nets or name not in nets:
            raise SystemExit(f"eco splice: branch {branch} or its net {name} is missing")
        head, route = split_route(nets[name])
        if "NONDEFAULTRULE" in head:
            raise SystemExit(f"eco splice: tapped net {name} has a non-default rule")
        _, branch_route = split_route(scratch_nets[branch])
        if branch in joints:
            branch_route = drop_inside(branch_route, joints[branch])
        if not route or not branch_route:
            raise SystemExit(f"eco splice: tapped net {name} or its branch {branch} has no wiring")
        nets[name] = f"{head}\n      + ROUTED {route}\n      NEW {branch_route} ;\n"
        wires.append(tcl_route(name, "append", branch_route))

    start, end, _ = found["NETS"]
    body = "".join(nets[name] for name in order)
    header = f"NETS {len(order)} ;\n"
    spliced = text[:start] + header + body + "END NETS\n" + text[end:]
    with open(arguments.out, "w") as stream:
        stream.write(spliced)
    with open(arguments.tcl, "w") as stream:
        stream.write("# generated by flow/lib/eco_splice.py from the scratch routing\n")
        stream.write("set eco_wires {\n" + "\n".join(wires) + "\n}\n")
    print(f"eco splice: {len(rerouted)} nets routed anew and {len(joins)} branches spliced into {arguments.out}")


def compare(arguments):
    changes = tcl_lists(arguments.changes)
    changed = set(words(changes["eco_new_nets"])) | set(words(changes["eco_rerouted_nets"]))
    tapped = {match.group(1) for match in re.finditer(r"\{(\S+) \{", changes["eco_taps"])}

    _, released = sections(arguments.released)
    _, final = sections(arguments.changed)
    faults = []
    for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if released[section][2] != final[section][2]:
            faults.append(f"{section} differ")
    old_nets, _ = entries(released["NETS"][2])
    new_nets, _ = entries(final["NETS"][2])
    same = 0
    kept = 0
    for name, entry in old_nets.items():
        if name in changed:
            continue
        if name not in new_nets:
            faults.append(f"net {name} is missing")
            continue
        if name in tapped:
            _, old_route = split_route(entry)
            _, new_route = split_route(new_nets[name])
            if not new_route.startswith(old_route + "\n"):
                faults.append(f"tapped net {name} lost wiring")
            else:
                kept += 1
            continue
        if new_nets[name] != entry:
            faults.append(f"net {name} differs")
        else:
            same += 1
    if arguments.spliced:
        _, spliced = sections(arguments.spliced)
        spliced_nets, _ = entries(spliced["NETS"][2])
        for name in sorted(changed | tapped):
            if " ".join((spliced_nets.get(name) or "").split()) != " ".join((new_nets.get(name) or "").split()):
                faults.append(f"changed net {name} differs from its spliced wiring")
    added = sorted(set(new_nets) - set(old_nets) - changed)
    if added:
        faults.append(f"nets that the ECO does not list: {' '.join(added[:5])}")
    for fault in faults[:20]:
        print(f"eco wiring: FAIL {fault}")
    if faults:
        print(f"eco wiring: FAIL, {len(faults)} differences against {arguments.released}")
        return 1
    print(f"eco wiring: {same} unchanged nets identical to {arguments.released}, {kept} tapped nets keep their wiring, "
          f"{len(changed)} nets changed{' as spliced' if arguments.spliced else ''}; components, pins and special nets identical")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    commands = parser.add_subparsers(dest="command", required=True)
    joined = commands.add_parser("splice")
    joined.add_argument("--edit", required=True)
    joined.add_argument("--scratch", required=True)
    joined.add_argument("--changes", required=True)
    joined.add_argument("--branches", required=True)
    joined.add_argument("--out", required=True)
    joined.add_argument("--tcl", required=True, help="the changed nets' wiring as encoder items")
    checked = commands.add_parser("compare")
    checked.add_argument("--released", required=True)
    checked.add_argument("--changed", required=True)
    checked.add_argument("--changes", required=True)
    checked.add_argument("--spliced", help="the spliced DEF, whose changed nets the changed DEF must hold as they are")
    arguments = parser.parse_args()
    if arguments.command == "splice":
        splice(arguments)
        return 0
    return compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
