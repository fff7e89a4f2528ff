#!/usr/bin/env python3
import argparse
import bisect
import fnmatch
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
from trace_chains import parse_liberty  # noqa: E402

KINDS = ("setup", "hold", "output_max", "output_min")


class ModelError(Exception):
    pass


# TABLES

def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    share = (point - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


def table_value(table, templates, point):
    template = templates.get(table.args[0] if table.args else "")
    values = table.attributes.get("values")
    if values is None:
        raise ModelError(f"table {table.kind} has no values")
    rows = [numbers(row) for row in values]
    if table.args and table.args[0] == "scalar":
        return rows[0][0]
    if template is None:
        raise ModelError(f"table {table.kind} uses the unknown template {table.args}")
    variables = [template.attributes.get(f"variable_{number}") for number in (1, 2)]
    axes = [numbers((table.attributes.get(f"index_{number}") or template.attributes.get(f"index_{number}")
                     or [""])[0]) for number in (1, 2)]
    for variable in variables:
        if variable is not None and variable not in point:
            raise ModelError(f"table {table.kind} depends on {variable}, which this check does not set")
    if variables[1] is None:
        return interpolate(axes[0], rows[0], point[variables[0]])
    column = [interpolate(axes[1], row, point[variables[1]]) for row in rows]
    return interpolate(axes[0], column, point[variables[0]])


# MODEL

def read_model(path, load):
    root = parse_liberty(path)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ModelError(f"{path}: {len(libraries)} libraries")
    library = libraries[0]
    if library.attributes.get("time_unit") != "1ns":
        raise ModelError(f"{path}: time unit {library.attributes.get('time_unit')}, not 1ns")
    templates = {group.args[0]: group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise ModelError(f"{path}: {len(cells)} cells")

    # Ports switch ideally and outputs drive the constraints' load.
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
             "input_net_transition": 0.0, "total_output_net_capacitance": load}
    pins = list(cells[0].children("pin"))
    for bus in cells[0].children("bus"):
        pins += bus.children("pin")

    arcs = {}
    for pin in pins:
        name = pin.args[0]
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type")
            clock = timing.attributes.get("related_pin")
            if kind in ("setup_rising", "hold_rising"):
                tables = timing.children("rise_constraint") + timing.children("fall_constraint")
                bound = "setup" if kind == "setup_rising" else "hold"
                value = max(table_value(table, templates, point) for table in tables)
            elif kind == "rising_edge":
                tables = timing.children("cell_rise") + timing.children("cell_fall")
                delays = [table_value(table, templates, point) for table in tables]
                if "sdf_cond" in timing.attributes:
                    bound, value = "output_min", min(delays)
                else:
                    bound, value = "output_max", max(delays)
            elif kind in ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
                continue
            else:
                raise ModelError(f"{path}: pin {name} has a timing group of type {kind}, which this check does not read")
            if not tables:
                raise ModelError(f"{path}: pin {name}, {kind} to {clock}, has no table")
            key = (name, bound, clock)
            arcs[key] = max(arcs.get(key, value), value) if bound != "output_min" else min(arcs.get(key, value), value)
    return arcs


# TIMING RUN

def read_timing(path):
    found = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.split()
            if len(words) != 4 or words[1] not in KINDS:
                raise ModelError(f"{path}:{number}: unparsed line: {line.strip()}")
            found[(words[0], words[1], words[2])] = float(words[3])
    if not found:
        raise ModelError(f"{path}: no port timing")
    return found


# COMPARISON

def main():
    parser = argparse.ArgumentParser(
        description="Compare a timing model's port constraints and delays with a timing run of the layout.")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--timing", required=True, help="port timing of the routed layout")
    parser.add_argument("--groups", required=True, help="port groups, as patterns separated by blanks")
    parser.add_argument("--load-pf", type=float, required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--tolerance-pct", type=float, required=True)
    arguments = parser.parse_args()

    try:
        model = read_model(arguments.liberty, arguments.load_pf)
        timing = read_timing(arguments.timing)
    except (OSError, ValueError, ModelError) as error:
        print(f"FAIL liberty: {error}")
        return 1

    groups = arguments.groups.split()
    failures = []
    for key in sorted(set(model) | set(timing)):
        if not any(fnmatch.fnmatchcase(key[0], group) for group in groups):
            failures.append(f"{key[0]} {key[1]} to {key[2]}: the port is in no group")
    print(f"{'group':<12} {'kind':<11} {'clock':<9} {'ports':>5} {'model':>8} {'timing':>8} {'worst':>8}")
    for group in groups:
        seen = False
        for kind in KINDS:
            keys = sorted(key for key in set(model) | set(timing)
                          if key[1] == kind and fnmatch.fnmatchcase(key[0], group))
            for clock in sorted({key[2] for key in keys}):
                ports = [key for key in keys if key[2] == clock]
                worst = None
                for key in ports:
                    if key not in model:
                        failures.append(f"{key[0]}: {kind} to {clock} is timed in the layout but missing from the model")
                        continue
                    if key not in timing:
                        failures.append(f"{key[0]}: {kind} to {clock} is in the model but not timed in the layout")
                        continue
                    difference = model[key] - timing[key]
                    allowed = max(arguments.tolerance_ps / 1000, arguments.tolerance_pct / 100 * abs(timing[key]))
                    if abs(difference) > allowed:
                        failures.append(f"{key[0]}: {kind} to {clock}, model {model[key]:.4f} ns, "
                                        f"layout {timing[key]:.4f} ns")
                    if worst is None or abs(difference) > abs(worst[0]):
                        worst = (difference, key)
                if worst is None:
                    continue
                seen = True
                key = worst[1]
                print(f"{group:<12} {kind:<11} {clock:<9} {len(ports):>5} {model[key]:8.4f} {timing[key]:8.4f} "
                      f"{worst[0] * 1000:+7.1f}p")
        if not seen:
            failures.append(f"{group}: no port of the group is in both the model and the timing run")

    for failure in failures:
        print(f"FAIL {failure}")
    name = os.path.basename(arguments.liberty)
    if failures:
        print(f"FAIL liberty {name}: {len(failures)} differences or gaps")
        return 1
    print(f"PASS liberty {name}: within {arguments.tolerance_ps:g} ps or {arguments.tolerance_pct:g}% at every port")
    return 0


if __name__ == "__main__":
    sys.exit(main())
