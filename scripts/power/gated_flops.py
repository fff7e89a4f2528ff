#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pin = None
        self.is_flop = False
        self.is_latch = False
        self.is_clock_gate = False

    def follows_input(self):
        """Input pin of a buffer or an inverter, else None."""
        inputs = [pin for pin, direction in self.directions.items() if direction == "input"]
        outputs = [pin for pin, direction in self.directions.items() if direction == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = self.functions.get(outputs[0], "").replace(" ", "")
        if function in (inputs[0], f"!{inputs[0]}", f"!({inputs[0]})", f"({inputs[0]})'", f"{inputs[0]}'"):
            return inputs[0]
        return None


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    with open(path) as liberty:
        for line in liberty:
            text = line.split("/*")[0].strip()
            found = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text)
            if found:
                cell = Cell(found.group(1))
                cells[cell.name] = cell
                cell_depth = depth
            elif cell is not None:
                found = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text)
                if found:
                    pin = found.group(1)
                    pin_depth = depth
                elif re.match(r"ff\s*\(", text):
                    cell.is_flop = True
                elif re.match(r"latch\s*\(", text):
                    cell.is_latch = True
                elif text.startswith("clock_gating_integrated_cell"):
                    cell.is_clock_gate = True
                elif re.match(r"clock_gate_clock_pin\s*:\s*\"?true", text) and pin is not None:
                    cell.clock_pin = pin
                else:
                    found = re.match(r"clocked_on\s*:\s*\"?([A-Za-z0-9_]+)\"?\s*;", text)
                    if found:
                        cell.clock_pin = found.group(1)
                    found = re.match(r"(direction|function)\s*:\s*\"?([^\";]+)\"?\s*;", text)
                    if found and pin is not None:
                        if found.group(1) == "direction":
                            cell.directions[pin] = found.group(2).strip()
                        else:
                            cell.functions[pin] = found.group(2).strip()
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


# NETLIST
def tokens(text):
    position = 0
    for found in TOKEN.finditer(text):
        if found.start() != position:
            raise NetlistError(f"unreadable text near: {text[position:position + 60]!r}")
        position = found.end()
        kind = found.lastgroup
        if kind in ("space", "comment"):
            continue
        value = found.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        yield kind, value
    if position != len(text):
        raise NetlistError(f"unreadable text near: {text[position:position + 60]!r}")


def statements(text):
    statement = []
    for token in tokens(text):
        statement.append(token)
        if token == ("symbol", ";") or token == ("name", "endmodule") and len(statement) == 1:
            yield statement
            statement = []
    if statement:
        raise NetlistError(f"statement without an end: {' '.join(value for _, value in statement[:12])}")


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.inputs = set()
        self.instances = []
        self.aliases = {}


class Reader:
    def __init__(self, statement, module):
        self.items = statement
        self.index = 0
        self.module = module

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else (None, None)

    def take(self, value=None):
        token = self.peek()
        if token == (None, None) or value is not None and token[1] != value:
            raise NetlistError(f"expected {value or 'more'} in: {self.text()}")
        self.index += 1
        return token[1]

    def text(self):
        return " ".join(value for _, value in self.items[:16])

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def bits(self):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            result = []
            while True:
                result += self.bits()
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return result
        if kind == "constant" or kind == "number":
            self.take()
            return [None]
        if kind != "name":
            raise NetlistError(f"not a net in: {self.text()}")
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                return [f"{name}[{bit}]" for bit in span(high, low)]
            self.take("]")
            return [f"{name}[{high}]"]
        if name in self.module.ranges:
            return [f"{name}[{bit}]" for bit in span(*self.module.ranges[name])]
        return [name]


def span(high, low):
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    modules = []
    module = None
    for statement in statements(text):
        reader = Reader(statement, module)
        word = reader.peek()[1]
        if word == "module":
            if module is not None:
                raise NetlistError(f"module {statement[1][1]} inside module {module.name}")
            module = Module(statement[1][1])
            modules.append(module)
            continue
        if module is None:
            raise NetlistError(f"text outside a module: {reader.text()}")
        if word == "endmodule":
            module = None
            continue
        if word in DECLARATIONS:
            reader.take()
            while reader.peek()[1] in ("wire", "reg", "signed"):
                reader.take()
            width = reader.range()
            while True:
                name = reader.take()
                if width is not None:
                    module.ranges[name] = width
                if word == "input":
                    module.inputs.update([f"{name}[{bit}]" for bit in span(*width)] if width else [name])
                if reader.peek()[1] == ",":
                    reader.take(",")
                    continue
                reader.take(";")
                break
            continue
        if word == "assign":
            reader.take()
            left = reader.bits()
            reader.take("=")
            right = reader.bits()
            reader.take(";")
            if len(left) != len(right):
                raise NetlistError(f"assignment of {len(right)} bits to {len(left)}: {reader.text()}")
            for target, source in zip(left, right):
                if target is not None:
                    module.aliases[target] = source
            continue
        if reader.peek()[0] == "name":
            cell = reader.take()
            if reader.peek()[1] == "#":
                raise NetlistError(f"parameters on a cell instance: {reader.text()}")
            name = reader.take()
            reader.take("(")
            connections = {}
            while reader.peek()[1] != ")":
                reader.take(".")
                pin = reader.take()
                reader.take("(")
                connections[pin] = reader.bits() if reader.peek()[1] != ")" else []
                reader.take(")")
                if reader.peek()[1] == ",":
                    reader.take(",")
            reader.take(")")
            reader.take(";")
            module.instances.append((cell, name, connections))
            continue
        raise NetlistError(f"unknown statement: {reader.text()}")
    if module is not None:
        raise NetlistError(f"module {module.name} has no endmodule")
    return modules


# CLOCK SOURCES
def clock_source(net, module, drivers, cells, gate_cell):
    """(kind, name): kind is gate, port, logic or undriven."""
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        if net in module.inputs:
            return "port", net
        if net in module.aliases:
            net = module.aliases[net]
            continue
        if net not in drivers:
            return "undriven", net
        cell_name, instance, connections = drivers[net]
        cell = cells[cell_name]
        if cell_name == gate_cell:
            return "gate", instance
        follow = cell.follows_input()
        if follow is None:
            return "logic", f"{instance} ({cell_name})"
        net = connections.get(follow, [None])[0]
    return "undriven", str(net)


def main():
    parser = argparse.ArgumentParser(
        description="Share of flip-flops whose clock comes through a clock gate, in a flat netlist, "
                    "with every free-running flip-flop listed by module.")
    parser.add_argument("--netlist", required=True, help="flat structural Verilog")
    parser.add_argument("--liberty", required=True, help="Liberty of the standard cells")
    parser.add_argument("--gate-cell", default="sg13g2_slgcp_1", help="the clock-gate cell")
    parser.add_argument("--minimum", type=float, default=0.85, help="required share of gated flip-flops")
    parser.add_argument("--macros", default=r"RM_IHPSG13_\w+",
                        help="cells without Liberty that may be left out (a regular expression)")
    arguments = parser.parse_args()

    try:
        cells = read_liberty(arguments.liberty)
        modules = read_netlist(arguments.netlist)
    except (OSError, NetlistError) as error:
        print(f"FAIL gated flip-flops: {error}")
        return 1
    if arguments.gate_cell not in cells or not cells[arguments.gate_cell].is_clock_gate:
        print(f"FAIL gated flip-flops: {arguments.gate_cell} is not a clock-gate cell of {arguments.liberty}")
        return 1
    if len(modules) != 1:
        print(f"FAIL gated flip-flops: {len(modules)} modules in {arguments.netlist}, where a flat netlist has one")
        return 1
    module = modules[0]

    drivers = {}
    unknown = defaultdict(int)
    for cell_name, instance, connections in module.instances:
        cell = cells.get(cell_name)
        if cell is None:
            if not re.fullmatch(arguments.macros, cell_name):
                print(f"FAIL gated flip-flops: {instance} is a {cell_name}, which has no Liberty")
                return 1
            unknown[cell_name] += 1
            continue
        for pin, nets in connections.items():
            if pin not in cell.directions:
                print(f"FAIL gated flip-flops: {instance} ({cell_name}) has no pin {pin}")
                return 1
            if cell.directions[pin] == "output" and nets and nets[0] is not None:
                drivers[nets[0]] = (cell_name, instance, connections)

    flops = 0
    gated = 0
    free = defaultdict(list)
    failures = []
    for cell_name, instance, connections in module.instances:
        cell = cells.get(cell_name)
        if cell is None or not cell.is_flop:
            continue
        flops += 1
        nets = connections.get(cell.clock_pin, [])
        if not nets or nets[0] is None:
            failures.append(f"{instance} ({cell_name}) has no clock connected")
            continue
        kind, source = clock_source(nets[0], module, drivers, cells, arguments.gate_cell)
        if kind == "gate":
            gated += 1
            continue
        if kind == "undriven":
            failures.append(f"the clock of {instance} ({cell_name}) traces back to net {source}, which nothing drives")
        parent = instance.rsplit(".", 1)[0] if "." in instance else "(top)"
        free[parent].append((instance, f"{kind} {source}"))

    # Gates on a free-running clock see every edge, so they count in every workload
    root_gates = defaultdict(list)
    for cell_name, instance, connections in module.instances:
        if cell_name != arguments.gate_cell:
            continue
        nets = connections.get(cells[cell_name].clock_pin, [])
        kind, source = clock_source(nets[0] if nets else None, module, drivers, cells, arguments.gate_cell)
        if kind != "gate":
            root_gates[f"{kind} {source}"].append(instance)

    if flops == 0:
        failures.append(f"no flip-flop in {arguments.netlist}")
    share = gated / flops if flops else 0.0
    print(f"netlist {arguments.netlist}")
    print(f"flip-flops {flops}, behind a clock gate {gated}, free-running {flops - gated}")
    for cell_name, count in sorted(unknown.items()):
        print(f"macros left out: {count} x {cell_name}")
    print()
    print(f"{'module':48} {'free-running':>12}  clock source")
    for parent in sorted(free, key=lambda name: (-len(free[name]), name)):
        sources = sorted({source for _, source in free[parent]})
        print(f"{parent:48} {len(free[parent]):12}  {', '.join(sources)}")
        for instance, _ in sorted(free[parent]):
            print(f"    {instance}")
    print()
    for source, gates in sorted(root_gates.items()):
        print(f"clock gates on {source}: {len(gates)}")
        for gate in sorted(gates):
            print(f"    {gate}")
    print()
    for failure in failures:
        print(f"FAIL gated flip-flops: {failure}")
    verdict = "PASS" if share >= arguments.minimum and not failures else "FAIL"
    print(f"{verdict} gated flip-flops {100 * share:.1f}% (at least {100 * arguments.minimum:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
