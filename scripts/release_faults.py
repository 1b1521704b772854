#!/usr/bin/env python3
"""Copies of the frozen RTL's fault patches for release 1.4's RTL.

The patches in tests/faults name rtl/, which holds release 1.5, and those in
tests/faults/frozen name frozen/rtl, the frozen RTL of releases 1.0 to 1.3.
Release 1.4's RTL is a copy of the frozen RTL under build/eco_r14 with
eco/bank_enables.patch applied, so its sign-off configuration plants copies
of the frozen patches there. Run from the repository root:
    python3 scripts/release_faults.py
"""
import pathlib
import re

SOURCE = pathlib.Path("tests/faults/frozen")
TARGET = pathlib.Path("tests/faults/release_1.4")
COPY_DIR = "build/eco_r14"
# The scan fault plants its bug in the RTL that the layout is built from,
# which is the frozen RTL for release 1.4 too.
LAYOUT_FAULTS = {"s5_gate_test_enable_off.patch"}


def main():
    TARGET.mkdir(exist_ok=True)
    pattern = re.compile(r"^(---|\+\+\+) ([ab])/frozen/(rtl/\S+)$")
    for source in sorted(SOURCE.glob("*.patch")):
        if source.name in LAYOUT_FAULTS:
            continue
        lines = source.read_text().splitlines()
        first_diff = next(i for i, line in enumerate(lines) if line.startswith("--- "))
        description = [line for line in lines[:first_diff] if not line.startswith("This patch plants it")]
        while description and not description[-1].strip():
            description.pop()
        note = ["This copy was written by scripts/release_faults.py from %s, for" % source,
                "release 1.4's RTL in %s." % COPY_DIR]
        body = [pattern.sub(r"\1 \2/%s/\3" % COPY_DIR, line) for line in lines[first_diff:]]
        (TARGET / source.name).write_text("\n".join(description + note + [""] + body) + "\n")
        print("wrote", TARGET / source.name)


if __name__ == "__main__":
    main()
