import argparse
import re
import sys
import time
from collections import Counter

import klayout.db as db

# Layers that a metal-only change may draw on. Every other layer, the base
# layers from the wells to Cont above all, must come out exactly as released.
METAL_MASKS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
               "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]


def layer_names(path):
    with open(path) as stream:
        text = stream.read()
    names = {}
    for name, layer, datatype in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+)/(\d+)", text):
        names[(int(layer), int(datatype))] = name
    return names


def read(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        sys.exit("masks: no cell %s in %s" % (top_name, path))
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, top, layers


def instance_key(instance):
    array = ""
    if instance.is_regular_array():
        array = "%s %s %d %d" % (instance.a, instance.b, instance.na, instance.nb)
    return "%s %s %s" % (instance.cell.name, instance.trans, array)


def flat_inside(top, index, boxes):
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec(index)
    shapes.region = boxes
    return db.Region(shapes) & boxes


def cell_shapes(layout, cell, index):
    return Counter(str(shape) for shape in cell.shapes(index).each())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer-names", required=True, help="KLayout layer properties (.lyp)")
    parser.add_argument("--hold", default="", help="masks that must not change, comma separated")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    started = time.time()
    names = layer_names(args.layer_names)
    held = [name for name in args.hold.split(",") if name]

    released, released_top, released_layers = read(args.released, args.top)
    changed, changed_top, changed_layers = read(args.changed, args.top)
    keys = sorted(set(released_layers) | set(changed_layers))

    # CELLS
    # Cells other than the top are matched by name. A cell of one side only,
    # or one whose own shapes differ, marks each layer that it draws on.
    cell_faults = {key: [] for key in keys}
    released_cells = {cell.name: cell for cell in released.each_cell() if cell.cell_index() != released_top.cell_index()}
    changed_cells = {cell.name: cell for cell in changed.each_cell() if cell.cell_index() != changed_top.cell_index()}
    for name in sorted(set(released_cells) | set(changed_cells)):
        one = released_cells.get(name)
        other = changed_cells.get(name)
        for key in keys:
            first = cell_shapes(released, one, released_layers[key]) if one and key in released_layers else Counter()
            second = cell_shapes(changed, other, changed_layers[key]) if other and key in changed_layers else Counter()
            if first != second:
                cell_faults[key].append(name)

    # INSTANCES
    # Instances of the top cell, by cell name, place and array. Those of one
    # side only mark the layers of their cell and are compared flat.
    released_instances = Counter(instance_key(instance) for instance in released_top.each_inst())
    changed_instances = Counter(instance_key(instance) for instance in changed_top.each_inst())
    moved = (released_instances - changed_instances) + (changed_instances - released_instances)
    moved_boxes = {key: db.Region() for key in keys}
    moved_count = Counter()
    for layout, top, layers, counts in ((released, released_top, released_layers, released_instances - changed_instances),
                                        (changed, changed_top, changed_layers, changed_instances - released_instances)):
        for instance in top.each_inst():
            if counts[instance_key(instance)] <= 0:
                continue
            for key, index in layers.items():
                if not instance.cell.bbox(index).empty():
                    moved_boxes[key].insert(instance.bbox(index))
                    moved_count[key] += 1

    # SHAPES BY LAYER
    # Shapes of the top cell (wires, vias drawn flat, pins and fill) are
    # compared geometrically. Where instances differ, everything below them
    # is compared flat inside their boxes.
    rows = []
    failures = []
    for key in keys:
        first_index = released_layers.get(key)
        second_index = changed_layers.get(key)
        first = db.Region(released_top.shapes(first_index)) if first_index is not None else db.Region()
        second = db.Region(changed_top.shapes(second_index)) if second_index is not None else db.Region()
        difference = first ^ second
        boxes = moved_boxes[key].merged()
        if not boxes.is_empty():
            inside = flat_inside(released_top, first_index, boxes) ^ flat_inside(changed_top, second_index, boxes)
            difference = (difference - boxes) + inside
        area = difference.merged().area() * released.dbu * released.dbu
        name = names.get(key, "%d/%d" % key)
        mask = name.split(".")[0]
        changed_here = area > 0 or len(cell_faults[key]) > 0
        rows.append((mask, name, key, first.count(), second.count(), moved_count[key], len(cell_faults[key]), area, changed_here))

    masks = {}
    for mask, name, key, first_count, second_count, instances, cells, area, changed_here in rows:
        masks[mask] = masks.get(mask, False) or changed_here
    for mask, changed_here in sorted(masks.items()):
        if not changed_here:
            continue
        if mask not in METAL_MASKS:
            failures.append("base or marker mask %s differs" % mask)
        elif mask in held:
            failures.append("mask %s must hold and differs" % mask)

    lines = ["%-22s %-8s %10s %10s %9s %6s %14s  %s" % (
        "layer", "source", "released", "changed", "instances", "cells", "xor um2", "verdict")]
    for mask, name, key, first_count, second_count, instances, cells, area, changed_here in rows:
        lines.append("%-22s %-8s %10d %10d %9d %6d %14.3f  %s" % (
            name, "%d/%d" % key, first_count, second_count, instances, cells, area, "differs" if changed_here else "same"))
    lines.append("")
    lines.append("masks changed: %s" % (", ".join(mask for mask, changed_here in sorted(masks.items()) if changed_here) or "none"))
    lines.append("masks held: %s" % ", ".join(mask for mask, changed_here in sorted(masks.items()) if not changed_here))
    lines.append("top-cell instances in one layout only: %d" % sum(moved.values()))
    for failure in failures:
        lines.append("FAIL %s" % failure)
    verdict = "masks: FAIL" if failures else "masks: PASS"
    lines.append("%s (%.0f s)" % (verdict, time.time() - started))
    text = "\n".join(lines)
    print(text)
    with open(args.report, "w") as report:
        report.write("Top-cell shapes by layer, released against changed GDS (%s, %s)\n%s\n" % (
            args.released, args.changed, text))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
