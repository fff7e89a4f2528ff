#!/usr/bin/env python3
"""Writes a flat netlist with one output port turned into an inner wire, for the equivalence job."""

import re
import sys

port, path = sys.argv[1], sys.argv[2]
text = open(path).read()

header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"{path}: no module header")
names = [name.strip() for name in header[1].split(",")]
if names.count(port) != 1:
    sys.exit(f"{path}: the header names {port} {names.count(port)} times")
kept = ",".join(f"\n    {name}" for name in names if name != port)
text = text[:header.start(1)] + kept + text[header.end(1):]

text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", rf"\1wire\2{port};", text, flags=re.M)
if count != 1:
    sys.exit(f"{path}: {count} output declarations of {port}")
sys.stdout.write(text)
