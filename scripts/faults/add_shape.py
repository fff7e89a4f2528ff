#!/usr/bin/env python3
import argparse

import klayout.db as db

# Adds one rectangle to the top cell of a GDS, in place. Used to plant faults
# for the own checks, never on a build that is kept.
parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--layer", required=True, help="layer/datatype, such as 134/0")
parser.add_argument("--box", required=True, help="x1,y1,x2,y2 in um")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
layer, datatype = (int(part) for part in arguments.layer.split("/"))
x1, y1, x2, y2 = (float(part) for part in arguments.box.split(","))
index = layout.layer(layer, datatype)
layout.cell(arguments.top).shapes(index).insert(db.DBox(x1, y1, x2, y2))
layout.write(arguments.gds)
print(f"added {arguments.layer} ({x1}, {y1}) to ({x2}, {y2}) in {arguments.top}")
