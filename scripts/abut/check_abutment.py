#!/usr/bin/env python3
import argparse
import re
import sys

TOLERANCE_UM = 0.0005


class ReadError(Exception):
    pass


# LEF

def lef_statements(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.rstrip(";").split()
            if text.endswith(";") or words[0] in ("MACRO", "PIN", "PORT", "OBS", "UNITS", "END"):
                yield number, words
            else:
                raise ReadError(f"{path}:{number}: unparsed line: {text}")


# Reads the block's outline and each pin's shapes (layer and rectangle).
# Statements that do not bear on either are named here so that an
# unknown one stops the check.
LEF_SKIPPED = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "FOREIGN", "CLASS", "DIRECTION",
               "USE", "SHAPE", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA",
               "ANTENNAMODEL", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR",
               "ANTENNAMAXCUTCAR", "PORT", "OBS")


def read_lef(path, top):
    size = None
    origin = (0.0, 0.0)
    pins = {}
    pin = None
    layer = None
    in_macro = False
    in_obstruction = False
    for number, words in lef_statements(path):
        keyword = words[0]
        if keyword == "MACRO":
            in_macro = words[1] == top
            continue
        if not in_macro:
            continue
        if keyword == "END":
            if len(words) > 1 and words[1] == top:
                in_macro = False
            elif len(words) > 1 and pin is not None and words[1] == pin:
                pin = None
            elif in_obstruction:
                in_obstruction = False
            layer = None
            continue
        if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            size = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN" and len(words) == 3:
            origin = (float(words[1]), float(words[2]))
        elif keyword == "PIN" and len(words) == 2:
            pin = words[1]
            pins.setdefault(pin, [])
        elif keyword == "OBS":
            in_obstruction = True
        elif keyword == "LAYER" and len(words) == 2:
            layer = words[1]
        elif keyword == "RECT" and len(words) == 5:
            if in_obstruction:
                continue
            if pin is None or layer is None:
                raise ReadError(f"{path}:{number}: a rectangle outside a pin's layer")
            x1, y1, x2, y2 = (float(value) for value in words[1:])
            pins[pin].append((layer, min(x1, x2) + origin[0], min(y1, y2) + origin[1],
                              max(x1, x2) + origin[0], max(y1, y2) + origin[1]))
        elif keyword in LEF_SKIPPED:
            continue
        else:
            raise ReadError(f"{path}:{number}: unparsed statement: {' '.join(words)}")
    if size is None:
        raise ReadError(f"{path}: no SIZE for macro {top}")
    return (origin[0], origin[1], origin[0] + size[0], origin[1] + size[1]), pins


# DEF

def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise ReadError(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    outline = tuple(int(value) / scale for value in die.groups())
    pins = {}
    for entry in section.group(1).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise ReadError(f"{path}: unparsed pin entry: {' '.join(words[:6])}")
        name = words[1]
        text = " ".join(words)
        if re.search(r"\+ USE (POWER|GROUND)", text):
            continue
        pins.setdefault(name, [])
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        places = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if "+ PORT" in text and text.count("+ PORT") > 1:
            raise ReadError(f"{path}: pin {name} has more than one port")
        if not layers:
            continue
        if len(places) != 1:
            raise ReadError(f"{path}: pin {name} has shapes but {len(places)} placements")
        x, y, orientation = places[0]
        if orientation != "N":
            raise ReadError(f"{path}: pin {name} has orientation {orientation}, which this check does not read")
        for layer, x1, y1, x2, y2 in layers:
            pins[name].append((layer, (int(x) + int(x1)) / scale, (int(y) + int(y1)) / scale,
                               (int(x) + int(x2)) / scale, (int(y) + int(y2)) / scale))
    return outline, pins


# FACING PINS

def near(first, second):
    return abs(first - second) <= TOLERANCE_UM


def edge_shape(name, shapes, outline, edge):
    x_edge = outline[0] if edge == "west" else outline[2]
    on_edge = [shape for shape in shapes if near(shape[1] if edge == "west" else shape[3], x_edge)]
    if len(on_edge) != 1:
        return None, f"{name}: {len(on_edge)} shapes on the {edge} edge"
    return on_edge[0], None


def check(outline, pins, input_prefix, output_prefix):
    inputs = sorted(name for name in pins if name.startswith(input_prefix))
    outputs = sorted(name for name in pins if name.startswith(output_prefix))
    failures = []
    if not inputs or not outputs:
        failures.append(f"no pins named {input_prefix}* or {output_prefix}*")
    for output in outputs:
        partner = input_prefix + output[len(output_prefix):]
        if partner not in pins:
            failures.append(f"{output}: no {partner}")
    pairs = 0
    worst = 0.0
    for name in inputs:
        partner = output_prefix + name[len(input_prefix):]
        if partner not in pins:
            failures.append(f"{name}: no {partner}")
            continue
        west, error = edge_shape(name, pins[name], outline, "west")
        if error:
            failures.append(error)
            continue
        east, error = edge_shape(partner, pins[partner], outline, "east")
        if error:
            failures.append(error)
            continue
        if west[0] != east[0]:
            failures.append(f"{name} on {west[0]}, {partner} on {east[0]}")
            continue
        offset = max(abs(west[2] - east[2]), abs(west[4] - east[4]))
        worst = max(worst, offset)
        if offset > TOLERANCE_UM:
            failures.append(f"{name} spans {west[2]:.3f} to {west[4]:.3f} um, "
                            f"{partner} spans {east[2]:.3f} to {east[4]:.3f} um")
            continue
        pairs += 1
    return pairs, worst, failures


def main():
    parser = argparse.ArgumentParser(
        description="Check that every chip-sum output on the east edge faces its input on the west edge.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--lef", help="abstract of the block")
    source.add_argument("--def", dest="def_file", help="layout of the block")
    parser.add_argument("--top", default="nene_edch")
    parser.add_argument("--inputs", default="cs_in_")
    parser.add_argument("--outputs", default="cs_out_")
    arguments = parser.parse_args()

    path = arguments.lef or arguments.def_file
    try:
        if arguments.lef:
            outline, pins = read_lef(arguments.lef, arguments.top)
        else:
            outline, pins = read_def(arguments.def_file)
    except (OSError, ValueError, ReadError) as error:
        print(f"FAIL abutment: {error}")
        return 1

    pairs, worst, failures = check(outline, pins, arguments.inputs, arguments.outputs)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{path}: outline {outline[2] - outline[0]:.2f} by {outline[3] - outline[1]:.2f} um, "
          f"{pairs} facing pairs, largest offset {worst * 1000:.1f} nm")
    if failures:
        print(f"FAIL abutment: {len(failures)} faults")
        return 1
    print("PASS abutment")
    return 0


if __name__ == "__main__":
    sys.exit(main())
