import argparse
import sys

import klayout.db as db

# TopVia2 and TopMetal2 belong to the chip, which straps and fills them over
# the block. Any shape of the block on them, in any datatype and at any depth
# of the hierarchy, would stand in the chip's way.
CHIP_LAYERS = {133: "TopVia2", 134: "TopMetal2"}

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
arguments = parser.parse_args()

layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    print(f"TOP LAYERS FAIL: {arguments.gds} can't be read: {error}")
    sys.exit(1)
if not layout.has_cell(arguments.top):
    print(f"TOP LAYERS FAIL: no cell {arguments.top} in {arguments.gds}")
    sys.exit(1)
top = layout.cell(arguments.top)

# COUNT
found = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in CHIP_LAYERS:
        continue
    shapes = 0
    first = None
    iterator = top.begin_shapes_rec(index)
    while not iterator.at_end():
        if first is None:
            box = iterator.shape().bbox().transformed(iterator.trans())
            first = (layout.cell(iterator.cell_index()).name, box.left * layout.dbu, box.bottom * layout.dbu)
        shapes += 1
        iterator.next()
    if shapes:
        found += shapes
        cell, x, y = first
        print(f"FAIL {CHIP_LAYERS[info.layer]} {info.layer}/{info.datatype}: {shapes} shapes, the first in {cell} at ({x:.2f}, {y:.2f})")

if found:
    print(f"TOP LAYERS FAIL: {found} shapes on the chip's layers in {arguments.top}")
    sys.exit(1)
print(f"TOP LAYERS PASS: no TopVia2 or TopMetal2 shape in {arguments.top} ({len(layout.layer_indexes())} layers read, {layout.cells()} cells)")
