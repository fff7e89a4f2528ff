import argparse
import re
import sys
from collections import Counter, defaultdict

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_def(path):
    """Connections and routing of every net, and the special nets' text."""
    nets = {}
    special = []
    section = None
    name = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("SPECIALNETS "):
                section = "special"
                continue
            if text.startswith("END NETS") or text.startswith("END SPECIALNETS"):
                section = None
                continue
            if section == "special":
                special.append(text)
            elif section == "nets":
                if text.startswith("- "):
                    name = text.split()[1]
                    nets[name] = {"pins": set(), "wires": []}
                    text = text[2 + len(name):]
                if name is None:
                    continue
                if "ROUTED" in text or text.startswith("NEW") or nets[name]["wires"] and not text.startswith("+"):
                    nets[name]["wires"].append(text.rstrip(";").strip())
                else:
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                        nets[name]["pins"].add((instance, pin))
    return nets, special


def wire_layers(wires, dbu):
    """Length in um on each layer, and the vias, of a net's routing."""
    lengths = Counter()
    vias = Counter()
    for statement in wires:
        words = statement.replace("+ ROUTED", "").replace("NEW", "").split()
        if not words or "RECT" in words:
            continue
        layer = words[0]
        points = [(int(x) if x != "*" else None, int(y) if y != "*" else None) for x, y in POINT.findall(statement)]
        last = None
        for x, y in points:
            if last is not None:
                x = last[0] if x is None else x
                y = last[1] if y is None else y
                lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / dbu
            last = (x, y)
        tail = statement.split(")")[-1].split()
        if tail and not tail[0].startswith("(") and tail[0] not in ("RECT",):
            vias[tail[0]] += 1
    return lengths, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--touched", required=True, help="nets the change touched, one a line")
    parser.add_argument("--dbu", type=int, default=1000)
    args = parser.parse_args()

    released, released_special = read_def(args.released)
    changed, changed_special = read_def(args.changed)
    with open(args.touched) as stream:
        touched = set(stream.read().split())
    failures = []

    # CONNECTIONS
    # Only the touched nets may gain or lose a pin, appear or go.
    connected = [name for name in set(released) | set(changed)
                 if released.get(name, {"pins": set()})["pins"] != changed.get(name, {"pins": set()})["pins"]]
    # A net that is gone lost every pin to the change, so its pins must now
    # sit on touched nets.
    pin_nets = {pin: name for name, net in changed.items() for pin in net["pins"]}
    gone = [name for name in set(released) - set(changed)
            if all(pin_nets.get(pin) in touched for pin in released[name]["pins"])]
    outside = sorted(name for name in connected if name not in touched and name not in gone)
    for name in outside:
        failures.append("net %s changed its pins but is not in the change" % name)

    # ROUTING
    rerouted = sorted(name for name in set(released) & set(changed)
                      if released[name]["wires"] != changed[name]["wires"])
    moved = [name for name in rerouted if name not in touched]
    layers = Counter()
    vias = Counter()
    moved_layers = Counter()
    for name in touched:
        if name in changed:
            lengths, counts = wire_layers(changed[name]["wires"], args.dbu)
            layers.update(lengths)
            vias.update(counts)
    for name in moved:
        for layer in set(wire_layers(released[name]["wires"], args.dbu)[0]) | set(wire_layers(changed[name]["wires"], args.dbu)[0]):
            moved_layers[layer] += 1

    print("nets: %d released, %d after the change, %d new, %d gone" % (
        len(released), len(changed), len(set(changed) - set(released)), len(set(released) - set(changed))))
    print("nets with other pins: %d, all of them in the change" % len(connected) if not outside else
          "nets with other pins: %d, %d of them outside the change" % (len(connected), len(outside)))
    print("nets rerouted: %d, of them %d touched by the change and %d moved by the router" % (
        len(rerouted) + len(set(changed) - set(released)), len(touched & set(changed)), len(moved)))
    for layer, length in sorted(layers.items()):
        print("touched wires on %s: %.1f um" % (layer, length))
    for via, count in sorted(vias.items()):
        print("touched vias %s: %d" % (via, count))
    for layer, count in sorted(moved_layers.items()):
        print("moved nets with wires on %s: %d" % (layer, count))
    if moved:
        print("moved nets: %s" % " ".join(moved[:20]))
    print("special nets: %s" % ("unchanged" if released_special == changed_special else "changed"))
    if released_special != changed_special:
        failures.append("the power grid's special nets changed")
    for failure in failures:
        print("FAIL %s" % failure)
    print("nets: FAIL" if failures else "nets: PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
