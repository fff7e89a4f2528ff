#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

from rst import list_table, write_table

ROW = re.compile(r"^\s*(\d+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\S+) \.\. (\S+)$")
TOTAL = re.compile(r"^scan flops (\d+), on chains (\d+), on no chain (\d+)$")


def read_chains(path):
    chains = []
    total = None
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines or not lines[0].startswith("chain"):
        raise ValueError(f"{path}: no table of chains")
    for number, line in enumerate(lines[1:], 2):
        found = ROW.match(line)
        if found:
            chains.append(found.groups())
            continue
        found = TOTAL.match(line)
        if found:
            total = tuple(int(value) for value in found.groups())
            continue
        raise ValueError(f"{path}:{number}: unparsed line: {line}")
    if not chains or total is None:
        raise ValueError(f"{path}: no chains or no count of scan flops")
    if total[2] != 0:
        raise ValueError(f"{path}: {total[2]} scan flops on no chain")
    return chains, total


def read_mode(sdc):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "budgets.tcl")
    result = subprocess.run(["tclsh", script, sdc], capture_output=True, text=True)
    if result.returncode != 0:
        raise ValueError(f"{sdc}: {result.stderr.strip()}")
    periods = {}
    held = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if words[0] == "clock":
            periods[words[1]] = float(words[2])
        elif words[0] == "case":
            held[words[1]] = words[2]
    if not periods or not held:
        raise ValueError(f"{sdc}: no clocks or no held ports")
    return periods, held


def main():
    parser = argparse.ArgumentParser(description="Write the scan chain table of the routed netlist.")
    parser.add_argument("--chains", required=True, help="chain report of the scan tracer")
    parser.add_argument("--sdc", required=True, help="constraints of the shift mode")
    parser.add_argument("--output", required=True)
    parser.add_argument("--generator", required=True)
    arguments = parser.parse_args()

    try:
        chains, total = read_chains(arguments.chains)
        periods, held = read_mode(arguments.sdc)
    except (OSError, ValueError) as error:
        print(f"scan table: {error}")
        return 1

    for chain in chains:
        if chain[1] not in periods:
            print(f"scan table: chain {chain[0]} runs on {chain[1]}, which the shift mode does not clock")
            return 1
        if chain[4] != "0" or chain[3] != chain[2]:
            print(f"scan table: chain {chain[0]} inverts {chain[4]} times and shifts in {chain[3]} cycles")
            return 1

    settings = list_table("Shift mode", ["port", "setting"],
                          [[f"``{port}``", value] for port, value in sorted(held.items())]
                          + [[f"``{clock}``", f"{period:g} ns ({1000 / period:g} MHz)"]
                             for clock, period in sorted(periods.items())])
    table = list_table("Scan chains of the routed netlist",
                       ["chain", "clock", "flops", "first flop (at ``scan_in``)", "last flop (at ``scan_out``)"],
                       [[f"{index}", clock, flops, f"``{first}``", f"``{last}``"]
                        for index, clock, flops, cycles, inverted, first, last in chains],
                       widths=[7, 10, 8, 38, 38])
    note = (f"Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The {total[0]} scan flops all lie on "
            "the chains, and no chain inverts. The shift takes as many cycles as the chain has flops.")
    write_table(arguments.output, arguments.generator, note, settings, table)
    print(f"scan table: {len(chains)} chains written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
