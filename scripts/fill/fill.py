import argparse
import multiprocessing
import sys
import time

import klayout.db as db

# LAYERS
# Each fill layer has a drawing layer, a fill shape (width and height, um),
# the pitch of its lattice in x and y, and its distance to drawn shapes. On
# Metal1 the lattice follows the cell rows, so that the shapes sit between
# the rails, and on the front-end layers fill stays clear of every cell.
LAYERS = {
    "Metal1": dict(layer=8, size=(2.0, 2.0), pitch=(2.6, 3.78), space=0.6, macros=True, devices=False, rows=True),
    "Metal2": dict(layer=10, size=(3.0, 3.0), pitch=(3.8, 3.8), space=0.8, macros=True, devices=False),
    "Metal3": dict(layer=30, size=(3.0, 3.0), pitch=(3.8, 3.8), space=0.8, macros=True, devices=False),
    "Metal4": dict(layer=50, size=(3.0, 3.0), pitch=(3.8, 3.8), space=0.8, macros=True, devices=False),
    "Metal5": dict(layer=67, size=(3.5, 3.5), pitch=(4.1, 4.1), space=0.6, macros=False, devices=False),
    "TopMetal1": dict(layer=126, size=(8.0, 8.0), pitch=(11.5, 11.5), space=3.5, macros=False, devices=False),
    "Activ": dict(layer=1, size=(4.0, 4.0), pitch=(4.6, 4.6), space=1.0, macros=True, devices=True),
    "GatPoly": dict(layer=5, size=(1.4, 1.4), pitch=(2.4, 2.4), space=1.2, macros=True, devices=True),
}

# SECOND PASS
# The squares above need gaps of 4.6 um or more, which the routed band
# seldom has, so its 800 um windows stayed below the kit's 25% on Metal2 to
# Metal5. Stripes of the minimum fill width then run along each layer's
# routing direction in the gaps that are left. The kit allows no fill shape
# longer than 5 um, so each track is cut into slots of 4.4 um on a fixed
# 5 um lattice. A slot that a tile edge splits joins up again, and pieces of
# neighbouring slots never come closer than the slot gap. Activ gets small
# squares where its large ones did not fit.
STRIPES = {
    "Metal2": dict(vertical=True),
    "Metal3": dict(vertical=False),
    "Metal4": dict(vertical=True),
    "Metal5": dict(vertical=False),
}
STRIPE_WIDTH = 1.0
STRIPE_PITCH = 1.5
STRIPE_SPACE = 0.6
STRIPE_SHORTEST = 1.0
STRIPE_SLOT = 5.0
STRIPE_CUT = 0.6
FILL_SPACE = 0.5
SMALL = {
    "Activ": dict(size=(2.0, 2.0), pitch=(3.0, 3.0)),
}

FILL = 22
NO_FILL = 23
PIN = 2
NO_METAL_FILL = (160, 0)
TRANS = (26, 0)
TOPMETAL2 = 134

# Device-layer fill keeps the kit's distances (plus a little) to the other
# front-end layers, and the two fills keep clear of each other.
FRONT_END_SPACE = {
    "Activ": [((5, 0), 1.2), ((6, 0), 1.2), ((31, 0), 1.1), ((32, 0), 1.1), ((46, 21), 1.6)],
    "GatPoly": [((1, 0), 1.2), ((1, FILL), 1.2), ((6, 0), 1.2), ((14, 0), 1.2), ((7, 21), 1.2),
                ((28, 0), 1.2), ((31, 0), 1.2), ((32, 0), 1.2)],
}

ROW_ORIGIN_Y = 11.34  # lower edge of the core, where the first row starts
ROW_HEIGHT = 3.78
PIN_MARGIN = 5.0
MACRO_MARGIN = 2.0
MACRO_PATTERN = "RM_IHPSG13_*"
TRANS_MARGIN = 5.0  # the widest of the kit's fill distances to TRANS
TILE_SIZE = 200.0


def um(value, layout):
    return int(round(value / layout.dbu))


def deep_region(layout, top, store, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


def densities(layout, top, store, die):
    table = {}
    for name, rules in list(LAYERS.items()) + [("TopMetal2", dict(layer=TOPMETAL2))]:
        shapes = deep_region(layout, top, store, rules["layer"], 0)
        shapes += deep_region(layout, top, store, rules["layer"], FILL)
        table[name] = 100.0 * shapes.merged().area() / die.area()
    return table


def shapes_near(layer, datatype, box, skip_macros):
    index = LAYOUT.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    shapes = TOP.begin_shapes_rec(index)
    if skip_macros:
        shapes.unselect_cells(MACRO_PATTERN)
    shapes.region = box
    return db.Region(shapes)


def lattice(tile, size, pitch, rows, space):
    width, height = (um(value, LAYOUT) for value in size)
    step_x, step_y = (um(value, LAYOUT) for value in pitch)
    origin_x = DIE.left
    origin_y = DIE.bottom
    if rows:
        origin_y = um(ROW_ORIGIN_Y + (ROW_HEIGHT - size[1]) / 2.0, LAYOUT)
    area = DIE.enlarged(-max(space, um(1.0, LAYOUT)))
    candidates = db.Region()
    first_x = origin_x + -(-(tile.left - origin_x) // step_x) * step_x
    first_y = origin_y + -(-(tile.bottom - origin_y) // step_y) * step_y
    for y in range(first_y, tile.top, step_y):
        for x in range(first_x, tile.right, step_x):
            box = db.Box(x, y, x + width, y + height)
            if area.contains(box.p1) and area.contains(box.p2):
                candidates.insert(box)
    candidates.merged_semantics = False
    return candidates


def stripes(tile, vertical, blocked, space):
    width = um(STRIPE_WIDTH, LAYOUT)
    step = um(STRIPE_PITCH, LAYOUT)
    shortest = um(STRIPE_SHORTEST, LAYOUT)
    slot = um(STRIPE_SLOT, LAYOUT)
    cut = um(STRIPE_CUT, LAYOUT)
    area = DIE.enlarged(-max(space, um(1.0, LAYOUT)))
    low, high = (tile.left, tile.right) if vertical else (tile.bottom, tile.top)
    start, stop = (max(tile.bottom, area.bottom), min(tile.top, area.top)) if vertical \
        else (max(tile.left, area.left), min(tile.right, area.right))
    origin = DIE.left if vertical else DIE.bottom
    tracks = {}
    position = origin + -(-(low - origin) // step) * step
    while position + width <= high:
        inside = area.left <= position and position + width <= area.right if vertical \
            else area.bottom <= position and position + width <= area.top
        if inside:
            tracks[position] = []
        position += step
    if not tracks or start >= stop:
        return []
    columns = db.Region()
    for position in tracks:
        columns.insert(db.Box(position, start, position + width, stop) if vertical
                       else db.Box(start, position, stop, position + width))
    for piece in (blocked & columns).each():
        box = piece.bbox()
        position = origin + (((box.left if vertical else box.bottom) - origin) // step) * step
        if position in tracks:
            tracks[position].append((box.bottom, box.top) if vertical else (box.left, box.right))

    # Free spans of each track, cut at the slots
    along = DIE.bottom if vertical else DIE.left
    placed = []
    for position, taken in tracks.items():
        taken.sort()
        free_start = start
        for begin, end in taken + [(stop, stop)]:
            span_end = min(begin, stop)
            slot_start = along + ((free_start - along) // slot) * slot
            while slot_start < span_end:
                piece_start = max(free_start, slot_start)
                piece_end = min(span_end, slot_start + slot - cut)
                if piece_end - piece_start >= shortest:
                    if vertical:
                        placed.append((position, piece_start, position + width, piece_end))
                    else:
                        placed.append((piece_start, position, piece_end, position + width))
                slot_start += slot
            free_start = max(free_start, end)
    return placed


def fill_tile(job):
    name, kind, tile = job
    rules = dict(LAYERS[name])
    if kind == "small":
        rules.update(SMALL[name])
    layer = rules["layer"]
    width, height = (um(value, LAYOUT) for value in rules["size"])
    space = um(STRIPE_SPACE if kind == "stripes" else rules["space"], LAYOUT)
    near = tile.enlarged(max(width, height) + um(6.0, LAYOUT))

    # LATTICE
    # A fixed lattice, so a rerun gives the same shapes. Each tile takes the
    # points that lie in it, and a shape must lie wholly in the die.
    candidates = None
    if kind != "stripes":
        candidates = lattice(tile, rules["size"], rules["pitch"], rules.get("rows"), space)

    # KEEP-OUTS
    # Front-end fill goes only where no cell lies, which rules out most
    # tiles before their shapes are read. Macros that block a layer are
    # kept out whole.
    if rules["devices"]:
        cells = db.Region()
        for instance in TOP.each_overlapping_inst(near):
            cells.insert(instance.bbox())
        cells.merged_semantics = False
        candidates = candidates.not_interacting(cells)
        if candidates.is_empty():
            return []
        near = candidates.bbox().enlarged(max(width, height) + um(6.0, LAYOUT))
    blocked = shapes_near(layer, 0, near, rules["macros"]).sized(space)
    blocked += shapes_near(layer, FILL, near, False).sized(um(FILL_SPACE, LAYOUT))
    blocked += shapes_near(layer, NO_FILL, near, False)
    blocked += shapes_near(*TRANS, near, False).sized(um(TRANS_MARGIN, LAYOUT))
    if not rules["devices"]:
        blocked += shapes_near(*NO_METAL_FILL, near, False)
    blocked += PINS.get(layer, db.Region())
    if rules["macros"]:
        blocked += MACROS
    for (other_layer, other_datatype), distance in FRONT_END_SPACE.get(name, []):
        blocked += shapes_near(other_layer, other_datatype, near, True).sized(um(distance, LAYOUT))
    if kind == "stripes":
        return stripes(tile, STRIPES[name]["vertical"], blocked & db.Region(near), space)
    placed = [shape.bbox() for shape in candidates.not_interacting(blocked).each()]
    return [(box.left, box.bottom, box.right, box.top) for box in placed]


def fill_layers(names, kind, tile_size, threads):
    step = um(tile_size, LAYOUT)
    jobs = []
    for name in names:
        for y in range(DIE.bottom, DIE.top, step):
            for x in range(DIE.left, DIE.right, step):
                jobs.append((name, kind, db.Box(x, y, min(x + step, DIE.right), min(y + step, DIE.top))))
    with multiprocessing.get_context("fork").Pool(threads) as pool:
        results = pool.map(fill_tile, jobs, chunksize=1)
    counts = {}
    for (name, kind, tile), boxes in zip(jobs, results):
        target = TOP.shapes(LAYOUT.layer(LAYERS[name]["layer"], FILL))
        for box in boxes:
            target.insert(db.Box(*box))
        counts[name] = counts.get(name, 0) + len(boxes)
    return counts


def main():
    global LAYOUT, TOP, DIE, MACROS, PINS
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    LAYOUT = db.Layout()
    LAYOUT.read(args.gds)
    TOP = LAYOUT.cell(args.top)
    if TOP is None:
        sys.exit("fill: no cell %s in %s" % (args.top, args.gds))
    DIE = TOP.bbox()
    store = db.DeepShapeStore()
    store.threads = args.threads

    # TopMetal2 belongs to the chip, and old fill would be counted twice
    for name, rules in LAYERS.items():
        if not deep_region(LAYOUT, TOP, store, rules["layer"], FILL).is_empty():
            sys.exit("fill: %s already holds %s fill" % (args.gds, name))
    for datatype in (0, FILL):
        if not deep_region(LAYOUT, TOP, store, TOPMETAL2, datatype).is_empty():
            sys.exit("fill: %s has shapes on TopMetal2, which the chip owns" % args.gds)
    started = time.time()
    before = densities(LAYOUT, TOP, store, DIE)
    print("fill: densities before fill in %.0f s" % (time.time() - started), flush=True)

    # MACROS AND PINS
    MACROS = db.Region()
    for instance in TOP.each_inst():
        if instance.cell.name.startswith(MACRO_PATTERN[:-1]):
            MACROS.insert(instance.bbox().enlarged(um(MACRO_MARGIN, LAYOUT)))
    if MACROS.is_empty():
        sys.exit("fill: no SRAM instance in %s" % args.top)
    # The block's own pins lie in the top cell, while the cells' pins do not
    PINS = {}
    for rules in LAYERS.values():
        index = LAYOUT.find_layer(rules["layer"], PIN)
        if index is not None:
            PINS[rules["layer"]] = db.Region(TOP.shapes(index)).sized(um(PIN_MARGIN, LAYOUT))
    if not PINS:
        sys.exit("fill: no pin shapes in %s" % args.top)

    # FILL
    # GatPoly fill keeps its distance to the Activ fill, so it comes last
    started = time.time()
    counts = {}
    passes = [
        ([name for name in LAYERS if name != "GatPoly"], "lattice"),
        (list(STRIPES) + list(SMALL), None),
        (["GatPoly"], "lattice"),
    ]
    for names, kind in passes:
        for name in names:
            found = fill_layers([name], kind or ("stripes" if name in STRIPES else "small"), TILE_SIZE, args.threads)
            counts[name] = counts.get(name, 0) + found[name]
    print("fill: %d shapes in %.0f s" % (sum(counts.values()), time.time() - started), flush=True)

    after = densities(LAYOUT, TOP, store, DIE)
    lines = ["%-10s %10s %10s %10s" % ("layer", "before", "after", "shapes")]
    for name in after:
        lines.append("%-10s %9.1f%% %9.1f%% %10d" % (name, before[name], after[name], counts.get(name, 0)))
    table = "\n".join(lines)
    print(table)
    LAYOUT.write(args.out)
    with open(args.report, "w") as report:
        report.write("Global density over the die (%.2f x %.2f um)\n%s\n" % (
            DIE.width() * LAYOUT.dbu, DIE.height() * LAYOUT.dbu, table))


if __name__ == "__main__":
    main()
