#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one pin of one instance tied to a constant.")
    parser.add_argument("netlist")
    parser.add_argument("instance")
    parser.add_argument("pin")
    parser.add_argument("value", help="a constant such as 1'b0")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # The instance name is written escaped when it holds other characters than a plain identifier
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", args.instance):
        name = re.escape(args.instance) + r"\s*\("
    else:
        name = re.escape("\\" + args.instance) + r"\s+\("
    start = re.search(r"\s" + name, text)
    if start is None:
        sys.exit(f"{args.netlist}: no instance {args.instance}")
    end = text.index(";", start.end())
    body = text[start.end():end]
    changed, count = re.subn(r"\." + re.escape(args.pin) + r"\s*\([^()]*\)", f".{args.pin}({args.value})", body, count=1)
    if count != 1:
        sys.exit(f"{args.netlist}: instance {args.instance} has no pin {args.pin}")

    with open(args.output, "w") as handle:
        handle.write(text[:start.end()] + changed + text[end:])
    print(f"{args.instance}/{args.pin} tied to {args.value}")


if __name__ == "__main__":
    main()
