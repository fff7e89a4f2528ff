#!/usr/bin/env python3
import argparse
import re
import sys

# Reconnects one pin of every matching instance in a flat netlist, in place.
# Used to plant faults for the own checks, never on a build that is kept.
parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--instances", required=True, help="regular expression on the instance name, without its backslash")
parser.add_argument("--pin", required=True)
parser.add_argument("--net", required=True, help="new net or constant, such as 1'b0")
arguments = parser.parse_args()

text = open(arguments.netlist).read()
statement = re.compile(r"^(\s*\w+\s+\\?(\S+)\s*\()(.*?)\);", re.MULTILINE | re.DOTALL)
pattern = re.compile(arguments.instances)
connection = re.compile(r"\." + re.escape(arguments.pin) + r"\s*\((.*?)\)\s*(?=[,)]|$)", re.DOTALL)
changed = 0


def rewire(match):
    global changed
    head, name, body = match.group(1), match.group(2), match.group(3)
    if not pattern.fullmatch(name):
        return match.group(0)
    body, count = connection.subn(f".{arguments.pin}({arguments.net})", body, count=1)
    changed += count
    return head + body + ");"


text = statement.sub(rewire, text)
if changed == 0:
    sys.exit(f"set_pin: no instance matching {arguments.instances} has pin {arguments.pin}")
open(arguments.netlist, "w").write(text)
print(f"set_pin: {changed} pins {arguments.pin} reconnected to {arguments.net}")
