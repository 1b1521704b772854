#!/usr/bin/env python3
"""Setup paths by class, from the list that scripts/setup_classes.tcl writes.

A class is the launch unit and register group and the capture unit and
register group. For each class the table gives the worst slack, the number
of endpoints under 0 ps, and the data delay and cell count of its worst path.
"""
import argparse
import re
import sys


def group(pin):
    """Register group of a register pin, port or macro pin."""
    name = pin.rsplit("/", 1)[0] if "/" in pin else pin
    if "$" in name:
        name = name.split("$", 1)[0]
    elif "/" in pin and not pin.rsplit("/", 1)[0].endswith("_reg"):
        # a macro or a cell other than a register: keep its pin's bus name
        instance, port = pin.rsplit("/", 1)
        if re.search(r"u_ram|fakeram", instance) or re.search(r"_(in|out)\b|\[", port):
            name = instance + "/" + re.sub(r"\[\d+\]$", "", port)
    return re.sub(r"(\[\d+\])+$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths")
    parser.add_argument("--top", type=int, default=40)
    args = parser.parse_args()
    classes = {}
    count = 0
    for line in open(args.paths):
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"unparsed line: {line.rstrip()}")
        slack, delay, cells = float(fields[0]), float(fields[1]), int(fields[2])
        key = (group(fields[3]), group(fields[4]))
        entry = classes.setdefault(key, {"slack": slack, "delay": delay, "cells": cells, "failing": 0, "endpoints": 0})
        entry["endpoints"] += 1
        if slack < 0:
            entry["failing"] += 1
        if slack < entry["slack"]:
            entry.update(slack=slack, delay=delay, cells=cells)
        count += 1
    if count == 0:
        sys.exit("no paths in the list")
    rows = sorted(classes.items(), key=lambda item: item[1]["slack"])
    print(f"{'slack':>7} {'failing':>7} {'listed':>6} {'delay':>6} {'cells':>5}  launch -> capture")
    for (launch, capture), entry in rows[:args.top]:
        print(f"{entry['slack']:7.1f} {entry['failing']:7d} {entry['endpoints']:6d} {entry['delay']:6.1f} {entry['cells']:5d}  {launch} -> {capture}")
    print(f"{len(classes)} classes, {count} endpoints")


if __name__ == "__main__":
    main()
