import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("copy")
parser.add_argument("--layer", required=True, help="layer/datatype")
parser.add_argument("--box", required=True, help="x0,y0,x1,y1 in um")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.source)
layer, datatype = (int(part) for part in arguments.layer.split("/"))
x0, y0, x1, y1 = (float(part) for part in arguments.box.split(","))
layout.top_cell().shapes(layout.layer(layer, datatype)).insert(db.DBox(x0, y0, x1, y1))
layout.write(arguments.copy)
print(f"gds extra shape: {arguments.copy}, ({x0}, {y0})-({x1}, {y1}) um on {layer}/{datatype} of {arguments.source}")
