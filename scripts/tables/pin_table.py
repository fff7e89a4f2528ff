#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "abut"))
from check_abutment import ReadError, read_def  # noqa: E402

from rst import list_table, write_table  # noqa: E402

BIT = re.compile(r"^(.*)\[(\d+)\]$")


def read_budgets(sdc):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "budgets.tcl")
    result = subprocess.run(["tclsh", script, sdc], capture_output=True, text=True)
    if result.returncode != 0:
        raise ReadError(f"{sdc}: {result.stderr.strip()}")
    budgets = []
    clocks = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if words[0] in ("input", "output") and len(words) == 5:
            budgets.append((words[0], words[1], words[2], words[3], float(words[4])))
        elif words[0] == "clock" and len(words) == 4:
            clocks[words[3]] = words[1]
        elif words[0] != "case":
            raise ReadError(f"{sdc}: unexpected line from the budget reader: {line}")
    return budgets, clocks


# Port patterns of the constraints know only * and ?, and take brackets as
# they stand.
def matches(name, pattern):
    expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.fullmatch(expression, name) is not None


def budget_of(port, budgets):
    found = {}
    for direction, pattern, clock, bound, delay in budgets:
        if matches(port, pattern):
            found[bound] = (direction, clock, delay)
    if "max" not in found:
        return None
    direction, clock, delay = found["max"]
    return f"{direction} {delay:g} ns, {clock}"


def edge_of(box, outline):
    x1, y1, x2, y2 = outline
    if abs(box[1] - x1) < 1e-3:
        return "west", box[2], box[4]
    if abs(box[3] - x2) < 1e-3:
        return "east", box[2], box[4]
    if abs(box[4] - y2) < 1e-3:
        return "north", box[1], box[3]
    if abs(box[2] - y1) < 1e-3:
        return "south", box[1], box[3]
    raise ReadError(f"a pin shape at {box[1:]} lies on no edge")


def main():
    parser = argparse.ArgumentParser(description="Write the pin table of the routed layout.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sdc", required=True, help="constraints of the functional mode")
    parser.add_argument("--output", required=True)
    parser.add_argument("--generator", required=True)
    arguments = parser.parse_args()

    try:
        outline, pins = read_def(arguments.def_file)
        budgets, clocks = read_budgets(arguments.sdc)
    except (OSError, ReadError) as error:
        print(f"pin table: {error}")
        return 1

    groups = {}
    for name, shapes in pins.items():
        if not shapes:
            continue
        if len(shapes) != 1:
            print(f"pin table: {name} has {len(shapes)} shapes")
            return 1
        try:
            edge, low, high = edge_of(shapes[0], outline)
        except ReadError as error:
            print(f"pin table: {name}: {error}")
            return 1
        found = BIT.match(name)
        base, bit = (found.group(1), int(found.group(2))) if found else (name, None)
        budget = "clock" if name in clocks else budget_of(name, budgets)
        if budget is None:
            budget = "bounded delay" if name.endswith("_rst_n") else "none"
        groups.setdefault(base, []).append((bit, edge, shapes[0][0], (low + high) / 2, budget))

    rows = []
    for base, members in groups.items():
        parts = {}
        for bit, edge, layer, position, budget in members:
            parts.setdefault((edge, layer, budget), []).append((bit, position))
        for (edge, layer, budget), part in parts.items():
            bits = [bit for bit, _ in part]
            if bits == [None]:
                label = base
            elif len(bits) == 1:
                label = f"{base}[{bits[0]}]"
            else:
                label = f"{base}[{max(bits)}:{min(bits)}]"
            positions = [position for _, position in part]
            text = (f"{positions[0]:.2f}" if len(positions) == 1
                    else f"{min(positions):.2f} to {max(positions):.2f}")
            rows.append((edge, min(positions), label, layer, text, budget))

    order = {"north": 0, "west": 1, "east": 2, "south": 3}
    rows.sort(key=lambda row: (order[row[0]], row[1]))
    table = list_table("Pins of the routed layout", ["port", "edge", "layer", "position (um)", "budget"],
                       [[f"``{row[2]}``", row[0], row[3], row[4], row[5]] for row in rows],
                       widths=[28, 8, 10, 22, 20])
    note = ("Positions run along the edge from the lower left corner of the die, "
            f"which is {outline[2] - outline[0]:.2f} by {outline[3] - outline[1]:.2f} um. "
            "A budget is the external delay of the functional mode against the clock's mean arrival.")
    write_table(arguments.output, arguments.generator, note, table)
    print(f"pin table: {len(rows)} ports and buses written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
