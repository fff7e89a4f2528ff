#!/usr/bin/env python3
import argparse
import re
import sys

RESET_BRANCH = re.compile(r"^\s*if\s*\(\s*!\s*rst_n\s*\)\s*begin\b")
WORDS = re.compile(r"\b(begin|end)\b")


# Removes every assignment to the register inside an `if (!rst_n)` branch
def drop_reset(lines, register):
    assignment = re.compile(r"^\s*" + re.escape(register) + r"(\s*\[[^\]]*\])?\s*<=")
    kept = []
    removed = []
    depth = 0
    for number, line in enumerate(lines, start=1):
        if depth == 0 and RESET_BRANCH.match(line):
            depth = 1
            kept.append(line)
            continue
        if depth > 0:
            if assignment.match(line):
                removed.append(number)
                continue
            for word in WORDS.findall(line.split("//")[0]):
                depth += 1 if word == "begin" else -1
                if depth == 0:
                    break
        kept.append(line)
    return kept, removed


def main():
    parser = argparse.ArgumentParser(description="Copy an RTL file with the reset of one register taken out.")
    parser.add_argument("source")
    parser.add_argument("register")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.readlines()
    kept, removed = drop_reset(lines, args.register)
    # A copy with nothing removed would pass the check and prove nothing
    if not removed:
        sys.exit(f"{args.source}: no reset assignment to {args.register}")
    with open(args.output, "w") as handle:
        handle.writelines(kept)
    print(f"{args.source}: reset of {args.register} removed at line {', '.join(map(str, removed))}")


if __name__ == "__main__":
    main()
