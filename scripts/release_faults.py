#!/usr/bin/env python3
"""Copies of the fault patches that touch the RTL changed in release 1.4, for release 1.3's RTL.

Releases 1.0 to 1.3 are built from rtl/release_1.3, so their sign-off
configurations plant these faults there. Run from the repository root:
    python3 scripts/release_faults.py
"""
import pathlib
import re

CHANGED = ["cde.sv", "cde_regs.sv", "cde_lag_accum.sv", "cde_history.sv"]
FAULTS = pathlib.Path("tests/faults")
TARGET = FAULTS / "release_1.3"


def main():
    TARGET.mkdir(exist_ok=True)
    pattern = re.compile(r"^(---|\+\+\+) ([ab])/rtl/(%s)$" % "|".join(re.escape(name) for name in CHANGED))
    for source in sorted(FAULTS.glob("*.patch")):
        lines = source.read_text().splitlines()
        if not any(pattern.match(line) for line in lines):
            continue
        first_diff = next(i for i, line in enumerate(lines) if line.startswith("--- "))
        description = lines[:first_diff]
        while description and not description[-1].strip():
            description.pop()
        note = ["This copy was written by scripts/release_faults.py from %s, for the RTL" % source,
                "of release 1.3 in rtl/release_1.3."]
        body = [pattern.sub(r"\1 \2/rtl/release_1.3/\3", line) for line in lines[first_diff:]]
        (TARGET / source.name).write_text("\n".join(description + note + [""] + body) + "\n")
        print("wrote", TARGET / source.name)


if __name__ == "__main__":
    main()
