#!/usr/bin/env python3
"""Prints an entry of the design's JSON, a list one item a line (files, macros, bench.files, bench.plusargs)."""

import json
import sys

value = json.load(open(sys.argv[1]))
for key in sys.argv[2].split("."):
    value = value[key]
print("\n".join(value) if isinstance(value, list) else value)
