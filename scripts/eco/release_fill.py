import argparse
import sys

import klayout.db as db

# The fill script keeps its front-end fill clear of every instance's box,
# and the via cells of new wires count as instances, so a rerun moves some
# Activ and GatPoly squares next to new vias. The ECO changes no cell, so
# the release's own fill on those layers is put back, which keeps the base
# layers as released. The fill script's squares only keep clear of cells,
# and no front-end rule reaches a via.


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="release's filled GDS")
    parser.add_argument("--gds", required=True, help="ECO's filled GDS, rewritten in place")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", nargs="+", required=True, help="layer/datatype, such as 1/22")
    args = parser.parse_args()

    released = db.Layout()
    released.read(args.released)
    changed = db.Layout()
    changed.read(args.gds)
    released_top = released.cell(args.top)
    changed_top = changed.cell(args.top)
    if released_top is None or changed_top is None:
        sys.exit("release fill: no cell %s" % args.top)
    if released.dbu != changed.dbu:
        sys.exit("release fill: database units differ")

    for text in args.layers:
        layer, datatype = (int(part) for part in text.split("/"))
        source = released.find_layer(layer, datatype)
        if source is None:
            sys.exit("release fill: %s has no layer %s" % (args.released, text))
        target = changed.layer(layer, datatype)
        dropped = changed_top.shapes(target).size()
        changed_top.shapes(target).clear()
        changed_top.shapes(target).insert(released_top.shapes(source))
        print("release fill: %s, %d shapes of the rerun replaced by the release's %d" % (
            text, dropped, changed_top.shapes(target).size()))
    changed.write(args.gds)


if __name__ == "__main__":
    main()
