#!/usr/bin/env python3
"""Hold buffers by path class, from the per-mode listings of hold_classes.tcl."""

import argparse
import collections
import sys

parser = argparse.ArgumentParser()
parser.add_argument("func")
parser.add_argument("shift")
args = parser.parse_args()


def read(path):
    rows = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 9:
            sys.exit(f"FAIL hold_classes {path}:{number} is not a buffer line")
        rows[fields[0]] = fields
    return rows


func = read(args.func)
shift = read(args.shift)
if set(func) != set(shift):
    sys.exit("FAIL hold_classes the two listings hold different buffers")


def slack(value):
    return float("inf") if value == "none" else float(value)


# The mode with the smaller slack through the sink is the one that needed the buffer.
counts = collections.Counter()
by_sram = collections.Counter()
for name, row in func.items():
    _, sink, sink_master, driver, driver_master, func_slack, start, start_clock, end_clock = row
    shift_row = shift[name]
    binding = "shift" if slack(shift_row[5]) < slack(func_slack) else "func"
    if binding == "shift":
        start, start_clock, end_clock = shift_row[6:9]
    pin = sink.rsplit("/", 1)[-1]
    if start == "none":
        label = "no_hold_path"
    elif sink_master.startswith("fakeram"):
        label = "sram_input"
        by_sram[sink_master] += 1
    elif sink_master == "port":
        label = f"output_port_{binding}"
    elif "/" not in start:
        label = f"input_port_{binding}"
    elif sink_master.startswith("DLL") or driver_master.startswith("DLL"):
        label = "scan_lockup"
    elif pin == "SI":
        label = "scan_q_to_si"
    elif start_clock != end_clock:
        label = f"{start_clock}_to_{end_clock}_{binding}"
    else:
        label = f"same_clock_{binding}"
    counts[label] += 1

for label, count in sorted(counts.items(), key=lambda item: -item[1]):
    print(f"HOLD_CLASS {label:24s} {count:6d}")
print(f"HOLD_CLASS {'total':24s} {sum(counts.values()):6d}")
for master, count in sorted(by_sram.items()):
    print(f"HOLD_SRAM  {master:24s} {count:6d}")
