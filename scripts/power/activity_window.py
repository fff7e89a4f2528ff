#!/usr/bin/env python3
import argparse
import re
import sys

OP_SAMPLE = 1
OP_END = 15


def fail(message):
    print(f"activity window: {message}", file=sys.stderr)
    sys.exit(1)


def read_stim(path):
    words = []
    try:
        with open(path) as stim:
            for number, line in enumerate(stim, 1):
                text = line.split("//")[0].strip()
                if not text:
                    continue
                if not re.fullmatch(r"[0-9a-fA-F]{1,16}", text):
                    fail(f"{path}:{number}: not a stimulus word: {line.strip()}")
                words.append(int(text, 16))
    except OSError as error:
        fail(str(error))
    return words


def first_marker_cycle(words):
    cycles = 0
    for word in words:
        op = word >> 60
        if op == OP_SAMPLE:
            cycles += (word >> 40) & 0xFF
            if (word >> 32) & 1:
                return cycles
        elif op == OP_END:
            break
    return None


def stimulus_start_ns(path):
    start = None
    passed = False
    try:
        with open(path) as log:
            for line in log:
                found = re.fullmatch(r"FIGURE stim_start_ns (\d+)\s*", line)
                if found:
                    start = int(found.group(1))
                if line.strip() == "BENCH PASS":
                    passed = True
    except OSError as error:
        fail(str(error))
    if not passed:
        fail(f"{path}: the testbench run did not pass")
    if start is None:
        fail(f"{path}: no FIGURE stim_start_ns line")
    return start


def main():
    parser = argparse.ArgumentParser(
        description="Print the start of a workload's activity window in picoseconds: the first "
                    "TTI start marker, which follows reset and the register programming.")
    parser.add_argument("--stim", required=True, help="the case's stim.hex")
    parser.add_argument("--log", required=True, help="log of a passing testbench run of the same case")
    parser.add_argument("--period-ns", type=float, required=True, help="core_clk period of that run")
    arguments = parser.parse_args()

    cycles = first_marker_cycle(read_stim(arguments.stim))
    if cycles is None:
        fail(f"{arguments.stim}: no sample carries a TTI start marker")
    start_ns = stimulus_start_ns(arguments.log) + cycles * arguments.period_ns
    print(int(start_ns) * 1000)
    return 0


if __name__ == "__main__":
    sys.exit(main())
