#!/usr/bin/env python3
"""Maps a gate netlist of spare-cell kinds onto the spare cells of a routed DEF and writes a change file."""

import argparse
import math
import random
import re
import sys
from collections import defaultdict

KINDS = {"sg13g2_inv_2": "inv", "sg13g2_nand2_1": "nand", "sg13g2_nor2_1": "nor", "sg13g2_mux2_1": "mux"}
OUTPUT_PIN = {"inv": "Y", "nand": "Y", "nor": "Y", "mux": "X"}

# Longest estimated net that each driver may take for a slew well inside the
# block's rule at the slow corner (0.8 ns against 1.2). Taken from the Liberty
# tables with 0.17 fF/um, and for the spare flops from the extracted ECO 1
# layout, where a flop output on 570 um of wire reached 1.06 ns. A branch added
# to an existing net ("fixed") is held shorter, as that net's driver already
# has its own load.
LIMIT_UM = {"inv": 1000.0, "nand": 550.0, "mux": 550.0, "nor": 300.0, "flop": 400.0, "fixed": 350.0}
MAX_FANOUT = 8
GROUP_COST_UM = 300.0
# A group gate joins a clock net only this close, as the clock slew rule at
# the typical corner leaves a leaf little room
MAX_CLOCK_UM = 150.0
STARTS = 8
DETOUR = 1.15


def fail(message):
    sys.exit(f"spare_map: {message}")


# LIBRARY PINS
def read_lef(path):
    sizes = {}
    outputs = defaultdict(set)
    inputs = defaultdict(set)
    macro = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "DIRECTION" and macro and pin:
            (outputs if words[1] == "OUTPUT" else inputs)[macro].add(pin)
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            macro = None
    return sizes, outputs, inputs


# LAYOUT
def read_def(path, sizes):
    units = 1000.0
    cells = {}
    nets = {}
    pin_net = {}
    section = None
    current = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            name, master = words[1], words[2]
            if "(" in words:
                at = words.index("(")
                width, height = sizes.get(master, (0.0, 0.0))
                orient = words[at + 4]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x = float(words[at + 1]) / units + width / 2
                y = float(words[at + 2]) / units + height / 2
                cells[name] = (master, x, y)
        elif section == "NETS":
            if words[0] == "-":
                current = words[1]
                nets[current] = []
                words = words[2:]
            if current is None:
                continue
            index = 0
            while index < len(words):
                if words[index] == "+" or words[index] == ";":
                    current = None
                    break
                if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                    inst, pin = words[index + 1], words[index + 2]
                    nets[current].append((inst, pin))
                    pin_net[(inst, pin)] = current
                    index += 4
                else:
                    index += 1
    return cells, nets, pin_net


# GATE NETLIST
def read_netlist(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"{path}: no module")
    body = module[3]
    inputs, outputs = [], []
    for direction, names in re.findall(r"\b(input|output)\s+([^;]+);", body):
        if "[" in names:
            fail(f"{path}: buses are not read, write one port a bit: {names}")
        (inputs if direction == "input" else outputs).extend(name.strip() for name in names.split(","))
    gates = []
    for master, name, pins in re.findall(r"\b(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", body, re.S):
        if master not in KINDS:
            fail(f"{path}: cell {name} is a {master}, which no spare cell is")
        connections = dict(re.findall(r"\.(\w+)\s*\(\s*([^()\s]+)\s*\)", pins))
        gates.append({"name": name, "kind": KINDS[master], "pins": connections})
    assigns = {}
    for left, right in re.findall(r"\bassign\s+(\S+)\s*=\s*([^;]+);", body):
        assigns[left] = right.strip()
    return inputs, outputs, gates, assigns


# SPECIFICATION
def read_spec(path):
    spec = {"inputs": {}, "outputs": {}, "flops": [], "labels": {}}
    for number, line in enumerate(open(path), 1):
        label = ""
        if "|" in line:
            line, label = line.split("|", 1)
            label = label.strip()
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "input" and len(words) == 3:
            spec["inputs"][words[1]] = words[2]
        elif words[0] == "output" and len(words) >= 3:
            spec["outputs"][words[1]] = words[2:]
            spec["labels"][words[1]] = label
        elif words[0] == "flop" and len(words) >= 2:
            flop = {"name": words[1], "label": label, "enable": "high"}
            for word in words[2:]:
                if "=" not in word:
                    fail(f"{path}:{number}: '{word}' is no key=value")
                key, value = word.split("=", 1)
                flop[key] = value
            for key in ("d", "q", "clock", "reset"):
                if key not in flop:
                    fail(f"{path}:{number}: flop {words[1]} has no {key}=")
            spec["flops"].append(flop)
        else:
            fail(f"{path}:{number}: unread line")
    return spec


def layout_name(name, cells):
    if name in cells:
        return name
    escaped = re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)
    if escaped in cells:
        return escaped
    fail(f"no instance {name} in the layout")


def split_ref(ref, cells):
    inst, pin = ref.rsplit("/", 1)
    return layout_name(inst, cells), pin


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spec", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--header", default="")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--moves", type=int, default=80000)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report")
    parser.add_argument("--names", help="writes each new register and clock gate of the RTL with the spare cell that stands for it")
    args = parser.parse_args()

    sizes, lib_outputs, lib_inputs = read_lef(args.lef)
    cells, nets, pin_net = read_def(args.def_file, sizes)
    inputs, outputs, gates, assigns = read_netlist(args.netlist)
    spec = read_spec(args.spec)

    def pin_position(inst):
        return cells[inst][1], cells[inst][2]

    # SPARE SLOTS
    slots = defaultdict(list)
    flop_slots = defaultdict(list)
    for name, (master, x, y) in cells.items():
        match = re.fullmatch(r"spare_(\w+?)_(inv|nand|nor|mux|flop)_(\d+)", name)
        if not match:
            continue
        group, kind = match[1], match[2]
        if kind == "flop":
            flop_slots[group].append(name)
        else:
            slots[kind].append(name)
    for kind in slots:
        slots[kind].sort()
    groups = sorted(flop_slots)
    for group in groups:
        flop_slots[group].sort()

    # PORTS
    known = set(inputs) | set(outputs)
    flop_ports = set()
    for flop in spec["flops"]:
        flop_ports |= {flop["q"]} | ({flop["qn"]} if "qn" in flop else set())
        if "/" not in flop["d"]:
            flop_ports.add(flop["d"])
        if flop["enable"] != "high" and "/" not in flop["enable"]:
            flop_ports.add(flop["enable"])
    for port in inputs:
        if port not in spec["inputs"] and port not in flop_ports:
            fail(f"input {port} has no source in {args.spec}")
    for port in outputs:
        if port not in spec["outputs"] and port not in flop_ports:
            fail(f"output {port} has no load in {args.spec}")
    for port in list(spec["inputs"]) + list(spec["outputs"]):
        if port not in known:
            fail(f"{args.spec} names {port}, which the netlist lacks")

    # Input ports read the net on the pin given; an unknown pin is an error
    sources = {}
    for port, ref in spec["inputs"].items():
        inst, pin = split_ref(ref, cells)
        if (inst, pin) not in pin_net:
            fail(f"input {port}: pin {inst}/{pin} is on no net")
        sources[port] = (inst, pin)
    sinks = {}
    for port, refs in spec["outputs"].items():
        sinks[port] = []
        for ref in refs:
            inst, pin = split_ref(ref, cells)
            if pin not in lib_inputs[cells[inst][0]]:
                fail(f"output {port}: {inst} has no input pin {pin}")
            sinks[port].append((inst, pin))

    def net_box(net):
        points = [pin_position(inst) for inst, _ in nets[net] if inst in cells]
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        return min(xs), min(ys), max(xs), max(ys)

    def box_distance(point, box):
        x, y = point
        return max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3])

    # NODES AND NETS
    # A node is a gate or a new register; each net lists its driver and loads
    # as nodes or fixed points.
    nodes = []
    for gate in gates:
        nodes.append({"name": gate["name"], "kind": gate["kind"], "gate": gate})
    flop_base = len(nodes)
    for flop in spec["flops"]:
        nodes.append({"name": flop["name"], "kind": "flop", "flop": flop})

    net_terms = defaultdict(lambda: {"driver": None, "loads": [], "fixed": [], "driver_kind": None})
    port_of_flop_q = {flop["q"]: flop_base + i for i, flop in enumerate(spec["flops"])}
    port_of_flop_qn = {flop["qn"]: flop_base + i for i, flop in enumerate(spec["flops"]) if "qn" in flop}
    port_of_flop_d = {flop["d"]: flop_base + i for i, flop in enumerate(spec["flops"]) if "/" not in flop["d"]}
    port_of_enable = defaultdict(list)
    for i, flop in enumerate(spec["flops"]):
        if flop["enable"] != "high" and "/" not in flop["enable"]:
            port_of_enable[flop["enable"]].append(flop_base + i)

    def resolve(net):
        seen = set()
        while net in assigns and net not in seen:
            seen.add(net)
            net = assigns[net]
        return net

    for index, gate in enumerate(gates):
        for pin, net in gate["pins"].items():
            net = resolve(net)
            if pin == OUTPUT_PIN[gate["kind"]]:
                if net_terms[net]["driver"] is not None:
                    fail(f"net {net} has two drivers")
                net_terms[net]["driver"] = index
                net_terms[net]["driver_kind"] = gate["kind"]
            else:
                net_terms[net]["loads"].append(index)
    for port in inputs:
        net = resolve(port)
        if port in port_of_flop_q or port in port_of_flop_qn:
            net_terms[net]["driver"] = port_of_flop_q.get(port, port_of_flop_qn.get(port))
            net_terms[net]["driver_kind"] = "flop"
        else:
            inst, pin = sources[port]
            net_terms[net]["driver_kind"] = "fixed"
            net_terms[net]["source"] = (inst, pin)
            net_terms[net]["tap"] = net_box(pin_net[(inst, pin)])
    for port in outputs:
        net = resolve(port)
        net_terms[net].setdefault("ports", []).append(port)
        if port in port_of_flop_d:
            net_terms[net]["loads"].append(port_of_flop_d[port])
        for node in port_of_enable.get(port, []):
            net_terms[net]["loads"].append(node)
        for inst, pin in sinks.get(port, []):
            net_terms[net]["fixed"].append(pin_position(inst))
    for net, terms in net_terms.items():
        if terms["driver"] is None and terms["driver_kind"] is None and not re.fullmatch(r"1'b[01]", net):
            fail(f"net {net} has no driver")

    net_list = [(net, terms) for net, terms in net_terms.items() if net_terms[net]["driver_kind"] is not None]
    node_nets = defaultdict(list)
    for index, (net, terms) in enumerate(net_list):
        members = set(terms["loads"])
        if terms["driver"] is not None:
            members.add(terms["driver"])
        for node in members:
            node_nets[node].append(index)

    # Existing nets that take new loads keep within the fanout limit
    added = defaultdict(int)
    for port in inputs:
        if port in sources:
            net = pin_net[sources[port]]
            added[net] += len(net_terms[resolve(port)]["loads"])
    for net, count in added.items():
        if len(nets[net]) - 1 + count > MAX_FANOUT:
            print(f"warning: net {net} gets {count} loads beside its {len(nets[net]) - 1}, over the fanout limit of {MAX_FANOUT}")

    # CLOCK AND RESET TREES
    # "tree:INST/PIN" is every net of the buffer tree that starts on that pin;
    # a register's gate or reset joins the nearest net of it with fanout to spare.
    def tree_nets(ref):
        if not ref.startswith("tree:"):
            inst, pin = split_ref(ref, cells)
            return [pin_net[(inst, pin)]]
        inst, pin = split_ref(ref[5:], cells)
        found = []
        queue = [pin_net[(inst, pin)]]
        while queue:
            net = queue.pop(0)
            found.append(net)
            for load, load_pin in nets[net]:
                master = cells[load][0] if load in cells else ""
                if re.search(r"_(buf|clkbuf|dlygate)", master) and load_pin == "A":
                    for out_pin in lib_outputs[master]:
                        if (load, out_pin) in pin_net:
                            queue.append(pin_net[(load, out_pin)])
        return found

    tree_cache = {}

    def candidates(ref):
        if ref not in tree_cache:
            tree_cache[ref] = [(net, net_box(net), len(nets[net]) - 1) for net in tree_nets(ref)]
        return tree_cache[ref]

    def nearest(ref, point, extra, used):
        if ref == "keep":
            return (0.0, None)
        best = None
        for net, box, count in candidates(ref):
            if count + used.get(net, 0) + extra > MAX_FANOUT:
                continue
            distance = box_distance(point, box)
            if best is None or distance < best[0]:
                best = (distance, net)
        if best is None:
            fail(f"no net of {ref} has fanout to spare")
        return best

    # ASSIGNMENT
    place = {}
    taken = set()
    flop_group = {}

    def slot_position(slot):
        return pin_position(slot)

    def node_position(node):
        return slot_position(place[node])

    def group_key(flop):
        return (flop["clock"], flop["enable"])

    def tap_point(box, points):
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        return min(max(x, box[0]), box[2]), min(max(y, box[1]), box[3])

    def net_cost(index):
        net, terms = net_list[index]
        points = list(terms["fixed"])
        members = set(terms["loads"])
        if terms["driver"] is not None:
            members.add(terms["driver"])
        points += [node_position(node) for node in members]
        if "tap" in terms and points:
            points.append(tap_point(terms["tap"], points))
        if len(points) < 2:
            return 0.0
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        length = (max(xs) - min(xs) + max(ys) - min(ys)) * DETOUR
        # The fourth power makes the longest nets dominate, as a repeater or a
        # slow edge follows from them and not from the total length
        limit = LIMIT_UM[terms["driver_kind"]]
        return length + limit * (length / limit) ** 4 + 8.0 * max(0.0, length - limit)

    def control_cost(node):
        flop = nodes[node]["flop"]
        point = slot_position(place[node])
        # The clock branch binds hardest: the clock slew rule is a few times tighter
        cost = nearest(flop["clock"], point, 0, {})[0] * 6.0 + nearest(flop["reset"], point, 0, {})[0]
        for key in ("enable", "d"):
            if "/" in flop[key]:
                inst, pin = split_ref(flop[key], cells)
                cost += box_distance(point, net_box(pin_net[(inst, pin)]))
        # Each group used costs a clock branch and a load on the clock net
        group = flop_group.get(node)
        if not any(other != node and flop_group.get(other) == group for other in flop_group):
            cost += GROUP_COST_UM
        return cost

    def node_cost(node):
        cost = sum(net_cost(index) for index in node_nets[node])
        if nodes[node]["kind"] == "flop":
            cost += control_cost(node)
        return cost

    # Start from the slot nearest to the fixed points of each node's nets
    def anchor(node):
        points = []
        for index in node_nets[node]:
            terms = net_list[index][1]
            points += terms["fixed"]
            if "tap" in terms:
                box = terms["tap"]
                points.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        if not points:
            return (1600.0, 1070.0)
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def compatible(node, group, leaving=None):
        flop = nodes[node]["flop"]
        if "group" in flop and flop["group"] != group:
            return False
        if nearest(flop["clock"], slot_position(f"spare_{group}_gate"), 0, {})[0] > MAX_CLOCK_UM:
            return False
        for other, other_group in flop_group.items():
            if other_group == group and other not in (node, leaving) and group_key(nodes[other]["flop"]) != group_key(flop):
                return False
        return True

    # MOVES
    # A node goes to a slot of its kind, and the node already there, if any,
    # takes its old slot
    all_flop_slots = [slot for group in groups for slot in flop_slots[group]]
    slot_group = {slot: group for group in groups for slot in flop_slots[group]}

    def allowed(node, slot, other):
        if nodes[node]["kind"] != "flop":
            return True
        if not compatible(node, slot_group[slot], leaving=other):
            return False
        return other is None or compatible(other, flop_group[node], leaving=node)

    def move(node, slot, other):
        old = place[node]
        place[node] = slot
        if other is not None:
            place[other] = old
        if nodes[node]["kind"] == "flop":
            flop_group[node] = slot_group[slot]
            if other is not None:
                flop_group[other] = slot_group[old]
        return old

    # Only the nets of the two nodes, and of the flops in the groups they
    # leave or join, are costed again. The move stays made.
    def try_move(node, slot, other):
        touched = {node} | ({other} if other is not None else set())
        if nodes[node]["kind"] == "flop":
            touched |= {n for n, g in flop_group.items() if g in (slot_group[slot], flop_group[node])}
        before = sum(node_cost(n) for n in touched)
        old = move(node, slot, other)
        after = sum(node_cost(n) for n in touched)
        return old, before, after

    def anneal(seed):
        random.seed(seed)
        place.clear()
        taken.clear()
        flop_group.clear()
        for node in range(len(nodes)):
            kind = nodes[node]["kind"]
            target = anchor(node)
            if kind == "flop":
                options = []
                for group in groups:
                    if not compatible(node, group):
                        continue
                    free = [slot for slot in flop_slots[group] if slot not in taken]
                    if free:
                        place[node] = free[0]
                        flop_group[node] = group
                        options.append((math.dist(target, slot_position(free[0])) + control_cost(node), free[0], group))
                        del place[node]
                        del flop_group[node]
                if not options:
                    fail("no spare register left")
                _, slot, group = min(options)
                flop_group[node] = group
            else:
                free = [slot for slot in slots[kind] if slot not in taken]
                if not free:
                    fail(f"no spare {kind} left")
                slot = min(free, key=lambda s: math.dist(target, slot_position(s)))
            place[node] = slot
            taken.add(slot)

        # Random moves, a worse one taken at the temperature's odds
        temperature = 200.0
        cooling = math.exp(math.log(1.0 / temperature) / max(1, args.moves))
        movable = list(range(len(nodes)))
        for step in range(args.moves if movable else 0):
            node = random.choice(movable)
            kind = nodes[node]["kind"]
            slot = random.choice(all_flop_slots if kind == "flop" else slots[kind])
            if slot == place[node]:
                continue
            other = next((n for n in movable if place[n] == slot), None)
            if not allowed(node, slot, other):
                continue
            old, before, after = try_move(node, slot, other)
            if after > before and random.random() > math.exp((before - after) / temperature):
                move(node, old, other)
            else:
                taken.discard(old)
                taken.add(slot)
                if other is not None:
                    taken.add(old)
            temperature = max(1.0, temperature * cooling)


    # Polish: each node in turn takes the slot of its kind, free or swapped,
    # that lowers the cost most, until no move helps
    def polish():
        occupant = {slot: node for node, slot in place.items()}
        improved = True
        while improved:
            improved = False
            for node in range(len(nodes)):
                kind = nodes[node]["kind"]
                best_move = None
                for slot in (all_flop_slots if kind == "flop" else slots[kind]):
                    if slot == place[node]:
                        continue
                    other = occupant.get(slot)
                    if not allowed(node, slot, other):
                        continue
                    old, before, after = try_move(node, slot, other)
                    move(node, old, other)
                    if after < before - 1e-6 and (best_move is None or after - before < best_move[0]):
                        best_move = (after - before, slot, other)
                if best_move:
                    _, slot, other = best_move
                    old = move(node, slot, other)
                    occupant[slot] = node
                    if other is not None:
                        occupant[old] = other
                    else:
                        del occupant[old]
                        taken.discard(old)
                        taken.add(slot)
                    improved = True

    # Several starts from their own seeds; the best has the fewest nets over
    # their driver's limit, then the shortest worst net against its limit
    def score():
        over = 0
        worst = 0.0
        for index, (net, terms) in enumerate(net_list):
            members = set(terms["loads"])
            if terms["driver"] is not None:
                members.add(terms["driver"])
            points = list(terms["fixed"]) + [node_position(node) for node in members]
            if "tap" in terms and points:
                points.append(tap_point(terms["tap"], points))
            if len(points) < 2:
                continue
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            ratio = (max(xs) - min(xs) + max(ys) - min(ys)) * DETOUR / LIMIT_UM[terms["driver_kind"]]
            over += ratio > 1.0
            worst = max(worst, ratio)
        total = sum(net_cost(index) for index in range(len(net_list)))
        total += sum(control_cost(node) for node in range(flop_base, len(nodes)))
        return (over, round(worst, 3), total)

    best = None
    for start in range(STARTS):
        anneal(args.seed * 100 + start)
        polish()
        result = score()
        if best is None or result < best[0]:
            best = (result, dict(place), set(taken), dict(flop_group))
        print(f"start {start}: {result[0]} nets over their limit, worst {result[1]:.2f} of its limit")
    _, kept_place, kept_taken, kept_groups = best
    place.clear()
    place.update(kept_place)
    taken.clear()
    taken.update(kept_taken)
    flop_group.clear()
    flop_group.update(kept_groups)

    # REPEATERS
    # A net still over its driver's limit gets a pair of spare inverters: one
    # beside the driver, one beside the loads.
    free_inverters = [slot for slot in slots["inv"] if slot not in taken]
    repeaters = []

    def take_inverter(point):
        if not free_inverters:
            fail("no spare inverter left for a repeater")
        slot = min(free_inverters, key=lambda s: math.dist(point, slot_position(s)))
        free_inverters.remove(slot)
        taken.add(slot)
        return slot

    def net_points(terms):
        members = set(terms["loads"])
        points = list(terms["fixed"])
        points += [node_position(node) for node in members]
        driver = None
        if terms["driver"] is not None:
            driver = node_position(terms["driver"])
        elif "tap" in terms and points:
            driver = tap_point(terms["tap"], points)
        return driver, points

    def length_of(points):
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        return (max(xs) - min(xs) + max(ys) - min(ys)) * DETOUR

    # The worst nets against their limit are served first. A pair helps only
    # if a free inverter stands close to the driver; otherwise the net stays
    # as it is and the report marks it.
    far_loads = {}
    candidates_over = []
    for index, (net, terms) in enumerate(net_list):
        driver, loads = net_points(terms)
        if driver is None or not loads:
            continue
        limit = LIMIT_UM[terms["driver_kind"]]
        ratio = length_of([driver] + loads) / limit
        if ratio > 1.0:
            candidates_over.append((-ratio, index))
    for _, index in sorted(candidates_over):
        net, terms = net_list[index]
        driver, loads = net_points(terms)
        limit = LIMIT_UM[terms["driver_kind"]]
        far_nodes = {node for node in terms["loads"] if length_of([driver, node_position(node)]) > limit / 2}
        far_points = [p for p in terms["fixed"] if length_of([driver, p]) > limit / 2]
        points = [node_position(node) for node in far_nodes] + far_points
        if not points or not free_inverters:
            continue
        first_slot = min(free_inverters, key=lambda s: math.dist(driver, slot_position(s)))
        if length_of([driver, slot_position(first_slot)]) > limit / 4:
            continue
        centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        first = take_inverter(driver)
        second = take_inverter(centre)
        repeaters.append((index, first, second))
        far_loads[net] = (far_nodes, far_points)

    # CHANGE FILE
    lines = []
    report = []
    new_net = {}
    counter = 0

    def net_name(net):
        nonlocal counter
        net = resolve(net)
        if net in new_net:
            return new_net[net]
        if net in port_of_flop_q:
            new_net[net] = f"pin:{place[port_of_flop_q[net]]}/Q"
        elif net in inputs and net not in port_of_flop_qn:
            inst, pin = sources[net]
            new_net[net] = f"pin:{inst}/{pin}"
        elif net in ("1'b0", "1'b1"):
            fail(f"constant {net} in the netlist: give the function a tie input")
        elif re.fullmatch(r"[A-Za-z]\w*", net):
            new_net[net] = f"{args.prefix}_{net}"
        else:
            counter += 1
            new_net[net] = f"{args.prefix}_n{counter}"
        return new_net[net]

    # Nets split by repeaters: loads move to the far inverter's output
    far_net = {}
    for index, first, second in repeaters:
        net, terms = net_list[index]
        base = net_name(net).replace("pin:", "").replace("/", "_").replace("\\", "")
        base = base[len(args.prefix) + 1:] if base.startswith(args.prefix + "_") else base
        near = f"{args.prefix}_{re.sub(r'[^A-Za-z0-9_]', '_', base)}_rep_near"
        far = f"{args.prefix}_{re.sub(r'[^A-Za-z0-9_]', '_', base)}_rep_far"
        far_net[net] = (net_name(net), first, near, second, far)

    def load_net(net, node=None, point=None):
        net = resolve(net)
        if net in far_net:
            far_nodes, far_points = far_loads[net]
            if (node is not None and node in far_nodes) or (point is not None and point in far_points):
                return far_net[net][4]
        return net_name(net)

    # Labels: a gate takes the label of the first output that it reaches
    label_of = {}
    fanout = defaultdict(list)
    for index, (net, terms) in enumerate(net_list):
        if terms["driver"] is not None:
            fanout[terms["driver"]] += terms["loads"]
    order = []
    for port in outputs:
        label = spec["labels"].get(port) or next((f["label"] for f in spec["flops"] if port in (f["d"], f["enable"])), "") or port
        order.append(label)
        net = resolve(port)
        stack = [net_terms[net]["driver"]] if net_terms[net]["driver"] is not None else []
        while stack:
            node = stack.pop()
            if node in label_of or node >= flop_base:
                continue
            label_of[node] = label
            for pin, wire in nodes[node]["gate"]["pins"].items():
                wire = resolve(wire)
                if pin != OUTPUT_PIN[nodes[node]["kind"]] and net_terms[wire]["driver"] is not None:
                    stack.append(net_terms[wire]["driver"])
    for flop in spec["flops"]:
        order.append(flop["label"] or flop["name"])
    sections = defaultdict(list)
    moves = []
    labels_seen = []
    for label in order:
        if label not in labels_seen:
            labels_seen.append(label)

    for node in range(flop_base):
        gate = nodes[node]["gate"]
        slot = place[node]
        label = label_of.get(node, "shared logic")
        for pin, wire in sorted(gate["pins"].items()):
            if pin == OUTPUT_PIN[gate["kind"]]:
                continue
            sections[label].append(f"connect {slot} {pin} {load_net(wire, node=node)}")
        out_wire = resolve(gate["pins"][OUTPUT_PIN[gate["kind"]]])
        target = far_net[out_wire][0] if out_wire in far_net else net_name(out_wire)
        sections[label].append(f"connect {slot} {OUTPUT_PIN[gate['kind']]} {target}")

    for net, (source, first, near, second, far) in far_net.items():
        label = "repeaters"
        sections[label].append(f"connect {first} A {source}")
        sections[label].append(f"connect {first} Y {near}")
        sections[label].append(f"connect {second} A {near}")
        sections[label].append(f"connect {second} Y {far}")

    # Registers: data, reset, and the group gate's clock and enable
    used_reset = {}
    used_clock = {}
    group_lines = {}
    for i, flop in enumerate(spec["flops"]):
        node = flop_base + i
        slot = place[node]
        group = flop_group[node]
        label = flop["label"] or flop["name"]
        point = slot_position(slot)
        if "/" in flop["d"]:
            inst, pin = split_ref(flop["d"], cells)
            sections[label].append(f"connect {slot} D pin:{inst}/{pin}")
        else:
            sections[label].append(f"connect {slot} D {load_net(flop['d'], node=node)}")
        _, reset_net = nearest(flop["reset"], point, 1, used_reset)
        used_reset[reset_net] = used_reset.get(reset_net, 0) + 1
        driver = next(((inst, pin) for inst, pin in nets[reset_net] if pin in lib_outputs.get(cells.get(inst, ("",))[0], ())), None)
        reference = f"pin:{driver[0]}/{driver[1]}" if driver else reset_net
        sections[label].append(f"connect {slot} RESET_B {reference}")
        if "qn" in flop and flop["qn"] in inputs and net_terms[resolve(flop["qn"])]["loads"]:
            sections[label].append(f"connect {slot} Q_N {net_name(flop['qn'])}")
        if group not in group_lines:
            gate = f"spare_{group}_gate"
            distance, clock_net = nearest(flop["clock"], slot_position(gate), 1, used_clock)
            if clock_net is None:
                clock_net = pin_net[(gate, "CLK")]
            used_clock[clock_net] = used_clock.get(clock_net, 0) + 1
            driver = next(((inst, pin) for inst, pin in nets[clock_net] if pin in lib_outputs.get(cells.get(inst, ("",))[0], ())), None)
            reference = f"pin:{driver[0]}/{driver[1]}" if driver else clock_net
            if flop["enable"] == "high":
                enable = f"spare_{group}_reset_tie_net"
            elif "/" in flop["enable"]:
                inst, pin = split_ref(flop["enable"], cells)
                enable = f"pin:{inst}/{pin}"
            else:
                enable = load_net(flop["enable"], node=node)
            group_lines[group] = [f"connect {gate} GATE {enable}"]
            if flop["clock"] != "keep":
                group_lines[group].insert(0, f"connect {gate} CLK {reference}")
            sections[label] += group_lines[group]
            report.append(f"group {group}: clock net {clock_net} ({distance:.0f} um from the gate)")

    # Existing registers take their new data last, after every line that
    # reads the net on their old pin
    for port in outputs:
        for inst, pin in sinks.get(port, []):
            label = spec["labels"].get(port) or port
            moves.append((label, f"connect {inst} {pin} {load_net(port, point=pin_position(inst))}"))

    used = defaultdict(int)
    for node in range(len(nodes)):
        used[nodes[node]["kind"]] += 1
    used["inv"] += 2 * len(repeaters)
    used["group gates"] = len(group_lines)

    with open(args.out, "w") as out:
        if args.header:
            out.write(f"# {args.header}\n")
        for label in labels_seen + [l for l in sections if l not in labels_seen]:
            if not sections.get(label):
                continue
            out.write(f"\n# {label}\n")
            for line in sections[label]:
                out.write(line + "\n")
        if moves:
            out.write("\n# new data of existing registers\n")
            for label, line in moves:
                out.write(line + "\n")

    # REPORT
    worst = []
    for index, (net, terms) in enumerate(net_list):
        driver, loads = net_points(terms)
        if driver is None or not loads:
            continue
        if net in far_net:
            _, first, _, second, _ = far_net[net]
            far_nodes, far_points = far_loads[net]
            far = [node_position(node) for node in far_nodes] + far_points
            near = [node_position(node) for node in terms["loads"] if node not in far_nodes]
            near += [p for p in terms["fixed"] if p not in far_points]
            segments = [("near", [driver, slot_position(first)] + near, terms["driver_kind"]),
                        ("far", [slot_position(first), slot_position(second)], "inv"),
                        ("loads", [slot_position(second)] + far, "inv")]
        else:
            segments = [("", [driver] + loads, terms["driver_kind"])]
        for part, points, kind in segments:
            worst.append((length_of(points), net_name(net) + (f" ({part})" if part else ""), kind))
    worst.sort(reverse=True)
    report.append("cells: " + ", ".join(f"{count} {kind}" for kind, count in sorted(used.items())))
    report.append(f"repeater pairs: {len(repeaters)}")
    for length, net, kind in worst[:12]:
        flag = " OVER" if length > LIMIT_UM[kind] else ""
        report.append(f"net {net}: {length:.0f} um, driven by {kind}{flag}")
    for node in range(len(nodes)):
        report.append(f"place {nodes[node]['name']} ({nodes[node]['kind']}) on {place[node]} at {slot_position(place[node])[0]:.0f} {slot_position(place[node])[1]:.0f}")
    if args.names:
        with open(args.names, "w") as out:
            if args.header:
                out.write(f"# {args.header}\n")
            for i, flop in enumerate(spec["flops"]):
                out.write(f"{flop['name']} {place[flop_base + i]}\n")
                if "gate" in flop:
                    out.write(f"{flop['gate']} spare_{flop_group[flop_base + i]}_gate\n")
    text = "\n".join(report) + "\n"
    if args.report:
        open(args.report, "w").write(text)
    sys.stdout.write(text)
    for length, net, kind in worst:
        if length > LIMIT_UM[kind]:
            print(f"warning: net {net} is {length:.0f} um, over the {LIMIT_UM[kind]:.0f} um of a {kind} driver; judge its slew in the layout")


if __name__ == "__main__":
    main()
