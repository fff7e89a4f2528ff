#!/usr/bin/env python3
import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
TABLES = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")


def main():
    parser = argparse.ArgumentParser(
        description="Write a copy of a timing model with the arcs of one type at one pin shifted.")
    parser.add_argument("liberty")
    parser.add_argument("output")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing-type", required=True, help="such as setup_rising or rising_edge")
    parser.add_argument("--add-ns", type=float, required=True)
    arguments = parser.parse_args()

    depth = 0
    pin_depth = None
    timing_depth = None
    timing_type = None
    table_depth = None
    edited = 0
    with open(arguments.liberty) as source, open(arguments.output, "w") as target:
        for line in source:
            if pin_depth is None and re.match(rf'\s*pin\s*\(\s*"?{re.escape(arguments.pin)}"?\s*\)', line):
                pin_depth = depth
            opened = re.match(r"\s*(\w+)\s*\(", line)
            if pin_depth is not None and opened and opened.group(1) == "timing":
                timing_depth, timing_type = depth, None
            found = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
            if timing_depth is not None and found:
                timing_type = found.group(1)
            if timing_type == arguments.timing_type and opened and opened.group(1) in TABLES:
                table_depth = depth
            if table_depth is not None and '"' in line:
                shifted = re.sub(r'"[^"]*"', lambda text: NUMBER.sub(
                    lambda number: f"{float(number.group()) + arguments.add_ns:.5f}", text.group()), line)
                edited += shifted != line
                line = shifted
            depth += line.count("{") - line.count("}")
            if table_depth is not None and depth <= table_depth:
                table_depth = None
            if timing_depth is not None and depth <= timing_depth:
                timing_depth, timing_type = None, None
            if pin_depth is not None and depth <= pin_depth:
                pin_depth = None
            target.write(line)
    if edited == 0:
        print(f"edit_liberty: no {arguments.timing_type} table of {arguments.pin} in {arguments.liberty}")
        return 1
    print(f"edit_liberty: {edited} rows of {arguments.timing_type} at {arguments.pin} shifted by {arguments.add_ns} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
