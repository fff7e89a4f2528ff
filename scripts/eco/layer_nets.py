import argparse
import re

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--above", required=True, choices=LAYERS)
    args = parser.parse_args()
    high = set(LAYERS[LAYERS.index(args.above) + 1:])

    # Nets with a wire on any layer above the given one
    section = False
    name = None
    found = []
    with open(args.def_file) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("NETS "):
                section = True
                continue
            if text.startswith("END NETS"):
                break
            if not section:
                continue
            if text.startswith("- "):
                name = text.split()[1]
            match = re.match(r"(?:\+ ROUTED|NEW)\s+(\S+)", text)
            if match and match.group(1) in high and (not found or found[-1] != name):
                found.append(name)
    print("\n".join(found))


if __name__ == "__main__":
    main()
