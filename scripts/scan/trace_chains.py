#!/usr/bin/env python3
import argparse
import re
import sys

# LIBERTY

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return [token.strip('"') if token.startswith('"') else token for token in LIBERTY_TOKEN.findall(text)]


# Reads groups, simple attributes (name : value ;) and complex ones
# (name (values) ;); values of lookup tables are kept as plain strings.
def parse_liberty(path):
    tokens = liberty_tokens(path)
    root = Group("root", [])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                sys.exit(f"{path}: unbalanced braces")
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < count else ""
        if following == ":":
            value = tokens[index + 2] if index + 2 < count else ""
            stack[-1].attributes[token] = value
            index += 3
            continue
        if following == "(":
            end = tokens.index(")", index + 2)
            args = [word for word in tokens[index + 2:end] if word != ","]
            index = end + 1
            if index < count and tokens[index] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes.setdefault(token, args)
            continue
        sys.exit(f"{path}: cannot read the Liberty statement at token {index} ({token!r})")
    if len(stack) != 1:
        sys.exit(f"{path}: unbalanced braces at the end")
    return root


def bare(function):
    return re.sub(r"[\s()]", "", function or "")


class Cell:
    def __init__(self, group):
        self.name = group.args[0]
        self.inputs = set()
        self.outputs = {}
        self.clock_pins = set()
        for pin in group.children("pin") + group.children("bus"):
            direction = pin.attributes.get("direction", "")
            if direction == "output":
                self.outputs[pin.args[0]] = bare(pin.attributes.get("function", ""))
            elif direction == "input":
                self.inputs.add(pin.args[0])
            if pin.attributes.get("clock") == "true" or pin.attributes.get("clock_gate_clock_pin") == "true":
                self.clock_pins.add(pin.args[0])

        self.flop_clock = None
        self.flop_inverted_clock = False
        for flop in group.children("ff"):
            clocked_on = bare(flop.attributes.get("clocked_on", ""))
            self.flop_inverted_clock = clocked_on.startswith("!") or clocked_on.endswith("'")
            self.flop_clock = clocked_on.strip("!'")

        self.scan_in = None
        self.scan_outputs = {}
        for test_cell in group.children("test_cell"):
            for pin in test_cell.children("pin"):
                kind = pin.attributes.get("signal_type", "")
                if kind == "test_scan_in":
                    self.scan_in = pin.args[0]
                elif kind == "test_scan_out":
                    self.scan_outputs[pin.args[0]] = 0
                elif kind == "test_scan_out_inverted":
                    self.scan_outputs[pin.args[0]] = 1

        self.clock_gate = "clock_gating_integrated_cell" in group.attributes
        self.through = None
        self.inverting = False
        if len(self.inputs) == 1 and len(self.outputs) == 1 and not self.flop_clock and not self.clock_gate:
            source = next(iter(self.inputs))
            function = next(iter(self.outputs.values()))
            if function == source:
                self.through = source
            elif function in ("!" + source, source + "'"):
                self.through = source
                self.inverting = True

    @property
    def is_scan_flop(self):
        return self.flop_clock is not None and self.scan_in is not None and bool(self.scan_outputs)


def read_cells(paths):
    cells = {}
    for path in paths:
        for library in parse_liberty(path).children("library"):
            for group in library.children("cell"):
                cells[group.args[0]] = Cell(group)
    return cells


# NETLIST

NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")


class Netlist:
    def __init__(self):
        self.ports = {}            # name -> (direction, (msb, lsb) or None)
        self.widths = {}           # bus name -> (msb, lsb)
        self.instances = {}        # name -> (cell, {pin: net})
        self.aliases = {}


def bits_of(netlist, name, msb=None, lsb=None):
    if msb is None:
        if name in netlist.widths:
            high, low = netlist.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base != "b":
        if re.search(r"[xXzZ]", digits):
            return ["1'bx"] * int(width)
        digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
    digits = digits.rjust(int(width), "0")[-int(width):]
    return [f"1'b{digit.lower()}" for digit in digits]


class NetlistReader:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = NETLIST_TOKEN.findall(text)
        self.position = 0
        self.path = path

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index] if index < len(self.tokens) else ""

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            sys.exit(f"{self.path}: expected {expected!r} at token {self.position}, found {token!r}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        lsb = msb
        if self.peek() == ":":
            self.take(":")
            lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, netlist):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(netlist)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if token == ")":
            return []
        if "'" in token:
            return constant_bits(self.take())
        name = self.name()
        selected = self.range()
        if selected is None:
            return bits_of(netlist, name)
        return bits_of(netlist, name, *selected)

    def read(self, top):
        netlist = Netlist()
        while self.peek():
            if self.take() != "module":
                continue
            module = self.name()
            if module != top:
                while self.peek() and self.peek() != "endmodule":
                    self.take()
                continue
            while self.take() != ";":
                pass
            while self.peek() != "endmodule":
                self.statement(netlist)
            return netlist
        sys.exit(f"{self.path}: module {top} not found")

    def statement(self, netlist):
        keyword = self.peek()
        if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            self.take()
            selected = self.range()
            while True:
                name = self.name()
                if selected is not None:
                    netlist.widths[name] = selected
                if keyword in ("input", "output", "inout"):
                    netlist.ports[name] = (keyword, selected)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take(";")
                return
        if keyword == "assign":
            self.take()
            left = self.expression(netlist)
            self.take("=")
            right = self.expression(netlist)
            self.take(";")
            if len(left) != len(right):
                sys.exit(f"{self.path}: assign of {len(right)} bits to {len(left)} bits near token {self.position}")
            for target, source in zip(left, right):
                netlist.aliases[target] = source
            return
        cell = self.name()
        if self.peek() == "#":
            sys.exit(f"{self.path}: parameterised instance of {cell} is not a cell")
        instance = self.name()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = self.expression(netlist)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        netlist.instances[instance] = (cell, pins)


# CONNECTIVITY

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.parent = {}
        for target, source in netlist.aliases.items():
            self.join(target, source)

        self.driver = {}
        self.pins = {}
        for instance, (cell_name, connections) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                sys.exit(f"cell {cell_name} of {instance} is in no Liberty file given")
            self.pins[instance] = {}
            for pin, bits in connections.items():
                if len(bits) == 1:
                    self.pins[instance][pin] = self.find(bits[0])
                    names = [(pin, bits[0])]
                else:
                    names = [(f"{pin}[{len(bits) - 1 - offset}]", bit) for offset, bit in enumerate(bits)]
                    for name, bit in names:
                        self.pins[instance][name] = self.find(bit)
                if pin in cell.outputs:
                    for name, bit in names:
                        net = self.find(bit)
                        if net in self.driver:
                            sys.exit(f"net {net} has two drivers: {self.driver[net]} and {(instance, name)}")
                        self.driver[net] = (instance, name)

        self.port_of = {}
        for name, (direction, selected) in netlist.ports.items():
            for bit in bits_of(netlist, name) if selected else [name]:
                self.port_of.setdefault(self.find(bit), []).append((direction, bit))

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        while net != root:
            following = self.parent[net]
            self.parent[net] = root
            net = following
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            # Keep a constant as the root so that a tied net is seen as constant
            if second.startswith("1'b"):
                self.parent[first] = second
            else:
                self.parent[second] = first

    def cell(self, instance):
        return self.cells[self.netlist.instances[instance][0]]

    # Follows a net back through buffers and inverters (and, with gates set,
    # from a clock gate's output to its clock pin) to what drives it.
    # Returns (kind, object, inversions); kind is port, pin, constant or open.
    def source(self, net, gates=False):
        inversions = 0
        for _ in range(256):
            if net.startswith("1'b"):
                return "constant", net, inversions
            for direction, bit in self.port_of.get(net, []):
                if direction == "input":
                    return "port", bit, inversions
            if net not in self.driver:
                return "open", net, inversions
            instance, pin = self.driver[net]
            cell = self.cell(instance)
            if cell.through is not None:
                inversions += cell.inverting
                net = self.pins[instance].get(cell.through)
                if net is None:
                    return "open", f"{instance}/{cell.through}", inversions
            elif gates and cell.clock_gate and cell.clock_pins:
                net = self.pins[instance].get(next(iter(cell.clock_pins)))
                if net is None:
                    return "open", f"{instance}/CLK", inversions
            else:
                return "pin", (instance, pin), inversions
        return "open", net, inversions

    def clock_of(self, instance):
        cell = self.cell(instance)
        kind, found, inversions = self.source(self.pins[instance].get(cell.flop_clock, "1'bx"), gates=True)
        if kind != "port":
            return None, None
        falling = (inversions + cell.flop_inverted_clock) % 2 == 1
        return found, falling

    def scan_flops(self):
        return sorted(name for name, (cell, _) in self.netlist.instances.items() if self.cells[cell].is_scan_flop)


# CHAINS

class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inversions = 0
        self.clock = None
        self.latency = 0
        self.errors = []


# Walks one chain from its scan output back to its scan input; every step
# must land on the scan output of a scan flop until the scan input port.
def trace(design, index, scan_in, scan_out):
    chain = Chain(index)
    out_bit = f"{scan_out}[{index}]"
    in_bit = f"{scan_in}[{index}]"
    net = design.find(out_bit)
    seen = set()
    while True:
        kind, found, inversions = design.source(net)
        chain.inversions += inversions
        if kind == "port":
            if found != in_bit:
                chain.errors.append(f"reaches port {found}, not {in_bit}")
            break
        if kind != "pin":
            chain.errors.append(f"ends on a {kind} net ({found}) after {len(chain.flops)} flops")
            break
        instance, pin = found
        cell = design.cell(instance)
        if not cell.is_scan_flop or pin not in cell.scan_outputs:
            chain.errors.append(f"reaches {instance}/{pin} ({cell.name}), which is no scan flop's output")
            break
        if instance in seen:
            chain.errors.append(f"loops at {instance}")
            break
        seen.add(instance)
        chain.flops.append(instance)
        chain.inversions += cell.scan_outputs[pin]
        net = design.pins[instance].get(cell.scan_in)
        if net is None:
            chain.errors.append(f"{instance} has no net on {cell.scan_in}")
            break
    chain.flops.reverse()
    chain.inversions %= 2
    if not chain.flops and not chain.errors:
        chain.errors.append("holds no flop")
    return chain


# Cycles from a bit driven after a rising edge to its sample at the scan
# output after a later rising edge, counted in half periods so that a
# falling-edge flop takes the next falling edge.
def latency(edges):
    time = 0
    for falling in edges:
        time += 1
        if (time % 2 == 1) != falling:
            time += 1
    return (time + 1) // 2


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--clock", action="append", default=[],
                        help="CLOCK:FIRST-LAST, the chains that CLOCK shifts")
    parser.add_argument("--report", required=True, help="table of the chains")
    parser.add_argument("--chains", required=True, help="one hex word a chain for the testbench")
    parser.add_argument("--order", help="every chained flop, from scan input to scan output")
    args = parser.parse_args()

    cells = read_cells(args.liberty)
    netlist = NetlistReader(args.netlist).read(args.top)
    design = Design(netlist, cells)

    for port in (args.scan_in, args.scan_out):
        if port not in netlist.ports or netlist.ports[port][1] is None:
            sys.exit(f"{args.top} has no bus port {port}")
    msb, lsb = netlist.ports[args.scan_out][1]
    indices = range(min(msb, lsb), max(msb, lsb) + 1)

    expected_clock = {}
    for item in args.clock:
        clock, span = item.split(":")
        first, _, last = span.partition("-")
        for index in range(int(first), int(last or first) + 1):
            expected_clock[index] = clock

    chains = [trace(design, index, args.scan_in, args.scan_out) for index in indices]
    on_chain = {}
    for chain in chains:
        edges = []
        clocks = set()
        for flop in chain.flops:
            if flop in on_chain:
                chain.errors.append(f"{flop} is also on chain {on_chain[flop]}")
            on_chain[flop] = chain.index
            clock, falling = design.clock_of(flop)
            if clock is None:
                chain.errors.append(f"{flop} has a clock that reaches no clock port")
                continue
            clocks.add(clock)
            edges.append(falling)
        if len(clocks) > 1:
            chain.errors.append(f"mixes clocks {', '.join(sorted(clocks))}")
        chain.clock = ", ".join(sorted(clocks)) or "none"
        if chain.index in expected_clock and clocks and clocks != {expected_clock[chain.index]}:
            chain.errors.append(f"is clocked by {chain.clock}, not {expected_clock[chain.index]}")
        chain.latency = latency(edges)

    scan_flops = design.scan_flops()
    stray = [flop for flop in scan_flops if flop not in on_chain]

    errors = []
    with open(args.report, "w") as report:
        report.write(f"{'chain':>5}  {'clock':<10}  {'flops':>6}  {'cycles':>6}  {'inverted':>8}  first and last flop\n")
        for chain in chains:
            ends = f"{chain.flops[0]} .. {chain.flops[-1]}" if chain.flops else "-"
            report.write(f"{chain.index:>5}  {chain.clock:<10}  {len(chain.flops):>6}  {chain.latency:>6}  "
                         f"{chain.inversions:>8}  {ends}\n")
            errors += [f"chain {chain.index} {error}" for error in chain.errors]
        report.write(f"scan flops {len(scan_flops)}, on chains {len(on_chain)}, on no chain {len(stray)}\n")
        for flop in stray[:20]:
            errors.append(f"scan flop {flop} is on no chain")
        if len(stray) > 20:
            errors.append(f"{len(stray) - 20} more scan flops are on no chain")
        for error in errors:
            report.write(f"error: {error}\n")

    # Bit 16 is the inversion, bits 15:0 the cycles; a broken chain is written as all ones
    with open(args.chains, "w") as words:
        for chain in chains:
            word = 0xFFFFFFFF if chain.errors else (chain.inversions << 16) | chain.latency
            words.write(f"{word:08x}\n")

    if args.order:
        with open(args.order, "w") as order:
            for chain in chains:
                for position, flop in enumerate(chain.flops):
                    order.write(f"{chain.index} {position} {flop}\n")

    with open(args.report) as report:
        sys.stdout.write(report.read())
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
