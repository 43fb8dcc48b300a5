import argparse
import collections
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("reference")
parser.add_argument("changed")
parser.add_argument("--layer-properties", required=True)
parser.add_argument("--top")
parser.add_argument("--allow", nargs="+", default=["Metal1", "Via1", "Metal2", "Via2", "Metal3"])
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile", type=float, default=250.0)
arguments = parser.parse_args()
start = time.time()


def stop(reason):
    print(f"gds layers: FAILED ({reason})")
    sys.exit(2)


# layer names from the kit's layer properties, which list the layers from the substrate up
names = {}
stack = []
try:
    properties = ElementTree.parse(arguments.layer_properties)
except (OSError, ElementTree.ParseError) as error:
    stop(f"layer properties {arguments.layer_properties}: {error}")
for node in properties.iter("properties"):
    name = (node.findtext("name") or "").strip()
    source = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (node.findtext("source") or "").strip())
    if not name or not source:
        continue
    names[(int(source.group(1)), int(source.group(2)))] = name
    if name.split(".")[0] not in stack:
        stack.append(name.split(".")[0])
if "Metal1" not in stack:
    stop(f"layer properties {arguments.layer_properties} name no Metal1")
base_layers = set(stack[: stack.index("Metal1")])
for name in arguments.allow:
    if name not in stack:
        stop(f"allowed layer {name} is not in the layer properties")
    if name in base_layers:
        stop(f"{name} is a base layer, which must stay as it is")


def layer_name(key):
    return f"{names.get(key, 'unnamed')} {key[0]}/{key[1]}"


# both layouts and their top cells
layouts = []
for path in (arguments.reference, arguments.changed):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"{path}: {error}")
    if arguments.top:
        top = layout.cell(arguments.top)
    else:
        tops = layout.top_cells()
        top = tops[0] if len(tops) == 1 else None
    if top is None:
        stop(f"{path} has no top cell {arguments.top}" if arguments.top else f"{path} has {len(layout.top_cells())} top cells")
    layouts.append((layout, top))
(reference, reference_top), (changed, changed_top) = layouts
if abs(reference.dbu - changed.dbu) > 1e-12:
    stop(f"database units {reference.dbu} and {changed.dbu} differ")
if reference_top.name != changed_top.name:
    stop(f"top cells {reference_top.name} and {changed_top.name} differ")
read_seconds = time.time() - start

# every layer and datatype of either file, on both sides
keys = sorted(
    {(info.layer, info.datatype) for layout, _ in layouts for info in layout.layer_infos() if info.layer >= 0}
)
index = [{key: layout.layer(key[0], key[1]) for key in keys} for layout, _ in layouts]

# hierarchical screen
# The layout comparison names the shapes and instances that differ, cell by
# cell. Outside their boxes, taken up to the top cell, both files hold the same
# shapes, so a layer is compared flat only inside its boxes. A layer that
# gathers too many boxes is compared everywhere, and so is every layer where
# the comparison finds the files unequal without naming a difference.
box_limit = 20000
windows = collections.defaultdict(list)
everywhere = set()
current = {"cells": None, "layer": None}
placed = {}


def placements(side, cell_index):
    if (side, cell_index) not in placed:
        top = layouts[side][1]
        found = [db.ICplxTrans()]
        if cell_index != top.cell_index():
            found = []
            instances = top.begin_instances_rec()
            instances.targets = [cell_index]
            while not instances.at_end():
                found.append(instances.trans() * instances.inst_trans())
                instances.next()
        placed[(side, cell_index)] = found
    return placed[(side, cell_index)]


# A label's box is a point, which is widened to one unit so that its window
# holds it.
def mark(side, cell_index, key, box):
    if key in everywhere or box.empty():
        return
    if box.width() == 0 or box.height() == 0:
        box = box.enlarged(1, 1)
    for trans in placements(side, cell_index):
        windows[key].append(box.transformed(trans))
    if len(windows[key]) > box_limit:
        everywhere.add(key)


def began_cell(cell_a, cell_b):
    current["cells"] = (cell_a.cell_index(), cell_b.cell_index())


def began_layer(info, index_a, index_b):
    current["layer"] = (info.layer, info.datatype)


def shape_in(side):
    def differs(shape, property_id):
        mark(side, current["cells"][side], current["layer"], shape.bbox())
    return differs


def instance_in(side):
    def differs(instance, property_id):
        layout = layouts[side][0]
        for key in keys:
            mark(side, current["cells"][side], key, instance.bbox_per_layer(layout, index[side][key]))
    return differs


def cell_in(side):
    def differs(cell):
        for key in keys:
            mark(side, cell.cell_index(), key, cell.bbox(index[side][key]))
    return differs


diff = db.LayoutDiff()
diff.on_begin_cell += began_cell
diff.on_begin_layer += began_layer
for side, letter in ((0, "a"), (1, "b")):
    for kind in ("box", "polygon", "path", "text", "edge", "edge_pair"):
        event = getattr(diff, f"on_{kind}_in_{letter}_only")
        event += shape_in(side)
        setattr(diff, f"on_{kind}_in_{letter}_only", event)
    for kind, handler in (("instance", instance_in(side)), ("cell", cell_in(side))):
        event = getattr(diff, f"on_{kind}_in_{letter}_only")
        event += handler
        setattr(diff, f"on_{kind}_in_{letter}_only", event)
flags = db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames | db.LayoutDiff.NoProperties
same = diff.compare(reference_top, changed_top, flags)
if not same and not windows and not everywhere:
    everywhere.update(keys)
screen_seconds = time.time() - start - read_seconds

# flat comparison, tile by tile where a layer is compared everywhere
compared = sorted(set(windows) | everywhere)
removed = {}
added = {}
tiled = sorted(everywhere)
if tiled:
    tiles = db.TilingProcessor()
    tiles.threads = arguments.threads
    tiles.tile_size(arguments.tile, arguments.tile)
    tiles.dbu = reference.dbu
    for number, key in enumerate(tiled):
        removed[key] = db.Region()
        added[key] = db.Region()
        tiles.input(f"a{number}", reference_top.begin_shapes_rec(index[0][key]))
        tiles.input(f"b{number}", changed_top.begin_shapes_rec(index[1][key]))
        tiles.output(f"removed{number}", removed[key])
        tiles.output(f"added{number}", added[key])
        tiles.queue(f"_output(removed{number}, a{number} - b{number}); _output(added{number}, b{number} - a{number});")
    tiles.execute("gds layers")


def clipped(top, layer, window):
    shapes = top.begin_shapes_rec(layer)
    shapes.region = window
    return db.Region(shapes) & window


window_of = {}
for key in compared:
    if key in everywhere:
        continue
    window = db.Region()
    for box in windows[key]:
        window.insert(box)
    window.merge()
    window_of[key] = window
    before = clipped(reference_top, index[0][key], window)
    after = clipped(changed_top, index[1][key], window)
    removed[key] = before - after
    added[key] = after - before


# labels, which the regions leave out
def labels(top, layer, window):
    found = collections.Counter()
    shapes = top.begin_shapes_rec(layer)
    shapes.shape_flags = db.Shapes.STexts
    if window is not None:
        shapes.region = window
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, str(text.trans))] += 1
        shapes.next()
    return found


differing = []
for key in compared:
    area_removed = removed[key].area() * reference.dbu**2
    area_added = added[key].area() * reference.dbu**2
    polygons = (removed[key] + added[key]).merged().count()
    reference_labels = labels(reference_top, index[0][key], window_of.get(key))
    changed_labels = labels(changed_top, index[1][key], window_of.get(key))
    label_count = sum(((reference_labels - changed_labels) + (changed_labels - reference_labels)).values())
    if not polygons and not label_count:
        continue
    parts = []
    if polygons:
        parts.append(f"{polygons} shape{'s' if polygons > 1 else ''}, {area_added:.3f} um2 added, {area_removed:.3f} um2 removed")
    if label_count:
        parts.append(f"{label_count} label{'s' if label_count > 1 else ''}")
    layer = names.get(key, "").split(".")[0]
    if layer in base_layers:
        verdict = "base layer, not allowed"
    elif layer in arguments.allow:
        verdict = "allowed"
    else:
        verdict = "not allowed"
    print(f"{layer_name(key)}: {', '.join(parts)}, {verdict}")
    differing.append((key, verdict))
compare_seconds = time.time() - start - read_seconds - screen_seconds

print(
    f"gds layers: {len(keys)} layers of {reference_top.name}, read in {read_seconds:.1f} s, "
    f"screened in {screen_seconds:.1f} s, {len(compared)} compared flat in {compare_seconds:.1f} s "
    f"({len(tiled)} everywhere)"
)
outside = [layer_name(key) for key, verdict in differing if verdict != "allowed"]
if outside:
    print(
        f"gds layers: FAILED, {len(differing)} of {len(keys)} layers differ, "
        f"{len(outside)} outside the allowed layers: {', '.join(outside)}"
    )
    sys.exit(1)
if differing:
    print(f"gds layers: passed, {len(differing)} of {len(keys)} layers differ, all allowed ({' '.join(arguments.allow)})")
else:
    print(f"gds layers: passed, no layer of {len(keys)} differs")
