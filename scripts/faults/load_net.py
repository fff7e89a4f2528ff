#!/usr/bin/env python3
import argparse
import re
import sys

# Adds a grounded capacitance to the net on one pin of one instance, in a
# SPEF file, in place. Used to plant faults for the own checks.
parser = argparse.ArgumentParser()
parser.add_argument("spef")
parser.add_argument("--netlist", required=True, help="flat netlist that names the pin's net")
parser.add_argument("--instance", required=True, help="instance name, without its backslash")
parser.add_argument("--pin", required=True)
parser.add_argument("--picofarads", type=float, required=True)
arguments = parser.parse_args()

netlist = open(arguments.netlist).read()
found = re.search(r"\\?" + re.escape(arguments.instance) + r"\s*\((.*?)\);", netlist, re.DOTALL)
if not found:
    sys.exit(f"load_net: no instance {arguments.instance}")
pin = re.search(r"\." + re.escape(arguments.pin) + r"\s*\(\s*(\\?\S+?)\s*\)", found.group(1))
if not pin:
    sys.exit(f"load_net: {arguments.instance} has no pin {arguments.pin}")
net = pin.group(1).lstrip("\\")

lines = open(arguments.spef).read().split("\n")
names = {}
for line in lines:
    mapped = re.match(r"^(\*\d+)\s+(\S+)$", line)
    if mapped:
        names[mapped.group(2).replace("\\", "")] = mapped.group(1)
key = names.get(net, net)
for number, line in enumerate(lines):
    if line.split()[:2] == ["*D_NET", key]:
        break
else:
    sys.exit(f"load_net: net {net} ({key}) not in {arguments.spef}")
for cap in range(number, len(lines)):
    if lines[cap].startswith("*CAP"):
        break
else:
    sys.exit(f"load_net: net {net} has no *CAP section")
first = lines[cap + 1].split()
if len(first) != 3:
    sys.exit(f"load_net: unexpected capacitance line '{lines[cap + 1]}'")
first[2] = f"{float(first[2]) + arguments.picofarads:g}"
lines[cap + 1] = " ".join(first)
total = lines[number].split()
total[2] = f"{float(total[2]) + arguments.picofarads:g}"
lines[number] = " ".join(total)
open(arguments.spef, "w").write("\n".join(lines))
print(f"load_net: {arguments.picofarads} pF added to {net} ({key})")
