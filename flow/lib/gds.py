import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# cells and macros from the kit's layouts
libraries = []
for path in arguments.gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)

# the block from its DEF, with every cell taken from those layouts
config = db.LEFDEFReaderConfiguration()
config.lef_files = arguments.lef
config.map_file = arguments.map
config.macro_resolution_mode = 2
config.macro_layouts = libraries
options = db.LoadLayoutOptions()
options.lefdef_config = config
layout = db.Layout()
layout.read(arguments.def_file, options)

top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"gds: no cell {arguments.top} in {arguments.def_file}")

# A cell that no layout holds would leave a hole that the decks cannot see.
empty = sorted(
    cell.name
    for cell in top.each_child_cell()
    for cell in [layout.cell(cell)]
    if cell.is_empty() and cell.child_cells() == 0
)
if empty:
    sys.exit(f"gds: no layout for {len(empty)} cells, such as {', '.join(empty[:5])}")

for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
save = db.SaveLayoutOptions()
save.format = "GDS2"
layout.write(arguments.out, save)
print(f"gds: {arguments.out}, top {arguments.top}, {top.child_cells()} cells used, dbu {layout.dbu}")
