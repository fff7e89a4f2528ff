#!/usr/bin/env python3
"""Cells of a flat netlist by the RTL module that holds them, buffers and ties aside."""

import argparse
import collections
import re
import sys

CELL_LINE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "logic", "reg", "assign", "always", "always_ff",
            "always_comb", "always_latch", "initial", "endmodule", "begin", "end", "if", "else", "for", "case"}


def read_hierarchy(path):
    """{module: [(instance, child)]} of every module of a netlist that keeps the hierarchy."""
    children = {}
    module = None
    for line in open(path):
        found = re.match(r"^\s*module\s+(\w+)", line)
        if found:
            module = found[1]
            children[module] = []
            continue
        found = CELL_LINE.match(line)
        if module and found and found[1] not in KEYWORDS:
            children[module].append((found[2].lstrip("\\"), found[1]))
    return children


def paths(children, top):
    """{instance path: module} for every module instance under the top."""
    found = {"": top}
    stack = [("", top)]
    while stack:
        prefix, module = stack.pop()
        for instance, child in children.get(module, []):
            if child in children:
                path = f"{prefix}.{instance}" if prefix else instance
                found[path] = child
                stack.append((path, child))
    return found


def kind(cell):
    if cell.startswith("RM_"):
        return "macro"
    if re.match(r"sg13g2_(buf|dlygate|dlymux)", cell):
        return "buffer"
    if cell.startswith("sg13g2_tie"):
        return "tie"
    if re.match(r"sg13g2_s?dfr|sg13g2_dl[lh]", cell):
        return "register"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--hierarchy", required=True, help="the elaborated RTL with its hierarchy kept")
    parser.add_argument("--netlist", required=True, help="the flat synthesized netlist")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    children = read_hierarchy(args.hierarchy)
    if args.top not in children:
        sys.exit(f"{args.hierarchy} has no module {args.top}")
    instances = paths(children, args.top)
    prefixes = sorted((path for path in instances if path), key=len, reverse=True)

    counts = collections.defaultdict(collections.Counter)
    unparsed = 0
    in_top = False
    for line in open(args.netlist):
        if re.match(rf"^\s*module\s+{re.escape(args.top)}\b", line):
            in_top = True
            continue
        if not in_top:
            continue
        found = CELL_LINE.match(line)
        if not found or found[1] in KEYWORDS:
            continue
        cell, name = found[1], found[2].lstrip("\\")
        if not cell.startswith(("sg13g2_", "RM_")):
            unparsed += 1
            continue
        owner = next((path for path in prefixes if name.startswith(path + ".")), "")
        counts[instances[owner]][kind(cell)] += 1
    if unparsed:
        sys.exit(f"{unparsed} cells of the netlist are of no known library")

    modules = collections.Counter(instances.values())
    total = collections.Counter()
    print(f"{'module':<28} {'copies':>6} {'logic cells':>12} {'registers':>10} {'buffers':>8} {'ties':>5} {'macros':>7}")
    for module in sorted(counts, key=lambda name: -counts[name]["logic"] - counts[name]["register"]):
        row = counts[module]
        total.update(row)
        logic = row["logic"] + row["register"]
        print(f"{module:<28} {modules[module]:>6} {logic:>12} {row['register']:>10} {row['buffer']:>8} {row['tie']:>5} {row['macro']:>7}")
    logic = total["logic"] + total["register"]
    print(f"{'total':<28} {'':>6} {logic:>12} {total['register']:>10} {total['buffer']:>8} {total['tie']:>5} {total['macro']:>7}")


if __name__ == "__main__":
    main()
