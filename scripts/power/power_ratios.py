#!/usr/bin/env python3
import argparse
import os
import re
import sys

NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
HEADER_KEYS = ("workload", "design", "wires", "clocks", "activity", "scope", "window_ns", "nets_annotated",
               "nets_mostly_unknown", "sram_instances")
TARGETS = (("idle", 0.15), ("partial", 0.40))


class ReportError(Exception):
    pass


def read_report(path, workload):
    header = {}
    groups = {}
    trailer = {}
    try:
        with open(path) as report:
            lines = report.read().splitlines()
    except OSError as error:
        raise ReportError(f"{workload}: {error}")
    for number, line in enumerate(lines, 1):
        text = line.strip()
        words = text.split()
        if not text or re.fullmatch(r"-+", text):
            continue
        if words[0] in HEADER_KEYS and len(words) >= 2:
            header[words[0]] = " ".join(words[1:])
            continue
        if re.fullmatch(r"Group\s+Internal\s+Switching\s+Leakage\s+Total", text):
            continue
        if re.fullmatch(r"Power\s+Power\s+Power\s+Power \(Watts\)", text):
            continue
        if re.fullmatch(rf"(?:{NUMBER}%\s*){{3}}", text):
            continue
        found = re.fullmatch(rf"({'|'.join(GROUPS)})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+{NUMBER}%", text)
        if found:
            groups[found.group(1)] = float(found.group(5))
            continue
        found = re.fullmatch(rf"(sram_power_w|standard_cell_power_w)\s+({NUMBER})", text)
        if found:
            trailer[found.group(1)] = float(found.group(2))
            continue
        raise ReportError(f"{path}:{number}: unparsed line: {text}")

    missing = [key for key in HEADER_KEYS if key not in header]
    missing += [group for group in GROUPS if group not in groups]
    missing += [key for key in ("sram_power_w", "standard_cell_power_w") if key not in trailer]
    if missing:
        raise ReportError(f"{path}: no {', '.join(missing)}")
    if header["workload"] != workload:
        raise ReportError(f"{path}: the report is of workload {header['workload']}, not {workload}")
    total = groups["Total"]
    if total <= 0.0:
        raise ReportError(f"{path}: total power {total} W")
    parts = sum(groups[group] for group in GROUPS if group != "Total")
    if abs(parts - total) > 0.01 * total:
        raise ReportError(f"{path}: the groups add to {parts:.4e} W, the total row says {total:.4e} W")
    cells = total - groups["Macro"]
    if abs(cells - trailer["standard_cell_power_w"]) > 0.01 * total:
        raise ReportError(f"{path}: total less macros is {cells:.4e} W, the report says "
                          f"{trailer['standard_cell_power_w']:.4e} W of standard cells")
    if abs(groups["Macro"] - trailer["sram_power_w"]) > 0.01 * total:
        raise ReportError(f"{path}: the macro group is {groups['Macro']:.4e} W, the SRAMs "
                          f"{trailer['sram_power_w']:.4e} W")
    return {"cells": cells, "sram": groups["Macro"], "clock": groups["Clock"], "total": total,
            "design": header["design"], "wires": header["wires"], "clocks": header["clocks"],
            "activity": header["activity"], "srams": header["sram_instances"],
            "unknown": header["nets_mostly_unknown"]}


def check_folder(folder):
    results = {}
    failures = []
    for workload in ("sustained",) + tuple(name for name, _ in TARGETS):
        try:
            results[workload] = read_report(os.path.join(folder, f"{workload}.power.rpt"), workload)
        except ReportError as error:
            failures.append(str(error))

    print(f"reports {folder}")
    print(f"{'workload':10} {'cells (mW)':>11} {'clock (mW)':>11} {'SRAM (mW)':>10} {'total (mW)':>11} "
          f"{'unknown':>8}  activity")
    for workload, result in results.items():
        print(f"{workload:10} {result['cells'] * 1e3:11.4f} {result['clock'] * 1e3:11.4f} "
              f"{result['sram'] * 1e3:10.4f} {result['total'] * 1e3:11.4f} {result['unknown']:>8}  "
              f"{result['activity']}")
    for key in ("design", "wires", "clocks"):
        values = {result[key] for result in results.values()}
        if len(values) > 1:
            failures.append(f"the reports differ in {key}: {'; '.join(sorted(values))}")
        elif values:
            print(f"{key}: {values.pop()}")
    srams = {result["srams"] for result in results.values()}
    if len(srams) > 1 or "0" in srams:
        failures.append(f"SRAM instances in the reports: {', '.join(sorted(srams))}")

    # A net that is unknown for most of the window counts no toggle, so a
    # ratio over such nets is not a measured figure
    for workload, result in results.items():
        if not result["unknown"].isdigit():
            failures.append(f"{workload}: nets_mostly_unknown is not a count: {result['unknown']}")
        elif int(result["unknown"]) > 0:
            failures.append(f"{workload}: {result['unknown']} nets are unknown for more than half the window")

    verdicts = []
    for workload, limit in TARGETS:
        if workload not in results or "sustained" not in results:
            verdicts.append(f"FAIL {workload} / sustained: no figure")
            continue
        ratio = results[workload]["cells"] / results["sustained"]["cells"]
        verdict = "PASS" if ratio <= limit else "FAIL"
        verdicts.append(f"{verdict} {workload} / sustained {100 * ratio:.1f}% (at most {100 * limit:.0f}%)")
    for failure in failures:
        print(f"FAIL power: {failure}")
    for verdict in verdicts:
        print(verdict)
    print()
    return results, not failures and all(verdict.startswith("PASS") for verdict in verdicts)


def main():
    parser = argparse.ArgumentParser(
        description="Check the idle and partial workloads' standard-cell power against the sustained "
                    "workload's, from the three power reports of each folder.")
    parser.add_argument("--reports", required=True, nargs="+",
                        help="folders of WORKLOAD.power.rpt, one for each start seed")
    arguments = parser.parse_args()

    passed = True
    designs = set()
    for folder in arguments.reports:
        results, folder_passed = check_folder(folder)
        passed = passed and folder_passed
        designs |= {result["design"] for result in results.values()}
    if len(designs) > 1:
        print(f"FAIL power: the folders' reports are of different designs: {'; '.join(sorted(designs))}")
        passed = False
    print(f"{'PASS' if passed else 'FAIL'} power ratios of every report folder")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
