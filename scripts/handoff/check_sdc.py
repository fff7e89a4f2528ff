import argparse
import re
import sys

# A written SDC that lost the built tree reads as if the clocks were ideal at
# the chip: no set_propagated_clock, and port budgets that count from the
# clock edge instead of the mean arrival at the registers.
parser = argparse.ArgumentParser()
parser.add_argument("--clock", action="append", required=True, dest="clocks")
parser.add_argument("sdc", nargs="+")
arguments = parser.parse_args()


def commands(path):
    """(line number, text) of each command, continuation lines joined."""
    with open(path) as source:
        lines = source.read().split("\n")
    found = []
    start = None
    text = ""
    for number, line in enumerate(lines, 1):
        if start is None:
            start = number
            text = ""
        if line.endswith("\\"):
            text += line[:-1] + " "
            continue
        text += line
        if text.strip() and not text.lstrip().startswith("#"):
            found.append((start, text.strip()))
        start = None
    return found


def words(text):
    """Words of a command, with bracketed and braced groups kept whole."""
    found = []
    depth = 0
    word = ""
    for character in text:
        if character in "[{":
            depth += 1
        elif character in "]}":
            depth -= 1
            if depth < 0:
                return None
        if character.isspace() and depth == 0:
            if word:
                found.append(word)
            word = ""
        else:
            word += character
    if depth != 0:
        return None
    if word:
        found.append(word)
    return found


def clock_names(word):
    match = re.fullmatch(r"\[get_clocks \{?([^}\]]*)\}?\]", word)
    return match.group(1).split() if match else None


failures = []
for path in arguments.sdc:
    try:
        found = commands(path)
    except OSError as error:
        failures.append(f"{path} can't be read: {error}")
        continue

    # PROPAGATED CLOCKS
    propagated = set()
    for number, text in found:
        parts = words(text)
        if parts and parts[0] == "set_propagated_clock":
            for part in parts[1:]:
                names = clock_names(part)
                if names:
                    propagated.update(names)
    for clock in arguments.clocks:
        if clock not in propagated:
            print(f"FAIL {path}: {clock} is not propagated")
            failures.append(f"{path}: {clock} not propagated")

    # PORT BUDGETS
    budgets = {clock: 0 for clock in arguments.clocks}
    referenced = {clock: 0 for clock in arguments.clocks}
    for number, text in found:
        if not re.match(r"set_(input|output)_delay\s", text):
            continue
        parts = words(text)
        if parts is None or "-clock" not in parts or parts.index("-clock") + 1 >= len(parts):
            print(f"FAIL {path}:{number}: no clock read in: {text}")
            failures.append(f"{path}:{number} unparsed")
            continue
        names = clock_names(parts[parts.index("-clock") + 1])
        if not names or len(names) != 1:
            print(f"FAIL {path}:{number}: no clock read in: {text}")
            failures.append(f"{path}:{number} unparsed")
            continue
        clock = names[0]
        if clock not in budgets:
            continue
        budgets[clock] += 1
        if "-reference_pin" in parts and parts.index("-reference_pin") + 1 < len(parts) \
                and parts[parts.index("-reference_pin") + 1].startswith("[get_pins "):
            referenced[clock] += 1
        else:
            print(f"FAIL {path}:{number}: {parts[0]} {parts[-1]} counts from the edge of {clock}, with no reference pin")
            failures.append(f"{path}:{number} without reference pin")
    for clock in arguments.clocks:
        if budgets[clock] == 0:
            print(f"FAIL {path}: no port budget of {clock}")
            failures.append(f"{path}: no budget of {clock}")
        print(f"{path}: {clock}: {referenced[clock]} of {budgets[clock]} port budgets from a reference pin")

if failures:
    print(f"HANDOFF SDC FAIL: {len(failures)} faults in {len(arguments.sdc)} files")
    sys.exit(1)
print(f"HANDOFF SDC PASS: {len(arguments.sdc)} files, clocks propagated, every port budget of {', '.join(arguments.clocks)} from a reference pin")
