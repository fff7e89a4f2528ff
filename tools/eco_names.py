#!/usr/bin/env python3
"""Writes the two netlists of a register-by-register comparison of a metal-only ECO with the resynthesized RTL."""

# The resynthesized netlist's new registers and clock gates take the names of
# the spare cells that stand for them (the names file of scripts/eco/spare_map.py),
# so that the checker pairs them by name. The ECO netlist loses the spare flops
# and gates that the change file leaves unused, and their outputs read 0: with
# scan_en held at 0 they reach nothing that is compared, but the checker cannot
# pair them with anything.

import re
import sys

golden_path, candidate_path, change_path, names_path, golden_out, candidate_out = sys.argv[1:7]
used = set(re.findall(r"^connect (spare_\w+) ", open(change_path).read(), re.M))

# GOLDEN
golden = open(golden_path).read()
renamed = 0
for line in open(names_path):
    words = line.split()
    if len(words) != 2:
        continue
    old, new = words
    name = old if re.fullmatch(r"[A-Za-z_]\w*", old) else "\\" + old + " "
    found = len(re.findall(re.escape(name) + r"\s*\(", golden))
    if found != 1:
        sys.exit(f"{golden_path}: instance {old} found {found} times")
    golden = re.sub(re.escape(name) + r"(?=\s*\()", new + " ", golden, count=1)
    renamed += 1
open(golden_out, "w").write(golden)

# CANDIDATE
candidate = open(candidate_path).read()
cell = re.compile(r"\n\s*(sg13g2_sdfrbp_\d|sg13g2_slgcp_1) (spare_\w+) \((.*?)\);", re.S)
ties = []
removed = 0


def strip(match):
    global removed
    if match[2] in used:
        return match[0]
    pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)", match[3]))
    for pin in ("Q", "Q_N", "GCLK"):
        if pin in pins:
            ties.append(f"  assign {pins[pin]} = 1'b0;")
    removed += 1
    return ""


candidate = cell.sub(strip, candidate)
end = candidate.rindex("endmodule")
candidate = candidate[:end] + "\n".join(ties) + "\n" + candidate[end:]
open(candidate_out, "w").write(candidate)
print(f"{renamed} registers and gates named as their spare cells; {removed} unused spare flops and gates taken out")
