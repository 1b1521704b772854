#!/usr/bin/env python3
"""Copies of the fault patches that touch the RTL, for release 1.4's RTL.

Release 1.4's RTL is a copy of rtl/ under build/eco_r14 with
eco/bank_enables.patch applied, so its sign-off configuration plants these
faults there. Run from the repository root:
    python3 scripts/release_faults.py
"""
import pathlib
import re

FAULTS = pathlib.Path("tests/faults")
TARGET = FAULTS / "release_1.4"
SOURCE = "build/eco_r14"
# The scan fault plants its bug in the RTL that the layout is built from,
# which is rtl/ for every release.
LAYOUT_FAULTS = {"s5_gate_test_enable_off.patch"}


def main():
    TARGET.mkdir(exist_ok=True)
    pattern = re.compile(r"^(---|\+\+\+) ([ab])/(rtl/\S+)$")
    for source in sorted(FAULTS.glob("*.patch")):
        lines = source.read_text().splitlines()
        if source.name in LAYOUT_FAULTS or not any(pattern.match(line) for line in lines):
            continue
        first_diff = next(i for i, line in enumerate(lines) if line.startswith("--- "))
        description = lines[:first_diff]
        while description and not description[-1].strip():
            description.pop()
        note = ["This copy was written by scripts/release_faults.py from %s, for release" % source,
                "1.4's RTL in %s." % SOURCE]
        body = [pattern.sub(r"\1 \2/%s/\3" % SOURCE, line) for line in lines[first_diff:]]
        (TARGET / source.name).write_text("\n".join(description + note + [""] + body) + "\n")
        print("wrote", TARGET / source.name)


if __name__ == "__main__":
    main()
