#!/usr/bin/env python3
import argparse
import os
import sys

from rst import list_table, write_table

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "power"))
from power_ratios import ReportError, read_report  # noqa: E402

WORKLOADS = (
    ("sustained", "every finger assigned, 2xSF2+2xSF4 at the largest E-TFCI"),
    ("partial", "two fingers, one SF4 code"),
    ("idle", "no finger assigned, E-DCH in DTX"),
)


def main():
    parser = argparse.ArgumentParser(description="Write the power table of the three workloads.")
    parser.add_argument("--reports", required=True, nargs="+", help="folders of WORKLOAD.power.rpt")
    parser.add_argument("--seeds", required=True, nargs="+", help="the start seed of each folder")
    parser.add_argument("--output", required=True)
    parser.add_argument("--generator", required=True)
    arguments = parser.parse_args()
    if len(arguments.seeds) != len(arguments.reports):
        print("power table: one start seed is needed for each report folder")
        return 1

    results = {}
    try:
        for seed, folder in zip(arguments.seeds, arguments.reports):
            for workload, _ in WORKLOADS:
                results[workload, seed] = read_report(os.path.join(folder, f"{workload}.power.rpt"), workload)
    except ReportError as error:
        print(f"power table: {error}")
        return 1
    for key in ("design", "wires", "clocks"):
        if len({result[key] for result in results.values()}) != 1:
            print(f"power table: the reports differ in {key}")
            return 1

    rows = []
    for workload, description in WORKLOADS:
        for index, seed in enumerate(arguments.seeds):
            result = results[workload, seed]
            sustained = results["sustained", seed]["cells"]
            rows.append([workload if index == 0 else "", description if index == 0 else "", seed,
                         f"{result['cells'] * 1e3:.3f}", f"{result['clock'] * 1e3:.3f}",
                         f"{result['sram'] * 1e3:.3f}", f"{100 * result['cells'] / sustained:.1f}%"])
    table = list_table("Power at the typical corner",
                       ["workload", "traffic", "start seed", "standard cells (mW)", "of which clock network (mW)",
                        "SRAMs (mW)", "cells against sustained"],
                       rows, widths=[11, 30, 7, 13, 13, 11, 13])
    sample = results["sustained", arguments.seeds[0]]
    note = (f"Each workload is timed on the activity of its bench run, on {os.path.basename(sample['design'])} "
            f"with {sample['clocks']} clocks, and its wires are {sample['wires']}. Registers and memory words "
            f"without reset start from random values of the seed given.")
    write_table(arguments.output, arguments.generator, note, table)
    print(f"power table: {len(rows)} rows written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
