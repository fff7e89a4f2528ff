#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a LEF abstract with one pin moved up or down.")
    parser.add_argument("lef")
    parser.add_argument("output")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--up-um", type=float, required=True)
    arguments = parser.parse_args()

    moved = 0
    inside = False
    with open(arguments.lef) as source, open(arguments.output, "w") as target:
        for line in source:
            words = line.split()
            if words[:2] == ["PIN", arguments.pin]:
                inside = True
            elif words[:2] == ["END", arguments.pin]:
                inside = False
            elif inside and words and words[0] == "RECT":
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                indent = line[:len(line) - len(line.lstrip())]
                line = f"{indent}RECT  {x1:.3f} {y1 + arguments.up_um:.3f} {x2:.3f} {y2 + arguments.up_um:.3f} ;\n"
                moved += 1
            target.write(line)
    if moved == 0:
        print(f"move_pin: no shape of {arguments.pin} in {arguments.lef}")
        return 1
    print(f"move_pin: {moved} shapes of {arguments.pin} moved up by {arguments.up_um} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
