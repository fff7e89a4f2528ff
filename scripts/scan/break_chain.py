#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import trace_chains


# FLOP CHOICE

def chain_flops(path, chain):
    flops = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] == str(chain):
                flops.append(words[2])
    return flops


# A flop whose functional input and scan input come from the same driver
# (through buffers and inverters of equal parity) shifts the same value with
# its scan enable tied low, so such a flop is passed over.
def differing_flop(flops, design, data_pin):
    middle = len(flops) // 2
    by_distance = sorted(range(len(flops)), key=lambda index: (abs(index - middle), index))
    for index in by_distance:
        flop = flops[index]
        cell = design.cell(flop)
        pins = design.pins[flop]
        if data_pin not in pins or cell.scan_in not in pins:
            continue
        data = design.source(pins[data_pin])
        scan = design.source(pins[cell.scan_in])
        if data != scan:
            return flop, data, scan
    return None, None, None


def describe(found):
    kind, place, inversions = found
    if kind == "pin":
        place = "/".join(place)
    return f"{kind} {place}" + (" inverted" if inversions % 2 else "")


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one pin of one instance tied to a constant.")
    parser.add_argument("netlist")
    parser.add_argument("pin")
    parser.add_argument("value", help="a constant such as 1'b0")
    parser.add_argument("output")
    parser.add_argument("--instance", help="the instance to change")
    parser.add_argument("--order", help="chained flops from the trace, one line each: chain, place, flop")
    parser.add_argument("--chain", type=int, help="the chain to take a flop from, nearest its middle")
    parser.add_argument("--data-pin", default="D",
                        help="only a flop whose scan input and this pin have different drivers is taken")
    parser.add_argument("--top")
    parser.add_argument("--liberty", action="append", default=[])
    args = parser.parse_args()

    if args.instance:
        instance = args.instance
    elif args.order is not None and args.chain is not None and args.top and args.liberty:
        flops = chain_flops(args.order, args.chain)
        if not flops:
            sys.exit(f"{args.order}: chain {args.chain} holds no flop")
        cells = trace_chains.read_cells(args.liberty)
        design = trace_chains.Design(trace_chains.NetlistReader(args.netlist).read(args.top), cells)
        instance, data, scan = differing_flop(flops, design, args.data_pin)
        if instance is None:
            sys.exit(f"chain {args.chain}: no flop has a {args.data_pin} driver apart from its scan input's")
        print(f"{instance}: {args.data_pin} from {describe(data)}, scan input from {describe(scan)}")
    else:
        sys.exit("give --instance, or --order, --chain, --top and --liberty")

    with open(args.netlist) as handle:
        text = handle.read()

    # The instance name is written escaped when it holds other characters than a plain identifier
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", instance):
        name = re.escape(instance) + r"\s*\("
    else:
        name = re.escape("\\" + instance) + r"\s+\("
    start = re.search(r"\s" + name, text)
    if start is None:
        sys.exit(f"{args.netlist}: no instance {instance}")
    end = text.index(";", start.end())
    body = text[start.end():end]
    changed, count = re.subn(r"\." + re.escape(args.pin) + r"\s*\([^()]*\)", f".{args.pin}({args.value})", body, count=1)
    if count != 1:
        sys.exit(f"{args.netlist}: instance {instance} has no pin {args.pin}")

    with open(args.output, "w") as handle:
        handle.write(text[:start.end()] + changed + text[end:])
    print(f"{instance}/{args.pin} tied to {args.value}")


if __name__ == "__main__":
    main()
